Sign-off run S7: make signoff from an empty build folder at 9cb40a3
===================================================================

S7 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
9cb40a3 with an empty build folder, on this machine: every stage from
synthesis to GDS, the timing ECO included, then the whole sign-off run with
the own checks beside it. Against S6 (``signoff_s6.rst``) the flow has C19's
clock tree (commit 2392fbc, ``clock_tree_own.rst``) and the ECO that reads its
extraction over placement estimates and its constraints again after it
(commits 5e78348 and 6eec9d7, ``timing_eco.rst``). The clone sat beside the
project's checkout, so sign-off's lock check compared the limits this time.
The machine ran nothing else until the GDS; from then on the hand-off views
(4 threads) and, 23 minutes into sign-off, the release run R1.0
(``release_1_0.rst``) and the scratch run E10 ran beside it. S7's database
is the database of release 1.0.

Stage times
-----------

From the flow's ``logs/runtime.txt`` (seconds):

================================ ======== =========================================
Stage                            Time     Notes
================================ ======== =========================================
Synthesis                        188      106,905 cells
Floorplan, scan, macros, pins    14
Grid                             103
Global placement                 271
Scan stitching                   2
Detailed placement               175
Clock tree                       712      C19's tree, 3,392 hold buffers
Global route and repair          768      1,013 hold buffers, no overflow
Detailed route                   1,628    12 threads, 0 violations, 20.4 GB peak
Extraction for the ECO           57
ECO repair                       258      75 slew buffers (43 nets), 64 resized, 15 buffers and 2 clones for setup, 53 hold buffers
ECO route (DEF session)          1,453    1,109 nets, router 8 min 22 s, 21.2 GB peak
ECO join                         170
Fill and final views             217
GDS                              23
Sign-off and own checks          6,531    the routing check alone 6,513 s
Whole run                        12,570   3 h 29 min 30 s
================================ ======== =========================================

Verdicts
--------

Seconds are from the start of the sign-off run::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 38 s
  PASS  design       14 of 14 items passed, 41 s
  PASS  structure    6 of 6 items passed, 50 s
  PASS  bench        14 of 14 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 135 s
  PASS  coverage     5 of 5 items passed, 144 s
  N/A   antenna      the kit has no antenna rules
  PASS  gatesim      22 of 22 items passed, 320 s
  PASS  lvs          7 of 7 items passed, 428 s
  PASS  mutants      2 of 2 items passed, 531 s
  PASS  drc          3 of 3 items passed, 1115 s
  PASS  rtl          6 of 6 items passed, 1227 s
  PASS  crossings    7 of 7 items passed, 1684 s
  PASS  grid         7 of 7 items passed, 2194 s
  PASS  power        3 of 3 items passed, 2390 s
  PASS  parasitics   3 of 3 items passed, 2595 s
  PASS  electrical   19 of 19 items passed, 2595 s
  PASS  placement    4 of 4 items passed, 2600 s
  PASS  corners      14 of 14 items passed, 2600 s
  OPEN  slack        52 of 54 items passed, 2601 s
  PASS  ir           2 of 2 items passed, 5038 s
  PASS  exceptions   3 of 3 items passed, 6113 s
  PASS  constrained  26 of 26 items passed, 6113 s
  PASS  clocks       15 of 15 items passed, 6114 s
  PASS  sdc          29 of 29 items passed, 6115 s
  PASS  macros       11 of 11 items passed, 6168 s
  PASS  routing      5 of 5 items passed, 6513 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN iba (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack
~~~~~

Hold is met in every mode and corner (+4.9 ps at FF, +12.0 ps at TT, +18.2
ps at SS), and so are output setup and hold. Setup misses at SS by 6.7 ps on
4 endpoints (13.8 ps in all), in the func and capture modes, all address
inputs of port 4's data SRAM::

  fail setup/func/SS: -0.006709 ns (at least 0), u_port[4].u_scheduler.positive[1]$_SDFFE_PP0P_/QN
    to u_port[4].u_data.u_ram/addr_in[2]; 4 of 46753 endpoints miss, by 0.01379 ns in all

Cause, read in scratch sessions on S7's files. The ECO's repair session read
this path at +21.95 ps after its repair (S7's extraction under the same
session: -6.71 ps, equal to sign-off). Stage by stage, 18 ps of the 28.6 ps
lie on one net: the repair sized ``place13375`` up (BUFx10 to BUFx12) and
split its 58 loads, and the session estimated the remaining net ``net13375``
(30 pins) from placement, with 10.2 ps of wire delay to ``_129916_/B``; routed,
that wire takes 22.3 ps, and the slower slew adds 6 ps in the AND gate behind
it. The rest, 1 to 4 ps a stage on the nets ahead of it, comes from the
nets that the ECO routed again (the path's nets ``_072668_`` and
``_072686_`` are among its 1,109). Placement estimates read this block's
routed paths optimistic throughout: on S7's final database the worst setup
slack is +19.8 ps on estimates and -6.7 ps extracted. The ECO estimates only
the nets it changes, but those lie on the paths it repairs, so the repair's
own reading of them is optimistic by the amount its margin (20 ps) was meant
to cover, and here more.

Fix under trial: a second ECO round on the extraction of the first round's
route, run E10 (``timing_eco.rst``).

Electrical
~~~~~~~~~~

No pin is over a limit in any mode; the worst slew at SS is 314.3 ps at
``_120172_/C2`` (limit 320 ps), the worst load 17.0 fF (limit 23.0 fF).

Clocks
~~~~~~

Every clock item passed: clock pin slew at TT 35.9 ps (0 of 22,418 pins over
60 ps), port skew 25.1 ps at SS in every mode (S6: 37.3 ps in capture), and
sign-off's clock skew figure 50.3 ps.

Routing
~~~~~~~

The ECO's route in its DEF session ended with 134 router markers, unchanged
from its third pass to its 64th (30 of them shorts, 51 end-of-line
keep-outs). The session's first attempt had stopped with DRT-1231 on
``u_port[3].u_ingress.entry[540]$_DFF_P_/SI``, whose net lost its wires before
the second. The joined database has none of them: a scratch
``drt::check_drc`` over 6 x 6 um around six of the shorts found 0 markers, and
sign-off's routing check found 0 violations, 0 shorts and 0 opens in the
whole die. S6's ECO route ended with 27 such markers and was clean as well.
Why the DEF session sees markers that the joined database does not have was
not traced. The ECO stage prints the count but does not stop on it.

Own checks
----------

Run beside sign-off, at the end of the same log::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS slvt-share SLVT 9.55% (10900 of 114192 standard cells)
  OWN PASS scan-shift 12 chains, 22416 flops, 1868 to 1868 flops, spread 0.00%, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles
  OWN FAIL clock-budget SS insertion mean 393.2 ps outside 250..350 ps; SS skew 54.5 ps not under 50 ps,
    latest u_port[1].u_ingress.entry[742]$_DFF_P_/CLK on net clkbuf_gate17_net_0_5
    (SS mean 393.2 skew 54.5 ports ±+22.9; TT mean 317.0 skew 46.9 ports ±+22.0; FF mean 277.3 skew 46.3 ports ±+21.8 ps)

The clock figures equal R16's (C19's detailed route) to 0.1 ps.

Figures
-------

From ``report.json`` of the run, recorded in ``runs/signoff.csv``:

================================ =============================
Setup slack, worst               -6.7 ps (SS, 4 endpoints)
Hold slack, worst                +4.9 ps (FF), +12.0 ps (TT), +18.2 ps (SS)
Port skew                        25.1 ps at SS (limit 50 ps)
Clock slew at TT                 35.9 ps (limit 60 ps)
Power, peak window               133.8 mW, of which SRAMs 71.5 mW
Static IR drop                   VDD 1.60% (11.2 mV), VSS 1.35% (9.4 mV), limit 2.4%
Cell area                        17,491 um2, utilization 53.5%
Placed cells                     114,192
Wire length                      1.256 m, 1,355,379 vias, nothing above M7
Routing, DRC, LVS                0 violations, 0 shorts, 0 opens
Mutants                          27 of 30, 18 of 20 control
================================ =============================

The pictures ``layout_s7_final.png`` (units by colour) and
``clock_s7_final.png`` (clock tree cells) are of S7's final database, made by
``scripts/picture``; the drop map is in ``ir_peak_s7.rst``.
