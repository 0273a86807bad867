Run S11: the gated design, third attempt at release 1.2
=======================================================

S11 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
03079ae with an empty build folder (``build`` a link to an empty folder),
with no commit pulled during the run. Its flow is that of S10 with the
ECO changes of commits f08ba14, e0f2fc6 and df7475a: the first round delays
the clock of a data SRAM whose inputs lack setup slack while its outputs
have plenty, the repair runs again without buffer removal after RSZ-0074,
and the route makes up to eight attempts, the second round starting with the
first round's stopped pins released. Besides S11 the machine ran C28's
clock tree and global route stages (4 threads) beside S11's clock tree and
global route, two clock tree stages for the repeatability record (3 threads
beside the first ECO round, 4 threads beside the sign-off run) and short
OpenROAD sessions of 1 to 2 threads.

Verdict
-------

::

    SIGNOFF PASS iba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote S11's 18 figures
into ``runs/signoff.csv`` (committed with this record); the release run
REL12 then compared them (``release_1_2.rst``). ``make signoff`` ended with
exit status 2, because the project's clock budget check fails (below), after
3 h 58 min from an empty build folder, of which the flow to GDS took 2 h 7
min and the sign-off run 1 h 51 min.

- Setup at SS: +13.6 ps, from ``u_port[5].u_staging.count[0]`` to lane 1's
  data registers, in the functional and capture modes (TT +163.9 ps, FF
  +230.2 ps). The data SRAMs' address inputs, S10's miss, are no longer the
  worst.
- Hold: +5.2 ps at FF (write data of port 0's data SRAM), +13.1 ps at TT,
  +16.9 ps at SS.
- Slew: no pin over; worst 309.6 ps against 320 ps at SS. Capacitance: no
  pin over.
- Clock slew at TT 44.7 ps (at most 60), port skew 25.3 ps at SS (at most
  50), static drop 1.50% on VDD (10.5 mV) and 1.27% on VSS (IR drop at peak
  load, run S11), DRC and LVS pass, 0 router violations, 0 opens and
  shorts.
- Mutants 26 of 30 drawn (bar 26) and 16 of 20 control (bar 14), coverage
  100% of lines and branches, equivalence, gate-level simulation and
  crossings pass.

ECO rounds
----------

=================================== ======================== ========================
Figure                              First round              Second round
=================================== ======================== ========================
Setup read on the extraction        -6.70 ps                 +12.48 ps
Hold read on the extraction         +0.31 ps                 +4.07 ps
Data SRAM clocks delayed            6 (inputs -6.7 to        0
                                    +18.7 ps, outputs 259
                                    to 316 ps)
Repair                              +20.1 ps setup, +5.0 ps  +20.2 ps setup, +5.2 ps
                                    hold                     hold
Cells new or resized                363, among them 135      17 (5 slew buffers, 1
                                    slew buffers, 206 hold   setup buffer, 7 resized,
                                    buffers and 6 clock      4 hold buffers)
                                    delays
Nets routed again                   2,129                    153
Route attempts                      3 (stopped on two scan   2 (stopped on one scan
                                    enable pins)             enable pin)
Router violations                   0                        0
=================================== ======================== ========================

Every stage up to the detailed route ran the same files as S10's, and S11's
databases equal S10's byte for byte through detailed placement; at the clock
tree stage three cells were mirrored otherwise, and the detailed route then
read -6.7 ps where S10's read -44.5 ps (repeatability record, section Two
whole runs). The first round's SRAM clock delays brought the data SRAMs
from 17 to 32 ps before the mean (S10's final database) to between 11.9 ps
before and 4.8 ps after it (S11's, own check at SS).

Figures against S8 and S10
--------------------------

.. csv-table::
   :header: "Figure", "S8 (release 1.1)", "S10", "S11 (release 1.2)", "Bar"

   "Verdict", "SIGNOFF PASS, 28 passed", "SIGNOFF FAIL, slack", "SIGNOFF PASS, 28 passed", "SIGNOFF PASS"
   "Standard-cell power, sign-off's window at TT", "62.35 mW", "50.07 mW", "50.11 mW (-19.6%)", "at most 53 mW"
   "Total power", "133.8 mW", "121.5 mW", "121.5 mW", "reported"
   "Clock tree buffers", "18.20 mW, 1,967 cells", "11.14 mW, 2,247 cells", "11.17 mW, 2,253 cells", ""
   "Register internal power", "19.84 mW", "13.66 mW", "13.66 mW", ""
   "Standard-cell area", "17,492 um2", "17,372 um2", "17,375 um2 (113,528 cells)", "at most 17,492 um2"
   "Setup at SS", "+13.3 ps", "-6.8 ps", "+13.6 ps", "0"
   "Hold at FF", "+5.1 ps", "+5.1 ps", "+5.2 ps", "0"
   "Slew at SS", "0 pins over", "0 pins over", "0 pins over", "0"
   "Clock slew at TT", "35.8 ps", "46.5 ps", "44.7 ps", "at most 60 ps"
   "Port skew at SS", "25.1 ps", "23.0 ps", "25.3 ps", "at most 50 ps"
   "Clock mean insertion at SS (own check)", "393.1 ps", "367.5 ps", "373.7 ps", "not above 393.1 ps; plan 250 to 350 ps"
   "Clock skew at SS (own check)", "54.5 ps", "93.8 ps", "81.6 ps", "under 50 ps"
   "Static drop at peak, VDD", "1.60%", "1.50%", "1.50%", "at most 2.4%"
   "Hold buffers at the clock tree stage, in the end", "3,392, 4,460", "2,868, 4,182", "2,868, 4,143", ""
   "Setup on the detailed route's extraction", "-10.9 ps", "-44.5 ps", "-6.7 ps", ""

The power table of S11 (``power_s11.rst``, ``make power-table`` on S11's
sign-off run) is within 0.03 mW of S10's in every group: the clock tree
11.17 mW, register internal power 13.66 mW, combinational logic 21.95 mW,
hold buffers 0.82 mW (4,143 cells), clock gates 0.49 mW, leakage LVT 0.137
and SLVT 0.224 mW. Its sum equals sign-off's ``power_mw`` (121.51 mW).

Stage times
-----------

.. csv-table::
   :header: "Stage", "S11 (s)", "S10 (s)", "S8 (s)"

   "synthesis", "185", "194", "183"
   "floorplan, scan, macros, grid, pins", "107", "114", "106"
   "global placement", "278", "294", "260"
   "detailed placement", "162", "181", "162"
   "clock tree", "713", "758", "682"
   "global route", "837", "947", "730"
   "detailed route", "1,641", "1,632", "1,531"
   "first ECO round (extraction, repair, route, join)", "1,902", "2,838", "1,781"
   "second ECO round", "1,560", "1,673", "1,093"
   "final, GDS", "238", "221", "232"

The detailed route peaked at 20.5 GB with 12 threads.

Own checks
----------

From ``build/iba/logs/own_checks.log``, run beside sign-off::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS gate-assertions 11 bench tests with the RTL's assertions on, none fired
  OWN PASS slvt-share SLVT 8.76% (9945 of 113528 standard cells)
  OWN PASS scan-shift 12 chains, 22416 flops, 1868 to 1868 flops, spread 0.00%, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles
  OWN FAIL clock-budget SS insertion mean 373.7 ps outside 250..350 ps; SS skew 81.6 ps not under 50 ps,
           latest u_port[5].u_queue.g_head[5].stored_length[2]$_DFF_P_/CLK on net clkbuf_gate220_net_0_0
           (SS mean 373.7 skew 81.6 ports ±25.3; TT mean 298.9 skew 67.2 ports ±20.7; FF mean 259.7 skew 60.4 ports ±18.2 ps)

At SS the earliest registers are port 0's admission occupancy counters
behind gate 3 (348.1 ps) and the latest port 5's queue heads behind gate 220
(429.7 ps), one-level gates that drive five leaves (clock tree record of the
gated design, section Late queue heads). The skew fell from S10's 93.8 ps
because the data SRAMs, S10's earliest pins, now sit near the mean. The mean
insertion is under S8's 393.1 ps, and over the plan's budget.

Pictures
--------

.. image:: layout_s11_final.png

.. image:: clock_s11_final.png

The final layout by unit and the clock cells of S11's final database, drawn
by ``scripts/picture/draw_map.py`` as for S8, in S11's clone after its
sign-off run.
