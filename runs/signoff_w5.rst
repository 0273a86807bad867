Run W5: the port arbiter by deficit rank, whole run
==================================================

W5 lays out the port arbiter of commit f8ddd93, which takes the eligible
port of the highest deficit rank (steps of 256 bytes), together with the
earlier repairs of release 1.3 (refill rule, POOL limit loaded with the
write, SRAM check derates). Its flow is W4's third start's. The run is
``make gds`` in the working checkout, from an empty build folder, on the
machine of W3 and W4 (Debian 13, OpenROAD 26Q2, 15 cores). Beside it ran
the third start of W4's detailed route (12 threads, until W5's placement)
and sign-off's function checks on the new RTL (8 threads).

Synthesis and placement
-----------------------

Synthesis took 197 s and gave 33,132 um2 of chip area (W4: 33,067 um2).
The stages from the floorplan to the spare cells took 606 s. Setup on
placement estimates, before the tree:

============================ ========= ==========
Stage                        W5 (ps)   W4 (ps)
============================ ========= ==========
Detailed placement, WNS      -26.59    -57.16
Detailed placement, TNS      -152.63   -4,315.33
============================ ========= ==========

The new arbiter ranks each port by a registered 8-bit thermometer of its
deficit and compares the ranks pairwise, so its decision logic starts from
registers that settle while the staging heads are formed. Placement gives
no sign that the lane paths got longer.

First start: stopped in the tree stage
--------------------------------------

The tree stage stopped on its own check after ten rounds of clock-path
slew repair::

    clock slew: 0 drivers sized up, 1 over 56.0 ps at the largest size
    clock slew: 1 drivers split or repeated
    Error: cts.tcl, 768 clock slew over 56.0 ps after sizing: {clkbuf_free_2_10 74.392242}

``clkbuf_free_2_10`` drives level-1 buffers of the free register tree,
which are BUFx24s, so the stage does not split it (a twin loads the net
above it) and gives it one repeater a round to its farthest sink. After
seven such rounds it was still over the bound, at 74.4 ps. The first
start's log does not give its slew in the earlier rounds; the second start
read 181.6 ps before any repeater (below).

The stage now splits a driver after all once two repeaters have not
brought it under the bound, and it prints the drivers that are over in
each round.

Second start
------------

Started from the tree stage with that change (``make gds``; the stages
before it were reused). The rounds read::

    clock slew: over {clkbuf_free_2_10 181.582047} {clkbuf_free_2_22 117.791275} ... (5)
    clock slew: over {clkbuf_free_2_10 172.185165} {clkbuf_free_3_2 95.412041} ... (6)
    clock slew: over {clkbuf_free_2_10 159.020096} {clkbuf_free_3_2 69.251869} ... (4)
    clock slew: over {clkbuf_free_3_2 66.866745} {clkbuf_free_3_3 59.472851}
    clock slew: 0 drivers sized up, 0 over 56.0 ps at the largest size

So ``clkbuf_free_2_10`` was at 181.6 ps at its largest size before any
repeater, and the split brought it under the bound in the third round. The
level-3 drivers above it went over as their loads grew, and two rounds of
repeaters and sizing brought them back.

The stage ended at setup -0.46 ps, TNS -0.50 ps and hold +3.41 ps on
estimates, with 3,110 hold buffers (W4: -1.55 ps, +3.30 ps, 2,939).

Global route took 1,376 s and ended at setup -13.43 ps, TNS -18.43 ps and
hold -2.57 ps. Two drivers stay over the global route's 58 ps clock slew
bound (port 1's write gate 65.9 ps, ``clkbuf_port`` 64.0 ps). The detailed
route took 2,171 s and ended with 0 router violations. The first ECO round
read its extraction before repair at setup -15.71 ps, TNS -62.74 ps and
hold -10.92 ps (W4: -27.96 ps, -545.84 ps, -12.02 ps), and its repair took
406 s. The end of the session stopped the run in that round's route.

Third start: a new machine, from an empty build folder
------------------------------------------------------

The machine of the first two starts was replaced between sessions, and its
build folder went with it. The third start is ``make signoff
SIGNOFF_FLAGS=--record`` in the working checkout at commit ba54815, from an
empty build folder, on a new machine of the same kind (Debian 13, OpenROAD
26Q2, 15 cores, 47 GB). Its RTL, constraints and flow are those of the
second start: the commits after 059818f change the bench and documents
only. Nothing else ran on the machine until the GDS.

Every figure that the second start reached came out the same, at the same
thread counts (8 for the flow, 12 for the routes):

============================================= ================ ================
Figure                                        Second start     Third start
============================================= ================ ================
Detailed placement, WNS                       -26.59 ps        -26.59 ps
Tree stage, slew rounds                       as above         the same lines
Global route, setup / hold after repair       -13.43 / -2.57   -13.43 / -2.57
Detailed route, router violations             0                0
First ECO round, extraction: setup, TNS, hold -15.71, -62.74,  -15.71, -62.74,
                                              -10.92 ps        -10.92 ps
============================================= ================ ================

Then the ECO rounds, final and GDS:

=================================== ====================================== ==========
Stage                               Result                                 Time (s)
=================================== ====================================== ==========
First round: extraction, repair     setup -15.71 ps, TNS -62.74 ps, hold   59, 312
                                    -10.92 ps; 287 cells new or resized
                                    (106 hold buffers), 1,632 nets to
                                    route (543 changed, 1,087 of cells
                                    beside them)
First round: route, join            0 router violations at the third       2,195, 162
                                    attempt (two pins without access
                                    points, released in turn)
Second round: extraction, repair    setup +4.61 ps, TNS 0, hold +4.76 ps;  58, 241
                                    26 cells (2 hold buffers), 209 nets
Second round: route, join           0 router violations at the first       745, 179
                                    attempt
Third round (repairs only a miss)   setup +6.08 ps, hold +5.04 ps: no      57, 159,
                                    miss, carried over                     128
Split ECO                           0 endpoints miss setup, 0 pins over    66, 155,
                                    the slew limit: 0 nets split,          138
                                    carried over
Final (fill), GDS                                                          241, 23
=================================== ====================================== ==========

The flow from synthesis to GDS took 2 h 45 min (07:27 to 10:12 UTC). The
third round and the split ECO changed nothing on this layout; they stay in
the flow, and the figures above show that each read the extraction and
found no miss.


Fourth start: the whole run again, on another new machine
----------------------------------------------------------

The machine was replaced again between sessions. The fourth start is
``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit
72289d3, from an empty build folder, on a new machine of the same kind
(Debian 13, OpenROAD 26Q2, 15 cores, 47 GB, sign-off 1.6d). Against
ba54815 that commit changes only the hand-off SDC step, which ``make
signoff`` does not run. Nothing else ran on the machine until the GDS;
from the GDS on, the hand-off views, the layout pictures, the generated
tables and the hold buffer count ran beside sign-off on 2 to 4 threads.

Every figure of the flow came out as in the third start, at the same
thread counts (8 for the flow, 12 for the routes), and the final database
is the same: the final DEF's SHA-256 begins ``983dd2ef8dc46755`` in both,
and the generated pin order table, grid description, spare list and both
layout pictures were written again byte for byte.

================================================= ======================= =======================
Figure                                            Third start             Fourth start
================================================= ======================= =======================
Tree stage: setup, hold, hold buffers             -0.46, +3.41 ps, 3,110  the same
Global route: setup, hold after repair            -13.43, -2.57 ps        the same
Global route: hold buffers added                  1,028                   the same
Detailed route: router violations                 0                       0
First ECO round: extraction setup, TNS, hold      -15.71, -62.74, -10.92  the same
First ECO round: cells, nets to route, attempts   287, 1,632, 3           the same
Second ECO round: extraction setup, hold          +4.61, +4.76 ps         the same
Second ECO round: cells, nets, attempts           26, 209, 1              the same
Third ECO round and split ECO: setup, hold        +6.08, +5.04 ps; no     the same
                                                  miss, nothing changed
Sign-off record (``runs/signoff.csv``)            18 figures             the same 18 values
================================================= ======================= =======================


Stage times of the fourth start, in seconds (the third start's in
brackets); this machine ran about 20% slower:

===================================== ================
Stage                                 Seconds
===================================== ================
Synthesis                             238 (195)
Floorplan to pins                     132 (123)
Global placement, detailed placement  292, 222 (270, 178)
Spare cells                           142 (113)
Clock tree, legalized and final       1,363, 129 (1,125, 124)
Global route                          1,437 (1,249)
Detailed route                        2,029 (1,653)
First ECO round: extract, repair,     76, 362, 2,780, 180
route, join                           (59, 312, 2,195, 162)
Second ECO round                      62, 289, 861, 204 (58, 241, 745, 179)
Third ECO round                       77, 205, 0, 146 (57, 159, 0, 128)
Split ECO                             84, 203, 0, 171 (66, 155, 0, 138)
Final, GDS                            298, 27 (241, 23)
===================================== ================

The flow took 3 h 20 min (00:44 to 04:04 UTC).

Hold buffers by class (``make hold-classes``) on the databases of the tree
stage, global route and the final layout; a buffer counts once, in the
first class it reaches in the order of the table:

====================================== ======= ======= =======
Class                                  Tree    Global  Final
                                               route
====================================== ======= ======= =======
data SRAM write data                   1,332   1,655   1,713
scan inputs                            298     699     721
write register data inputs             0       22      48
other register data inputs             1,358   1,475   1,477
link SRAM pins                         109     207     207
data SRAM address and controls         13      110     110
total                                  3,110   4,168   4,276
====================================== ======= ======= =======


Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` went on from the GDS to sign-off
(``signoff`` 1.6d, 8 jobs) and the own checks (3 threads), 04:04 to 06:30
UTC::

   SIGNOFF PASS iba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== =========================================
Figure (sign-off, W5's final data)  Value
=================================== =========================================
Setup, func and capture             +6.08 ps at SS (port 3 free map word to word), +157.5 ps at TT, +218.3 ps at FF; shift +4.61 ns at SS
Hold, every mode                    +24.03 ps at SS, +12.52 ps at TT, +5.04 ps at FF (SRAM checks derated 10%)
Slew and capacitance                0 pins over; worst slew 286.2 of 320 ps at SS, capacitance 20.06 of 23.04 fF
Clock slew at register pins, TT     44.55 ps (at most 60), 0 of 22,466 pins over
Port skew, func                     21.1 ps at SS, 18.6 ps at TT, 18.7 ps at FF (at most 50); 1,432 port registers
Mean clock arrival                  384.1 ps at SS, 305.9 ps at TT, 264.7 ps at FF
Routing                             0 violations, 0 opens, 0 shorts, 1,303,330 um of wire
DRC, LVS                            pass (109,339 markers in rules that stock blocks break too)
IR drop, static                     VDD 1.49%, VSS 1.31% (at most 2.4%)
Power, sign-off's window at TT      122.16 mW; SRAMs 71.56 mW, standard cells 50.59 mW (``runs/power_w5.rst``)
Cell area, utilization              17,718 um2, 53.8%
Mutants, coverage                   27 of 30 and 18 of 20 control; lines 100%, branches 99.7%
=================================== =========================================

``runs/signoff.csv`` holds these figures; the third start's sign-off run
had written the same 18 values.

Own checks run beside it (``make own-checks``): trace-case, xprop,
gate-assertions, slvt-share (8.43% SLVT), scan-shift (12 chains of 1,872
flops, 186 spare flops tied off, every chain reproduced its pattern) and
bist-netlist pass. Two fail and keep their pending rows::

   OWN FAIL clock-budget SS insertion 384.1 ps outside 250..350 ps; SS skew 53.9 ps not under 50 ps, deviations -20.8 to +33.1 ps
   OWN FAIL clock-slew worst clkbuf_gate66_1_0/A on net u_port[1].u_ingress.u_write_gate.gated_clk 66.15 ps over 60 ps at SS func; worst SS 66.15 ps (2 over), TT 59.22 ps (0 over), FF 57.09 ps (0 over)

So ``make signoff`` ends with a failure status after sign-off's verdict,
on these two own checks.

The port registers' arrival: sign-off's port skew reads 21.1 ps at SS,
the latest port register port 5's staging ``cell_q[6]`` at 405.1 ps
against a mean of 384.1 ps; the own check reads the ports within +-17.4
ps of its base at SS.

Hand-off views were built from the final database beside sign-off (``make
-f flow/handoff.mk handoff``, 4 threads, 04:06 to 04:24) and checked after
it: ``handoff-check`` passes on the LEF, both timing models and all six
SDCs, and ``handoff-faults`` rejects every broken copy. The drop map is
``runs/ir_peak_w5.png`` (``make ir-picture``).

.. image:: ir_peak_w5.png


Not run or not checked
----------------------

- The release run (``signoff run --release``) on W5.
- The cell area's growth over release 1.2 (17,718 against 17,375 um2) has
  not been broken down by cause.
