Sign-off run S6: the first make signoff from an empty build folder
==================================================================

S6 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
68ee8e7 with an empty build folder, on this machine: every stage from
synthesis to GDS, the timing ECO included, then the whole sign-off run with
the own checks beside it. The flow is C13's clock tree with the global
route's repair margins (R12, ``clock_tree_own.rst``) and the ECO that routes
the whole repaired design (E7, ``timing_eco.rst``). Scratch runs of the
clock tree stage (C15 to C19, 4 threads) and a detailed route (R15, 6
threads) ran beside it for most of its length, so its stage times are those
of a shared machine.

Stage times
-----------

From the flow's ``logs/runtime.txt`` (seconds):

================================ ======== =========================================
Stage                            Time     Notes
================================ ======== =========================================
Synthesis                        190
Floorplan, scan, macros, pins    15
Grid                             100
Global placement                 287
Scan stitching                   2
Detailed placement               188
Clock tree                       644      C13's tree, same figures as C13
Global route and repair          783
Detailed route                   1,717    12 threads, 0 violations, 20.4 GB peak
Extraction for the ECO           54
ECO repair                       214      103 slew buffers (60 nets), 16 resized, 30 hold buffers
ECO route (DEF session)          1,465    872 nets, router 8 min 25 s, 21.1 GB peak
ECO join                         165
Fill and final views             210
GDS                              22
Sign-off and own checks          6,744    the routing check alone 6,743 s
Whole run                        12,810   3 h 33 min 30 s
================================ ======== =========================================

Verdicts
--------

Seconds are from the start of the sign-off run::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  size         2 of 2 items passed, 36 s
  PASS  design       14 of 14 items passed, 49 s
  PASS  structure    6 of 6 items passed, 51 s
  PASS  bench        14 of 14 items passed, 70 s
  PASS  coverage     5 of 5 items passed, 119 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  gatesim      22 of 22 items passed, 311 s
  PASS  crossings    7 of 7 items passed, 366 s
  PASS  mutants      2 of 2 items passed, 456 s
  PASS  rtl          6 of 6 items passed, 601 s
  PASS  grid         7 of 7 items passed, 636 s
  PASS  placement    4 of 4 items passed, 856 s
  PASS  lvs          7 of 7 items passed, 2310 s
  OPEN  electrical   16 of 19 items passed, 2468 s
  PASS  parasitics   3 of 3 items passed, 2473 s
  PASS  corners      14 of 14 items passed, 2476 s
  OPEN  slack        48 of 54 items passed, 2476 s
  PASS  power        3 of 3 items passed, 2606 s
  PASS  drc          3 of 3 items passed, 2952 s
  PASS  macros       11 of 11 items passed, 5006 s
  PASS  exceptions   3 of 3 items passed, 6087 s
  PASS  constrained  26 of 26 items passed, 6088 s
  FAIL  clocks       15 of 16 items passed, 6088 s
  PASS  sdc          29 of 29 items passed, 6089 s
  PASS  ir           2 of 2 items passed, 6220 s
  PASS  routing      5 of 5 items passed, 6743 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL iba (not signed off): 24 passed; failed: clocks; open: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone sits outside the project's usual place, so the lock check found no
limits to compare; ``signoff lock`` passes in the project's checkout.

Clocks
~~~~~~

Every clock item passed, and the check failed on its pending row alone::

  fail pending/*: nothing fails under the pending row iba:clocks: remove the row

The row described S4's clock slew on the tree builder's tree. On C13's tree
the worst clock pin slew at TT is 39.5 ps (0 of 22,418 pins over 60 ps),
the port skew 30.0 ps at SS in func and 37.3 ps in capture (limit 50 ps; port
4's link reset register, which capture counts among the port registers), and
sign-off's clock skew figure 64.3 ps. The row is removed.

Slack
~~~~~

Setup is met in every mode and corner (+14.9 ps at SS, the func and capture
modes). Hold misses at FF by 27.5 ps on 8 endpoints (62.4 ps in all) and at TT
by 9.1 ps on 1, in every mode; at SS it is met (+5.2 ps). The worst path runs
from ``u_port[4].u_ingress.wr_data[190]`` to the write data input of port 4's
data SRAM::

     0.2566 ^ u_port[4].u_ingress.wr_data[190]$_DFF_P_/CLK
     0.2935 ^ .../QN          3.82 fF
     0.3132 v u_port[4].u_data.u_ram/wd_in[190]       arrival
     0.3082 ^ u_port[4].u_data.u_ram/clk               (five hook delays and the SRAM's hook buffer)
     0.0500   library hold time
    -0.0275   slack (VIOLATED)

Cause: the ECO's repair session read the extraction alone. Its slew repair put
a buffer behind the flip-flop's output, and the output net kept its extracted
load of 21.8 fF in that session, where the routed net has 3.8 fF. Hold repair
therefore read the path at +5.8 ps with a flip-flop delay of 65 ps, where the
routed one is 37 ps. Read the same way with placement estimates underneath the
extraction, the session re-estimates the changed net and reads -25.7 ps right
after slew repair (a scratch session on S6's extraction). The ECO now reads
its extraction over placement estimates (commit 5e78348). Run E8
(``timing_eco.rst``), that ECO on S6's route, leaves hold 1.4 ps short at FF
on 2 scan inputs and no pin over the slew limit, in sign-off's slack and
electrical checks.

Electrical
~~~~~~~~~~

Eight pins are over the 320 ps slew limit at SS, in every mode: the outputs of
four wire buffers that the ECO's slew repair inserted (``wire24462`` to
``wire24465``) and the inputs of the four buffers they drive (``place15783``,
``place15761``, ``place15769``, ``place15755``), worst 434.0 ps at
``place15783/A``. The ECO's repair timed its new nets with no wire parasitics
(see Slack), so it did not see the load of their routed wires; with the
estimates underneath, new nets get a wire estimate too.

Own checks
----------

Run beside sign-off, at the end of the same log::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS slvt-share SLVT 9.56% (10952 of 114527 standard cells)
  OWN PASS scan-shift 12 chains, 22416 flops, 1868 to 1868 flops, spread 0.00%, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles
  OWN FAIL clock-budget SS insertion mean 407.5 ps outside 250..350 ps; SS skew 64.3 ps not under 50 ps,
    latest u_port[5].u_queue.tail[7]$_DFFE_PP_/CLK on net clkbuf_free_net_0_514
    (SS mean 407.5 skew 64.3 ports ±+30.0; TT mean 332.4 skew 60.5 ports ±+29.0; FF mean 292.7 skew 60.5 ports ±+28.3 ps)

The clock figures equal R14's to 0.3 ps: the stages before the ECO repeat
exactly at their thread counts.

Figures
-------

From ``report.json`` of the run, recorded in ``runs/signoff.csv``:

================================ =============================
Setup slack, worst               +14.9 ps (SS)
Hold slack, worst                -27.5 ps (FF), -9.1 ps (TT), +5.2 ps (SS)
Port skew                        37.3 ps at SS in capture, 30.0 ps in func (limit 50 ps)
Clock slew at TT                 39.5 ps (limit 60 ps)
Power, peak window               134.7 mW, of which SRAMs 71.5 mW
Static IR drop                   VDD 1.83% (12.8 mV), VSS 1.56% (10.9 mV), limit 2.4%
Cell area                        17,541 um2, utilization 53.5%
Placed cells                     114,527
Wire length                      1.257 m, 1,358,002 vias, nothing above M7
Routing, DRC, LVS                0 violations, 0 shorts, 0 opens
================================ =============================

The pictures ``layout_s6_final.png`` (units by colour) and
``clock_s6_final.png`` (clock tree cells) are of S6's final database, made by
``scripts/picture``.
