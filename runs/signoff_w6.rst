Run W6: the clock-path slew repair on the extraction, whole run
===============================================================

W6 lays out the RTL and constraints of W5 with one change to the flow: the
first ECO round reads every clock net at SS on the detailed route's
extraction and repairs each net over the clock-path slew limit less 2 ps
(``flow/eco_clock_slew.tcl``, physical design note, section *Routing*). On
W5's final extraction the project's check ``own-clock-slew`` read two tree
pins over the 60 ps limit at SS (66.15 ps at ``clkbuf_gate66_1_0/A``, behind
port 1's write gate, and 61.19 ps at ``clkbuf_free_3_2_split/A``, on the
trunk's net ``clk_root``), and the same two were over the SDC's
``set_max_transition -clock_path`` limit in every mode at SS. The
repair gives a driver the next size up, or, at its largest size, a twin of
the same master beside it on the same inputs, with the delay buffers that
feed it alone, which takes the half of its loads farther from it. The
write registers' clock group in the clock targets now matches the write
gate's twins (``u_port*.u_ingress.u_write_gate.u_icg*``), and the first
round's write-gate delay goes ahead of each twin's clock pin as well.

The run is ``make eco4``, then ``make signoff SIGNOFF_FLAGS=--record``, in
the working checkout from an empty build folder on a new machine of the
same kind (Debian 13, OpenROAD 26Q2, 15 cores, 47 GB, sign-off 1.6d), at
commit 4e4aaef for the flow (e25cb7c and the next commit change only
documents and the hand-off document targets). The thread counts are W5's:
8 for the flow, 12 for the routes.

Before the ECO
--------------

Every stage up to the detailed route gave W5's figures: tree stage setup
-0.46 ps, hold +3.41 ps with 3,110 hold buffers; global route -13.43 ps and
-2.57 ps after repair, 1,028 hold buffers added, and the same two drivers
over the global route's bound at their largest size (port 1's write gate
65.9 ps, ``clkbuf_port`` 64.0 ps, in ``5_1_clock_slew.rpt``); detailed route
0 router violations. The tree stage was also used, before the ECO ran, to
try the repair's cells on placement estimates with the bound lowered to
48 ps (a private copy of the script, not the flow): a twin at the centre of
its half drew its delay buffer's net out to it (up to 122 ps), and a twin
beside its driver on the same BUFx2 loaded that BUFx2 with a second
ICGx8DC clock pin (69 to 75 ps); the flow's script therefore puts the twin
beside its cell and twins the feeding delay buffers too. The same trial
then read at most 46.8 ps on the new nets and 53.8 ps on the clock input
of a gate sized up, on placement estimates. The trial also
found that the resizer stops with EST-0104 after cells are changed by the
database, so the script sets the parasitics up again (estimates, the
extraction over them, then the constraints) before the repair.

ECO rounds
----------

=================================== ====================================== ==========
Stage                               Result                                 Time (s)
=================================== ====================================== ==========
First round: extraction, repair     setup -15.71 ps, TNS -62.74 ps, hold   61, 492
                                    -10.92 ps (W5's); clock nets over 58
                                    ps: 3 (below), 3 twins; 743 cells new
                                    or resized (525 hold buffers, 119 slew
                                    and setup buffers), 4,486 nets to
                                    route (1,478 changed, 2,998 of cells
                                    beside them)
First round: route, join            0 router violations at the second      2,024, 217
                                    attempt (one pin without an access
                                    point, released)
Second round: extraction, repair    setup -7.33 ps, TNS -12.98 ps, hold    68, 369
                                    -9.28 ps; worst clock net 59.18 ps,
                                    not repaired (only the first round
                                    moves a clock); 195 cells (122 hold
                                    buffers), 1,053 nets
Second round: route, join           0 router violations at the first       947, 192
                                    attempt
Third round (repairs only a miss)   setup +5.62 ps, hold +3.90 ps: no      62, 166,
                                    miss, carried over                     1, 131
Split ECO                           0 endpoints miss setup, 0 pins over    61, 150,
                                    the slew limit: carried over           0, 146
Final (fill), GDS                                                          240, 21
=================================== ====================================== ==========

The first round's clock repair (``5_3_eco_clock_slew.rpt``), on the
detailed route's extraction at SS:

=============================== ========= ==========================================
Net (worst pin)                 Slew      Repair
=============================== ========= ==========================================
port 1's write gate             66.11 ps  twin of the ICGx8DC and its BUFx2 delay
(``clkbuf_gate66_1_0/A``)                 buffer
``clk_root``                    61.16 ps  twin of ``clkbuf_port`` (BUFx24)
(``clkbuf_free_3_2_split/A``)
port 1's entry gate 4           59.59 ps  twin of the ICGx8DC
(``clkbuf_gate62_0_0/A``)
=============================== ========= ==========================================

The second round's extraction read the worst clock net at 59.18 ps (port
2's entry gate 7, ``clkbuf_gate102_1_0/A``), which was not over the limit
and is the final worst pin (below).

Make wrote the ECO's stamps in a session that had read ``flow/flow.mk``
before ``eco_clock_slew.tcl`` joined the ECO's inputs, although the first
round ran with that file (its report is above). ``make signoff`` therefore
started the first round again at 06:45; its repair printed the same lines
as the first time, and it was stopped in its route. The four ECO databases,
made from the same content, were then marked current (``touch``) and
``make signoff`` went on from the fill at 07:09. The flow from synthesis to
the split ECO took 3 h 8 min (03:37 to 06:45 UTC).

Hold buffers by class (``make hold-classes``) on the databases of the tree
stage, global route and the final layout:

====================================== ======= ======= ======= =======
Class                                  Tree    Global  Final   W5
                                               route           final
====================================== ======= ======= ======= =======
data SRAM write data                   1,332   1,655   1,786   1,713
scan inputs                            298     699     853     721
write register data inputs             0       22      157     48
other register data inputs             1,358   1,475   1,606   1,477
link SRAM pins                         109     207     297     207
data SRAM address and controls         13      110     127     110
total                                  3,110   4,168   4,826   4,276
====================================== ======= ======= ======= =======

The ECO rounds added 658 hold buffers, against 108 in W5. The first round
read its hold on the new clock nets on placement estimates and on the
nets that lost loads to a twin on an extraction that still held the wires
to those loads; how much of the growth comes from that reading and how
much from the new arrivals has not been measured.


Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran sign-off (``signoff`` 1.6d, 8
jobs) and the own checks (3 threads) side by side, 07:09 to 09:28 UTC::

   SIGNOFF PASS iba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== =========================================
Figure (sign-off, W6's final data)  Value
=================================== =========================================
Setup, func and capture             +5.62 ps at SS (port 3 free map word to word), +160.1 ps at TT, +218.7 ps at FF; shift +4.61 ns at SS
Hold, every mode                    +23.15 ps at SS, +11.07 ps at TT, +3.90 ps at FF (SRAM checks derated 10%)
Slew and capacitance                0 pins over in every mode at SS; worst slew 290.7 of 320 ps, capacitance 19.77 of 23.04 fF
Clock slew at register pins, TT     43.91 ps (at most 60), 0 of 22,466 pins over
Port skew, func                     23.8 ps at SS, 20.1 ps at TT, 19.7 ps at FF (at most 50); 1,432 port registers
Mean clock arrival                  381.8 ps at SS, 304.8 ps at TT, 264.3 ps at FF
Routing                             0 violations, 0 opens, 0 shorts, 1,303,942 um of wire
DRC, LVS                            pass (109,431 markers in rules that stock blocks break too)
IR drop, static                     VDD 1.49%, VSS 1.31% (at most 2.4%)
Power, sign-off's window at TT      122.21 mW; SRAMs 71.56 mW, standard cells 50.65 mW (``runs/power_w6.rst``)
Cell area, utilization              17,777 um2, 53.9%
Mutants, coverage                   27 of 30 and 18 of 20 control; lines 100%, branches 99.7%
=================================== =========================================

``runs/signoff.csv`` holds these figures.

Own checks (``make own-checks``): trace-case, xprop, gate-assertions,
slvt-share (8.46% SLVT), scan-shift (12 chains of 1,872 flops, 186 spare
flops tied off, every chain reproduced its pattern), bist-netlist
(``bist_done`` after 2,566 cycles) and clock-slew pass; clock-budget fails
and keeps its pending row::

   OWN PASS clock-slew worst SS 59.18 ps (0 over), TT 54.28 ps (0 over), FF 54.57 ps (0 over) of 27557 clock pins in func/shift/capture, limit 60 ps
   OWN FAIL clock-budget SS insertion 381.8 ps outside 250..350 ps; SS skew 53.4 ps not under 50 ps, deviations -24.0 to +29.4 ps, latest u_port[1].u_staging.g_entry[0].cell_q[263]$_DFF_P_/CLK on net clkbuf_gate78_net_0_18; SS write registers: 32 of 1650 pins outside -15.0..+25.0 ps, worst u_port[2].u_ingress.wr_data[69]$_DFF_P_/CLK at +28.4 ps

So ``make signoff`` ends with a failure status after sign-off's verdict,
on the clock budget alone. The worst clock-path pin, 59.18 ps at SS, is
``clkbuf_gate102_1_0/A`` behind port 2's entry gate 7, 0.82 ps under the
limit; the first round did not read that net over its 58 ps bound, and the
later rounds repair no clock.

The clock check's write registers group has 1,650 pins, against 1,477 in
W5: the group's new match takes in the registers behind port 5's write
gate twin from the tree stage (``u_icg_split``), which W5's check counted in
the default group.

Hand-off views were built from the final database beside sign-off (``make
-f flow/handoff.mk handoff``, 4 threads, 07:14 to 07:32). The pin order
table, grid description, spare list (the same 1,209 cells as W5's, byte
for byte), the layout and clock pictures (``layout_w6_final.png``,
``clock_w6_final.png``) and the drop map (``ir_peak_w6.png``, ``make
ir-picture``) come from W6's final database and sign-off run.
``make -f flow/handoff.mk handoff-check`` started after sign-off at 09:28:
its LEF check passes (1,458 of 1,458 ports agree); its checks of the two
timing models and six SDCs, and ``handoff-faults``, had not ended when
this record was written, and their result on W6 is not known here.

.. image:: layout_w6_final.png

.. image:: ir_peak_w6.png


Second start
------------

The second start ran ``make signoff SIGNOFF_FLAGS=--record`` as one
command in a fresh clone of commit 2d62e25 (the flow of 4e4aaef; the
commits after it change documents only) with an empty build folder, on a
new machine of the same kind (Debian 13, OpenROAD 26Q2, 15 cores, 47 GB),
from 14:30 UTC, at the same thread counts. For its first 44 minutes the
landing check ran beside it on the same machine. Nothing was edited,
stopped or touched while it ran. It reached the GDS at 20:10 UTC and was
ended with the session at the start of its sign-off run, so it has no
sign-off figures. Its final DEF has the first start's SHA-256
(``6f62eeaf50e7d38c``), and every figure it printed came out the same as
the first start's:

=================================== ====================================== ==========
Stage                               Second start (same as the first)       Time (s)
=================================== ====================================== ==========
Tree stage                          setup -0.46 ps, hold +3.41 ps, 3,110   2,361, 207
                                    hold buffers
Global route                        setup -13.43 ps, hold -2.57 ps after   2,218
                                    repair, 1,028 hold buffers; port 1's
                                    write gate 65.9 ps and
                                    ``clkbuf_port`` 64.0 ps over the
                                    bound at the largest size
Detailed route, extraction          0 router violations                    3,818, 95
First round: extraction, repair     setup -15.71 ps, hold -10.92 ps; the   880
                                    same three clock nets over 58 ps
                                    (66.11, 61.16, 59.59 ps), 3 twins;
                                    525 hold buffers
First round: route, join            0 router violations at the second      4,663, 385
                                    attempt (the same pin without an
                                    access point)
Second round: extraction, repair    setup -7.33 ps, hold -9.28 ps; 122     92, 505
                                    hold buffers
Second round: route, join           0 router violations at the first       1,587, 252
                                    attempt
Third round                         setup +5.62 ps, hold +3.90 ps: no      92, 302,
                                    miss, carried over                     1, 197
Split ECO                           0 endpoints miss setup: carried over   78, 284,
                                                                           1, 180
Final (fill), GDS                   final DEF SHA-256 6f62eeaf50e7d38c     360, 37
=================================== ====================================== ==========

The stages took longer than in the first start (the first round's route
4,663 s against 2,024 s); the landing check's load explains only the
first 44 minutes, and the rest of the difference has not been looked
into.

Not run or not checked
----------------------

- The release run (``signoff run --release``) on W6.
- The hand-off timing model and SDC checks and ``handoff-faults`` on W6
  (running, not finished, when this record was written).
- Sign-off of the second start: it reached the same final DEF as the
  first start (section *Second start*) and was ended with the session
  before its sign-off run; W6's sign-off figures have been made once.
- The growth of the hold buffers in the ECO rounds (658 against W5's 108)
  and of the cell area (17,777 against W5's 17,718 um2) has not been
  broken down by cause.
