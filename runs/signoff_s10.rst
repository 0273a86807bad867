Run S10: the gated design, second attempt at release 1.2
=======================================================

S10 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder, started at commit e53d76b. During its clock tree stage the
clone was brought to commit f08ba14 and then ceb0dcd, which change only the
ECO repair script (``flow/eco.tcl``: the repair in a session of its own, and
again without buffer removal and rebuffering after RSZ-0074, run E12) and
documents; no ECO stage had started, and the stages before it read the same
files in both (their stamps are checksums). The flow is thus that of commit
9612683, which S10's clone held from the first ECO round on: C25's tree, the
fresh ECO route sessions and repeatable placement of 5d5aef0, both ECO
rounds. Nothing else ran on the machine up to the ECO; the ECO stages shared
it with repair sessions of 3 to 4 threads (runs E13 to E15) and the
sign-off run with E16.

Verdict
-------

::

    SIGNOFF FAIL iba (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks pass but for the clock budget check (below). ``make
signoff`` took 4 h 16 min from an empty build folder, of which the flow to
GDS took 2 h 28 min.

- Setup at SS: -6.8 ps on three address inputs of port 5's data SRAM, all
  from ``u_port[5].u_queue.queue_ready[2]``, in the functional and capture
  modes (TT +158.3 ps, FF +224.0 ps). S9 missed on a path from the
  neighbouring register of the same queue.
- Hold at FF: +5.1 ps. Slew: no pin over (worst at SS 287.8 ps against
  320 ps, a scan input). Clock slew at TT 46.5 ps (at most 60), port skew
  23.0 ps, static drop 1.50% (10.5 mV), DRC and LVS pass, 0 router
  violations; 27 checks pass. ``--record`` wrote S10's figures
  into the clone's ``runs/signoff.csv``; the committed file keeps release
  1.1's (S8's), since S10 is not signed off.

Both ECO rounds ran. The first round's repair read -44.5 ps on the detailed
route's extraction and ended at +9.42 ps (margin 20 ps) with 309 cells new or
resized, 31 of them hold buffers; its route stopped three times on pins
without access points (two scan enable pins and a scan input) and passed at
the fourth of five attempts, with 0 router violations. The second round read
-6.94 ps and its repair ended at -0.59 ps with 64 cells; its route stopped
once on a pin of the first round's stops and passed at the second attempt.
Sign-off then read -6.8 ps. The second round did not stop on RSZ-0074, so the
fallback of E12 did not run. The path and the clocks that set it are in the
timing ECO record (E13 to E15): the data SRAMs are clocked 17 to 36 ps before
the registers' mean on the routed extraction, and their inputs have the least
setup slack of the block while their outputs have at least 220 ps.

Figures against S8 and S9
-------------------------

.. csv-table::
   :header: "Figure", "S8 (release 1.1)", "S9", "S10", "Bar"

   "Standard-cell power, sign-off's window at TT", "62.35 mW", "49.99 mW", "50.07 mW (-19.7%)", "at most 53 mW"
   "Total power", "133.8 mW", "121.4 mW", "121.5 mW", "reported"
   "Clock tree buffers", "18.20 mW", "11.16 mW", "11.14 mW, 2,247 cells", ""
   "Register internal power", "19.84 mW", "13.66 mW", "13.66 mW", ""
   "Standard-cell area", "17,492 um2", "17,354 um2", "17,372 um2 (113,556 cells)", "at most 17,492 um2"
   "Setup at SS", "+13.3 ps", "-1.5 ps", "-6.8 ps", "0"
   "Hold at FF", "+5.1 ps", "+2.3 ps", "+5.1 ps", "0"
   "Slew at SS and FF", "0 pins over", "11 pins over at SS, 10 at FF", "0 pins over", "0"
   "Clock mean insertion at SS (own check)", "393.1 ps", "377.5 ps", "367.5 ps", "not above 393.1 ps; plan 250 to 350 ps"
   "Clock skew at SS (own check)", "54.5 ps", "90.6 ps", "93.8 ps", "under 50 ps"
   "Port registers from the mean at SS (own check)", "23.2 ps", "25.5 ps", "23.0 ps", "within 30 ps"
   "SLVT share (own check)", "9.55%", "8.87%", "8.86%", "at most 25%"
   "Hold buffers at the clock tree stage", "3,392", "2,868", "2,868", ""
   "Setup after the detailed route's extraction", "-10.9 ps", "-40.8 ps", "-44.5 ps", ""

The power table of S10 (``power_s10.rst``, ``make power-table`` on S10's
sign-off run) is within 0.1 mW of S9's in every group: the clock tree
11.14 mW, register internal power 13.66 mW, combinational logic 21.93 mW,
hold buffers 0.83 mW (4,182 cells), clock gates 0.49 mW. The standard-cell
power is 50.07 mW against S8's 62.35 mW (-19.7%), and the total 121.5 mW
against 133.8 mW.

S10's clock tree stage gave the same figures as S9's (2,868 hold buffers,
-0.88 ps of setup after its repair), though its databases differ from S9's
byte for byte from detailed placement on (commit 5d5aef0 renumbers the scan
enable buffers); its detailed route read -44.5 ps on its extraction against
S9's -40.8 ps.

Stage times
-----------

.. csv-table::
   :header: "Stage", "S10 (s)", "S9 (s)", "S8 (s)"

   "synthesis", "194", "206", "183"
   "floorplan, scan, macros, grid, pins", "114", "125", "106"
   "global placement", "294", "363", "260"
   "detailed placement", "181", "207", "162"
   "clock tree", "758", "737", "682"
   "global route", "947", "849", "730"
   "detailed route", "1,632", "1,573", "1,531"
   "first ECO round (extraction, repair, route, join)", "2,838", "1,950", "1,781"
   "second ECO round", "1,673", "stopped in its repair", "1,093"
   "final, GDS", "221", "209", "232"

The first round's route took 2,335 s, of which about 7 minutes for each of
the three stopped attempts.

Own checks
----------

From ``build/iba/logs/own_checks.log``, run beside sign-off::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS gate-assertions 11 bench tests with the RTL's assertions on, none fired
  OWN PASS slvt-share SLVT 8.86% (10059 of 113556 standard cells)
  OWN PASS scan-shift 12 chains, 22416 flops, 1868 to 1868 flops, spread 0.00%, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles
  OWN FAIL clock-budget SS insertion mean 367.5 ps outside 250..350 ps; SS skew 93.8 ps not under 50 ps,
           latest u_port[5].u_queue.g_head[5].stored_length[2]$_DFF_P_/CLK on net clkbuf_gate220_net_0_0
           (SS mean 367.5 skew 93.8 ports ±23; TT mean 293.4 skew 72.2 ports ±18.7; FF mean 254.6 skew 63.5 ports ±+17.6 ps)

The latest registers are again port 5's queue heads, behind one-level gates
that drive five leaves at about 119 ps of slew (clock tree record of the gated
design, section Late queue heads).

Pictures
--------

.. image:: layout_s10_final.png

.. image:: clock_s10_final.png

The final layout by unit and the clock cells of S10's final database, drawn
by ``scripts/picture/draw_map.py`` as for S8.

Not run
-------

The release run, the hand-off views, the pin order, the grid description and
the drop at peak load: S10 is not signed off.
