Clock tree: insertion delay and a tree of the project's own
===========================================================

Runs C8 to C13 and R11 to R12 rebuild the clock tree so that the insertion
delay meets the plan's budget (about 300 ps at SS with skew under 50 ps,
gated branches included; Timing budgets in the architecture). They start
from P5's placement (``3_3_place.odb`` of the R8 chain). Figures are at SS,
from the late arrival at every register and SRAM clock pin (22,430 pins),
unless they say otherwise.

Cause
-----

S3's routed database gave a mean insertion of 507.7 ps and a skew of 66.9 ps
at SS (the project's clock budget check). On C7's database with placement
estimates, a free register's clock path read::

     44.59   44.59 ^ clk (in)
     27.77   72.35 ^ wire19461/Y (BUFx12f_ASAP7_75t_SL)
     62.38  134.73 ^ clkbuf_port/Y (BUFx24_ASAP7_75t_L)
     39.99  174.73 ^ clkbuf_root_delay_5/Y (BUFx12_ASAP7_75t_L)
     ...                                        (six root delays, 158 ps)
     30.53  323.49 ^ clkbuf_0_clk_root/Y (BUFx12_ASAP7_75t_L)
     ...                                        (seven tree levels, 271 ps)
     43.44  564.43 ^ clkbuf_leaf_328_clk_root/Y (BUFx12_ASAP7_75t_L)

Three parts: the port stage (135 ps: the tree builder moves the port buffer
to the tree's root at the centre of the registers, about 150 um from the
pin, and its repair puts a BUFx12f on the port's long wire), the tree
builder's binary H-tree with a buffer at every branching level (seven levels
below the root, 271 ps), and six delay buffers at the root (158 ps) because
the hooks of the clock gates arrived up to 144 ps after the free registers:
port 4's ingress write gate is an ICGx1 (109 ps of slew on its output),
behind three hook levels with 40 fF each, and its own tree has three levels.

Experiments C8 to C10
---------------------

C8 to C11 ran a copy of the stage script with its choices as parameters,
outside the flow, up to the balance, and measured the arrivals there with
the constraints as the balance read them (see C12 below for what that
reading missed). Each line is one run:

=== ============================================================== ========== ========== ========== =======
Run Change against C7                                              Free regs, Worst hook Mean after Clock
                                                                   round 0    late       balance    buffers
=== ============================================================== ========== ========== ========== =======
C8  SLVT BUFx12 tree and hooks, SLVT BUFx24 port buffer, ICGx4     346.0      97.2       444.4      2,993
C8  same, leaves of 20 sinks within 60 um                          342.9      103.9      442.0      2,390
C9  port buffer held at the pin after the tree builder             479.2      66.9       539.8      2,513
C9  same, BUFx16f hook buffers                                     460.4      56.8       520.0      2,565
C10 BUFx24 pin buffer ahead of the port buffer                     341.5      101.3      437.8      2,410
C10 same, hook groups of 12                                        344.5      73.1       421.4      2,347
C10 leaves of 40 with BUFx24 leaf buffers                          341.1      94.1       437.4      1,927
C10 leaves of 30 with BUFx16f leaf buffers                         347.7      64.6       405.0      1,996
C10 same, hook groups of 12 then 4                                 347.3      80.5       424.6      2,041
C10 same as the line before last, hook tree fed from the pin       358.9      46.9       396.4      2,018
C11 own tree: leaves of 24 within 30 um, BUFx24 by eight           159.5      34.9       186.8      1,831
C11 same, leaves of 16 within 24 um, by six, no repeater           156.0      52.1       190.4      3,370
=== ============================================================== ========== ========== ========== =======

SLVT took 14 to 20% off each level (C8: 225 ps for the seven levels against
271). Leaf size changed the number of leaves (871 to 250) but not the depth:
the tree builder kept six to seven levels. Holding the port buffer at the pin
(C9) left the repair's BUFx12f on a wire that now ran out to the root and
back, 117 ps worse. Feeding the hook tree from the pin buffer instead of the
root (C10, last line) took the latest hook from 81 to 47 ps behind.

C11: a tree of the project's own
--------------------------------

The tree builder's depth did not change with its settings, so C11 built the
trees with the splitting already used for scan enable
(``flow/scan_enable.tcl``): the sinks are split at the median along the
longer side of their box into leaves of at most 24 pins within 30 um, each
with a BUFx16f at its centre, and the leaf buffers are grouped by eight under
BUFx24s until a gate's output drives at most eight buffers or the root at
most four. The root buffer stands at the centre of the free registers, fed
from the pin buffer through one repeater halfway; the hook tree's root stands
at the hooks' centre, fed from the pin buffer too. The free tree has four
levels. C11 measured 159.5 ps for the free registers and 186.8 ps for the
mean after the balance (last two lines of the table above).

C12: the stage script
---------------------

``flow/cts.tcl`` was rewritten on C11's tree, with the plan's insertion as a
floor: if the tree reaches the registers early, delay buffers in front of the
pin buffer bring the mean to the target, on the path that every register
shares. C12 ran the stage: the balance read 159.5 ps, added two root delays
and five insertion buffers, and ended at 292.3 ps; repair took 3,235 hold
buffers (C7: 4,144), and the stage ended with setup +0.23 ps and hold +3.10
ps. Its global route (R11) gave setup -5.51 ps and hold -37.49 ps (SRAM
write data at FF).

Measured again on C12's database, with the constraints read once the tree is
built (the way every later stage reads them), the mean was 459.2 ps instead
of 291.8 ps, and 467.1 ps on R11's global routes (range 431.7 to 531.7 ps).
The stage had read its constraints before the tree existed, and in that
reading the arrivals it balanced came out 167 ps early, most of it on the
long wires of the pin buffer, the repeater and the upper levels (the
repeater's stage alone takes 76 ps). The old stage measured the same way; on
the tree builder's tree the error was small (C7's balance 529.6 ps against
507.7 ps routed in S3), since that tree has few long wires.

C13 and C14: balance on the built tree's constraints
----------------------------------------------------

The stage now reads its constraints again before the balance. C13: the free
registers arrive at 312.3 ps before any delay, the hooks up to 89.6 ps later
(port 4's ingress write gate and the staging gates); five root delays bring
the mean to 408.4 ps, and no insertion buffer is added. The latest hook's
path on C13's database::

     22.39 1025.97 ^ clkbuf_pin/Y (BUFx24_ASAP7_75t_SL)
     89.48 1115.45 ^ clkbuf_hooks/Y (BUFx24_ASAP7_75t_SL)       (long wire from the pin)
     40.48 1155.93 ^ clkbuf_hook_2_1/Y (BUFx24_ASAP7_75t_SL)
     58.45 1214.38 ^ clkbuf_hook_1_6/Y (BUFx24_ASAP7_75t_SL)
     40.96 1255.34 ^ clkbuf_hook_0_26/Y (BUFx24_ASAP7_75t_SL)
     52.24 1307.58 ^ u_port[4].u_ingress.u_write_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
     46.36 1353.93 ^ clkbuf_gate56_1_1/Y (BUFx24_ASAP7_75t_SL)
     23.62 1377.55 ^ clkbuf_gate56_0_5/Y (BUFx16f_ASAP7_75t_SL)

C14 groups the hooks by twelve at every level and lets a gate drive up to
sixteen leaves: the latest hook came to 78.2 ps behind, four root delays,
389.1 ps. Its repair took 4,529 hold buffers against C13's 501.

Global routes: R11 to R13
-------------------------

``flow/route_global.tcl`` now also repairs hold (10 ps of margin, both
corners) and repairs setup with 20 ps of margin (R12 and R13; see the stage's
comment). Hold repair on global routes, which made no step in R1 and R6 with
the old trees, ended in R12 after 658 buffers at +10.0 ps. The arrivals were
measured with a scratch script on each global-route database, with the
global router's parasitics and the constraints of the built tree; the clock
pin slew at TT the same way:

================================ ============== ============== ============== ==============
Global route of                  R8 (C7)        R11 (C12)      R12 (C13)      R13 (C14)
================================ ============== ============== ============== ==============
Mean insertion at SS             553.4 ps       467.1 ps       411.3 ps       407.7 ps
1st to 99th percentile           536.7-572.7    434.7-524.7    393.3-441.7    381.8-447.7
Earliest to latest               529.1-597.4    431.7-531.7    388.0-447.6    368.8-451.6
Spread (latest - earliest)       68.3 ps        100.0 ps       59.6 ps        82.8 ps
Worst clock pin slew at TT       not measured   not measured   39.3 ps        42.4 ps
Setup, worst, after the stage    -5.67 ps       -5.51 ps       +9.47 ps       +2.71 ps
Hold, worst, after the stage     -14.58 ps      -37.49 ps      -2.55 ps       -10.49 ps
Hold buffers at the tree stage   4,144          3,235          501            4,529
Clock buffers                    3,109          1,897          not counted    not counted
Cell area (cells and taps)       17,919 um2     17,589 um2     17,752 um2     17,797 um2
Tree stage time                  762 s          not timed      1,086 s        929 s
Global route stage time          475 s          not timed      1,190 s        1,433 s
================================ ============== ============== ============== ==============

The flow keeps C13's tree. Against C7's it takes 142 ps off the mean on
global routes and 9 ps off the spread, with 3,600 fewer hold buffers and 167 um2 less cell area, and
its worst clock pin slew at TT is 39 ps against the limit of 60 ps (S4 found
18 pins over on C7's tree, up to 92 ps). The spread of the latest arrivals
is among port 5's free registers (447 ps) and the earliest are port 0's
staging registers (388 ps).

R14: detailed route of R12
--------------------------

R14 routed R12 with the flow's detailed route stage (12 threads, jemalloc),
by hand in the scratch build folder, beside the CI dry run and the end of
S4::

  #stdCellPinNoAp        = 0
      Completing 100% with 32602 violations.   (pass 0, 12:45)
      Completing 100% with 5899 violations.    (pass 1, 11:33)
      Completing 100% with 4474 violations.    (pass 2, 6:09)
      Completing 100% with 150 violations.     (pass 3, 2:25)
      ...
      Completing 100% with 0 violations.
  [INFO DRT-0267] cpu time = 05:50:21, elapsed time = 00:33:26, memory = 3865.68 (MB), peak = 20333.92 (MB)
  router violations: 0

The stage took 2,340 s with pin access (4:41), against 1 h 52 min and a
42.5 GB peak for R10 on C7's tree. Why the router needs half the memory and
under a third of the time was not traced: the design has about 4,000 fewer
instances (1,897 clock buffers against 3,109, 501 hold buffers against
4,144), and the new tree's nets carry no non-default rule, where the tree
builder's root nets had double spacing.

On R14's extraction (the ECO stage's own extraction session), before any
ECO, the ECO's repair session read setup -1.78 ps (TNS -1.90 ps) and hold
-6.07 ps at SS and FF together (R10 before its ECO: -35.89 and -27.31 ps).
The project's clock budget check on R14 with that extraction::

  OWN FAIL clock-budget SS insertion mean 407.5 ps outside 250..350 ps; SS skew 64.0 ps not under 50 ps,
    latest u_port[5].u_queue.tail[7]$_DFFE_PP_/CLK on net clkbuf_free_net_0_514
    (SS mean 407.5 skew 64.0 ports ±+30.0; TT mean 332.4 skew 60.2 ports ±+29.0; FF mean 292.7 skew 60.2 ports ±+28.3 ps)

The layout pictures ``layout_r14_routed.png`` (units by colour, made by
``scripts/picture``) and ``clock_r14_routed.png`` (tree buffers blue, hook tree red, hook
delays orange, SRAM hook buffers purple, gates green, port buffer and root
delays black) are of R14's database.

The latest pins all hang on one leaf of the free tree (port 5's queue, link
and data registers, 38 ps after the mean), and the earliest is an ingress
FIFO entry of port 2. The ECO's repair with 20 ps of hold margin on R14
stopped at its buffer limit (13,581 endpoints within the margin, 6,114
buffers, RSZ-0060); its hold margin is back at 5 ps. Run again so (commit
of this record), the repair found 60 slew misses (103 buffers, with the 10%
margin), 25 setup endpoints within the 20 ps margin (15 cells resized) and 29
hold endpoints (29 buffers): 146 new or resized cells, 263 of their nets and
597 nets of neighbouring cells to route again. That route was not run.

Open
----

- The mean insertion is 407.5 ps at SS on R14's route (411.3 ps on global
  routes), against about 300 ps in the plan (the project's check takes 250 to 350 ps), and the
  skew 64.0 ps against 50 ps. The gated branches still arrive up to 90 ps
  after the free registers, so the free tree waits in five root delays; the
  hook path's long wires (89 ps from the pin buffer to the hook tree's root,
  three hook levels) and the gate's own two levels make the difference.
- Only C13's tree has been routed in detail (R14), and no sign-off run has
  judged it yet. One late leaf of the free tree (+38 ps) sets most of the
  skew; the balance only moves hooks and the root, not the free tree's
  leaves.
- C8 to C11 ran a parameterised copy of the stage script outside the
  repository; only the choices that the stage now makes are in
  ``flow/cts.tcl``.
