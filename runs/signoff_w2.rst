Run W2: the arbiter and POOL repairs, second whole run of release 1.3
=====================================================================

W2 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
f9a7a64 with an empty build folder, started at the beginning of a session
on a machine of its own kind (Debian 13, OpenROAD 26Q2). Its RTL carries
the port arbiter's refill by backlog and the POOL limit loaded with the
write, its SDCs the SRAM check derates (55 ps of setup and hold at the
SRAM inputs), and its flow C35's tree design (no write register offset,
double width without double spacing on the upper levels). The clone's
bench is that of f9a7a64, before ``port_shares`` and ``pool_window`` were
added; the later commits change the bench and documents only. Beside W2
the machine ran sign-off's bench, coverage and mutant checks on those
commits (3 to 4 threads) until the detailed route, the hold class counts
(3 threads) during the second ECO round and sign-off, and C36 (4 threads),
the pictures and the netlist checks' second run (2 threads) beside
sign-off.

Verdict
-------

Sign-off had passed 19 checks and failed two when the session's end
stopped the run in its routing check, over two hours after sign-off started; the checks clocks, sdc,
constrained, exceptions, goals, levels, record and faults had not
reported, so there is no verdict line and no ``report.json``::

    FAIL  drc          3 of 6 items passed, 1517 s
    FAIL  slack        52 of 54 items passed, 3348 s
    PASS  size, design, structure, bench, equiv, coverage, gatesim, crossings,
          grid, mutants, lvs, rtl, power, placement, macros, parasitics,
          electrical, corners, ir

The routing check reruns the router's DRC over strips of the die. Its first
two strips (x below 127.3 um) had found 92 markers, 62 of them end-of-line
keep-out and 14 metal spacing, 84 on M3 and M4; a third strip was running.
S11's routing check found none.

They were traced afterwards on W2's final database, outside sign-off, with
the router's checker (``drt::check_drc``) on one box of 15 by 20 um (x 10 to
25, y 50 to 70 um), which holds 11 of the markers, at the tile sizes that the
routing check uses in turn (its gcells of 17, 21.3 and 13.1 um over 7):

- tile 17 um: the same 11 markers (end-of-line keep-out and spacing on M3
  and M4, one minimum width on M3), whether the wires were the database's
  own or read back from sign-off's ``nets.def``;
- tile 21.3 um: none; tile 13.1 um: 4 others, on one net elsewhere in the
  box;
- the same 11 at tile 17 um on the detailed route's database
  (``5_2_route.odb``), before either ECO round, whose router had ended with
  no violation.

So these markers change with the checker's tiles and are not in the wires:
the routing check keeps only a marker that shows at every tile size, and
runs the two further passes over the whole die when the first finds any.
The first strip's script, run alone on 4 threads from a copy of sign-off's
folder, took 61 s. In W2's sign-off each of the first two strips started
about 46 minutes after its script was written (02:15 and 03:03, 03:04 and
03:50), while sign-off's other runs on the 425 MB database went on.

W2 is not signed off. Two checks of sign-off fail:

- ``slack``: setup -4.9 ps at SS in the functional and capture modes, on
  two of lane 1's data registers (``u_lanes.lane1_data[78]`` and ``[66]``)
  from ``u_port[3].u_staging.count[1]``. The path runs through both port
  decisions and lane 1's select, whose last buffer drives 50 loads at 101
  ps of slew (TT +170.5 ps, FF +229.1 ps). The second ECO round's repair
  had estimated +20.0 ps on this path.
- ``drc``: rules M6.W.3 (84 markers), M7.W.3 (22) and M6.S.1 (54) in the
  148 of the die's 736 windows that the deck ran on. All 160 lie within 60
  nm of an M6 or M7 segment of a clock net with the double-width rule (a
  parse of the final DEF's routes against the marker list); the M6.S.1
  markers that were looked at sit between such a wire and a signal wire. The kit
  forbids M6 and M7 widths that are even multiples of the minimum (32 nm),
  and the flow drew the upper levels of the tree at 64 nm. Release 1.2's tree had no such rule, and its DRC
  passed. The flow now draws every clock net at the default width.

Hold meets the SRAM check derate: +2.3 ps at FF (``wd_in[220]`` of port 1's
data SRAM, whose hold requirement is now 55 ps), +13.2 ps at TT and +12.4
ps at SS. The electrical, LVS, equivalence, gate-level simulation,
crossings, mutant (27 of 30 drawn, 18 of 20 control) and coverage checks
pass.

Flow
----

======================================= ============ ============
Stage                                   Setup (ps)   Hold (ps)
======================================= ============ ============
Clock tree (estimate)                   +0.26        -1.72
Global route, before its repair         -36.46       -16.72
Global route, end of stage              +10.01       +1.91
Detailed route, extraction              -16.66       -2.58
First ECO round's route, extraction     -44.31       +2.25
======================================= ============ ============

The global route stage added 1,059 hold buffers (C35: 1,181; W1: 2,814),
and legalizing them moved cells by 8.4 um at most and cost 10.0 ps of setup,
under the stage's 30 ps guard; the slew rounds sized two drivers and left
none over 58 ps. The detailed route's first pass left 50,342 violations
(C35: 49,599), and the router ended with 0 after 57 minutes.

=================================== ======================== ========================
Figure                              First round              Second round
=================================== ======================== ========================
Setup read on the extraction        -16.66 ps                -44.31 ps
Hold read on the extraction         -2.58 ps                 +2.25 ps
Data SRAM clocks delayed            3 (ports 2, 4, 5; inputs 0
                                    -5.5 to +11.7 ps,
                                    outputs 247 to 288 ps)
Repair                              132 slew buffers, +20.2  16 slew buffers, +20.0
                                    ps setup, 72 hold        ps setup, 4 resized, 4
                                    buffers, +5.0 ps hold    hold buffers
Cells new or resized                338                      24
Nets routed again                   1,968                    185
Route attempts                      2 (stopped on one scan   1
                                    enable pin)
Router violations                   0                        0
=================================== ======================== ========================

The second round's extraction read -44.31 ps on lane 1's data registers
(``u_lanes.lane1_data[30]`` and nine more), behind 11 nets over their slew
limit on the first round's routes; the slew repair alone took the estimate
to +0.82 ps before the setup repair.

C36: the tree at the default width
----------------------------------

C36 runs HEAD's tree stage and global route (clock nets at the default
width, commit 99d53a9) from W2's placement in a build folder of its own, at
4 threads beside W2's sign-off run. Its tree stage gave the same figures as
W2's (setup +0.26 ps, hold -1.72 ps, 3,090 hold buffers): the estimates
before global route do not see the rule.

=============================================== =========== ===========
Global route                                    W2 (rule)   C36 (none)
=============================================== =========== ===========
Setup before the repair                         -36.46 ps   -36.67 ps
Hold before the repair                          -16.72 ps   -17.52 ps
Hold buffers added                              1,059       919
Setup after the repair, after its legalization  +20.05,     +6.62,
                                                +10.01 ps   -15.06 ps
Setup and hold at the end of the stage          +10.01,     -15.06,
                                                +1.91 ps    -0.36 ps
=============================================== =========== ===========

Legalizing the repair cost C36 21.7 ps of setup, under the stage's 30 ps
guard. C36 was not routed in detail.

Own checks
----------

From ``build/iba/logs/own_checks.log``, run beside sign-off::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS gate-assertions 11 bench tests with the RTL's assertions on, none fired
  OWN PASS slvt-share SLVT 9.08% (10586 of 116570 standard cells)
  no model for: ICGx8DC_ASAP7_75t_SL
  OWN FAIL clock-budget SS insertion 382.3 ps outside 250..350 ps; SS skew 57.4 ps not under 50 ps,
           deviations -20.8 to +36.6 ps, latest u_port[5].u_ingress.entry[252]$_DFF_P_/CLK on net
           clkbuf_gate212_net_0_5; SS write registers: 191 of 1460 pins outside -15.0..+25.0 ps, worst
           u_port[5].u_ingress.wr_length[4]$_SDFF_PP0_/CLK at +33.2 ps
           (SS base 381.9 insertion 382.3 skew 57.4 ports ±20; TT base 303.3 insertion 303.7 skew 47.7
           ports ±16.1; FF base 262.0 insertion 262.4 skew 45.2 ports ±17.2 ps)
  OWN FAIL clock-slew worst clkbuf_gate116_1_2/A on net u_port[2].u_staging.g_entry[1].u_gate.gated_clk
           64.74 ps over 60 ps at SS func; worst SS 64.74 ps (7 over), TT 59.36 ps (0 over),
           FF 59.35 ps (0 over) of 27573 clock pins in func/shift/capture, limit 60 ps

The scan shift and BIST netlist checks did not run in the make: the cell
models' pattern for clock gate masters took lower-case sizes only, and the
tree has 55 ICGx8DC gates. With the pattern mended (commit 86aef4b) they
were run on W2's final database, in W2's clone after the flow::

  OWN PASS scan-shift 12 chains, 22422 flops, 1868 to 1869 flops, spread 0.05%, 186 spare flops tied off, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles

Against S11 the skew fell from 81.6 to 57.4 ps and the clock-path slew
from 145.1 ps (301 pins over) to 64.74 ps (7 over), while the mean
insertion rose from 373.7 to 382.3 ps. The latest registers are port 5's
ingress entries behind gate 212; 191 write registers lie outside their
range of -15 to +25 ps, up to +33.2 ps, so the data SRAMs' write data
still needs many hold buffers.

Hold buffers by class
---------------------

``hold_classes.tcl`` on W2's tree, global route and final databases (tree
stage / added at global route / added by the ECO rounds):

=================================== ======== ======= ======= =======
Class                               Tree     Global  ECO     Final
=================================== ======== ======= ======= =======
a data SRAM write data (wd_in)      1,336    180     98      1,614
b scan input of a flip-flop (SI)    308      332     13      653
w write register data input         2        49      50      101
c other register data input         1,303    420     0       1,723
d link SRAM, any pin                118      46      3       167
e data SRAM address and controls    23       32      7       62
total                               3,090    1,059   171     4,320
=================================== ======== ======= ======= =======

S11 ended with 4,143 and C35 at global route with 4,221; the SRAM check
derate moved the data SRAM inputs' hold requirement from 50 to 55 ps.

Stage times
-----------

.. csv-table::
   :header: "Stage", "W2 (s)", "S11 (s)"

   "synthesis", "233", "185"
   "floorplan, scan, macros, grid, pins", "143", "107"
   "global placement", "331", "278"
   "detailed placement and spares", "366", "162"
   "clock tree", "1,412", "713"
   "global route", "1,306", "837"
   "detailed route", "3,424", "1,641"
   "first ECO round (extraction, repair, route, join)", "4,462", "1,902"
   "second ECO round", "2,742", "1,560"
   "final, GDS", "355", "238"

The flow to GDS took 4 h 6 min against S11's 2 h 7 min. The tree stage and
the global route carry release 1.3's slew rounds and guards; the detailed
route's first pass alone took 13 minutes at 12 threads, and the first ECO
round needed two route attempts of about 30 minutes each (S10: about 7
minutes an attempt). The machine is of a new kind for this project, and
the routes were not timed on it before.

Pictures
--------

.. image:: layout_w2_final.png

.. image:: clock_w2_final.png

The final layout by unit and the clock cells of W2's final database, drawn
by ``scripts/picture/draw_map.py`` in W2's clone after its flow.

Not run or not checked
----------------------

- The release run, the hand-off views, pin order, grid description, drop
  map and spare list: they follow a signed-off run.
- Sign-off's routing, clocks, sdc, constrained, exceptions, goals, levels,
  record and faults checks did not finish, so the register-pin clock slew
  at TT, the port skew, the standard-cell area of sign-off and its total
  power were not read. The power table (``power_w2.rst``) was made without
  sign-off's report; the standard-cell area, 17,740 um2 and 226 um2 of taps,
  was counted on the final database. ``runs/signoff.csv`` keeps S11's
  figures, since ``--record`` writes it only at the end.
- The clone's bench is that of f9a7a64; ``port_shares`` and
  ``pool_window`` came after it and pass in CI's bench on the later
  commits.
- The DRC deck ran on 148 of 736 windows, so the markers above are a
  sample.
