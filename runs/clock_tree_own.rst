Clock tree: insertion delay and a tree of the project's own
===========================================================

Runs C8 to C19 and R11 to R16 rebuild the clock tree so that the insertion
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

C15 to C18: subtrees, gates one level up, trunk and spine
---------------------------------------------------------

R12 and R14 gave three causes for the mean and the skew, each read from the
stage's log and from scratch scripts that measured the arrival at every clock
pin (the stage's placement estimate, and the global router's parasitics at
SS and at FF):

- The free tree's subtrees two levels below its root differed by up to 46 ps
  before any delay (R12: 395 to 441 ps): the root drove two buffers, and one
  of them drove eight third-level buffers up to 135 um away. The late ones
  set the skew (the leaf behind R14's latest pins is one of them). The stage's
  placement estimate of each free leaf agreed with R14's extraction to 2.6 ps
  (standard deviation, 542 leaves), so the subtrees can be balanced in the
  stage.
- 62 of the 70 gates drive two levels of their own. Below the pin such a gate
  passed the hook root, three hook levels, the gate and its two levels, one
  stage more than a free register, and its registers were 80 to 90 ps late at
  the first balance round; the free tree then waited in five root delays.
- The wires from the pin buffer to the hook root (178 um) and from the hook
  root to its next level (up to 110 um) were not buffered.

Each run below started from the same placed database (C13's) and ran the tree
and global route stages with 4 threads, beside other runs:

- C15: the gates with two levels join the hook tree one level up; SLVT ICGx4;
  the free tree's fourth level groups by four; the subtrees two levels below
  the free root are delayed to the latest of them (BUFx12s, one for each
  20 ps).
- C16: as C15, and a hook that is still late moves one level up the hook tree
  before the free tree is delayed at its root.
- C17: as C16, and a trunk of three BUFx24s, at most 60 um apart, from the pin
  buffer to the point halfway between the two roots, which it feeds; any
  other tree wire longer than 70 um gets a BUFx24 halfway (13 of them).
- C18: as C17, but with no root: a spine of six BUFx24s, 50 um apart, runs
  east from the pin buffer along the pin's row, and the 16 top buffers of the
  free tree and the 16 of the hook tree hang on the spine buffer nearest each
  in x.

================================ ============ ============ ============ ============ ============
Run                              R12 (C13)    C15          C16          C17          C18
================================ ============ ============ ============ ============ ============
Subtrees before delays (stage)   395-441 ps   283-335 ps   283-335 ps   284-363 ps   126-367 ps
Subtree delay buffers            none         35           35           44           101
Latest hook, first round         +89.6 ps     +24.4 ps     +24.4 ps     +60.6 ps     +41.9 ps
Hooks moved up                   --           --           9            29           24
Root delays                      5            1            0            1            stopped
Free registers after balance     408.4 ps     360.8 ps     342.2 ps     383.3 ps     391 ps
Hold buffers at the tree stage   501          3,307        3,266        3,394        --
Global route: mean at SS         411.3 ps     386.9 ps     368.0 ps     397.3 ps     --
Spread at SS                     59.6 ps      66.4 ps      80.2 ps      55.5 ps      --
Mean and spread at FF            295.2, 59.6  286.4, 52.7  274.3, 66.7  279.8, 53.8  --
Setup after the stage            +9.47 ps     -3.18 ps     +15.46 ps    +5.76 ps     --
Hold after the stage             -2.55 ps     -22.76 ps    -36.08 ps    -1.78 ps     --
Hold buffers at global route     658          1,184        895          690          --
Cell area (cells and taps)       17,752 um2   17,705 um2   17,660 um2   17,675 um2   --
================================ ============ ============ ============ ============ ============

C15 and C16 took 40 to 66 ps off the stage's mean, but on global routes the
gated branches came 20 to 35 ps later than the stage had estimated (C16:
gated registers at 377.3 ps against free ones at 356.4 ps), and hold at FF
missed by 22.8 and 36.1 ps after the global route's repair. The worst hold
path of C16 at FF on global routes::

     14.3   16.7 ^ clkbuf_pin/Y                   launch: free register
     57.8   74.5 ^ clkbuf_repeater/Y
     ...
     12.4  234.3 ^ clkbuf_free_0_411/Y
     16.0   19.2 ^ clkbuf_pin/Y                   capture: gated register
     89.7  108.9 ^ clkbuf_hooks/Y                 (178 um from the pin buffer)
    101.8  210.7 ^ clkbuf_hook_2_2/Y              (about 110 um from the hook root)
     ...
     14.5  321.8 ^ clkbuf_gate25_0_8/Y
    -35.9         slack (VIOLATED)

About 70 ps of each of the two long stages is wire, which is as slow at FF as
at SS, where a cell is about 1.6 times faster at FF; branches balanced at SS
therefore part at FF. In C16 the stage's hold repair ended at +10.0 ps by
its own reading, and hold read -36.1 ps after the incremental route that
follows it; that route had put 70 um of the hook root's net on M2, where its
guides after the first global route had none (read in a scratch session that
repeated the stage's first global route). C17's trunk and repeaters
keep every stage's delay mostly in its cell: hold after the global route
-1.78 ps, and the spread 55.5 ps at SS and 53.8 ps at FF (R12: 59.6 ps at
both). Each repeater adds a cell of about 25 ps at SS, though, and the
subtrees behind two of them set the latest arrival, so its mean rose to
397.3 ps.

C18 tried to reach every tap along its Manhattan distance from the pin. Its
latest subtree came at 366.7 ps in the stage: each spine buffer drove the
next one and up to six taps over long wires, and the balance did not settle
(the free tree waited in one delay per subtree for the hooks, and then the
hooks oscillated round the tolerance). It was stopped in the balance.

At SS a BUFx24 stage with 50 um of wire takes about 30 ps (C17's trunk: the
pin to the trunk's end, 154 um, in 114 ps with the pin buffer). The farthest
free registers are about 405 um from the pin, so a tree whose latest path
runs straight there in such stages and then through its two leaf levels
would reach them at about 300 ps, and a balanced tree's mean sits near its
latest path. The trees above reach their latest registers in 12 to 13 cells
where about 10 would do, and the delays that balance them add the rest.

R15: detailed route of C17
--------------------------

R15 routed C17's global route with the flow's detailed route stage, but with
6 threads, beside the sign-off run S6: 3,156 s, a peak of 19.9 GB and 0
router violations. The ECO stage's extraction and repair session read setup
-13.02 ps (TNS -15.37 ps) and hold -5.70 ps before any repair (R14: -1.78
and -6.07 ps); its repair found 57 nets over the slew limit with its margin
(98 buffers), resized 53 cells for setup and added 33 hold buffers, 1,146
nets to route again (E7 on R14: 146 cells, 872 nets). That route was not
run. The project's clock check on R15's extraction::

  OWN FAIL clock-budget SS insertion mean 385.7 ps outside 250..350 ps; SS skew 63.1 ps not under 50 ps,
    latest u_port[5].u_queue.dep_queue[0]$_DFFE_PP_/CLK on net clkbuf_free_net_0_443
    (SS mean 385.7 skew 63.1 ports ±+29.7; TT mean 309.8 skew 60.6 ports ±+28.7; FF mean 270.4 skew 59.9 ports ±+28.1 ps)

Against R14 the mean fell by 21.8 ps at SS and the skew by 0.9 ps. The
latest pins are again on the free subtrees of ports 4 and 5 at the east end
(405 to 416 ps, about 680 pins), and the earliest on a few leaves below the
gates of port 2's ingress FIFO (352 to 370 ps, about 3,300 pins), leaves with
one to nineteen registers that the stage's estimate put within 15 ps of the
mean: the gated branches moved by up to 20 ps from the stage's estimate to
the extraction, the free ones by a few ps.

C19 delays every leaf whose registers the stage estimates more than 15 ps
before the mean of all registers; on C17's tree the estimate found 7 such
leaves (7 BUFx12s). On its global route (4 threads, beside S6):

================================ ============ ============
Global route of                  C17          C19
================================ ============ ============
Mean at SS                       397.3 ps     405.2 ps
Earliest to latest at SS         366.7-422.2  386.5-429.4
Spread at SS                     55.5 ps      42.9 ps
Mean and spread at FF            279.8, 53.8  286.9, 42.8
Setup after the stage            +5.76 ps     -0.94 ps
Hold after the stage             -1.78 ps     -2.42 ps
Hold buffers, tree stage         3,394        3,392
Hold buffers, global route       690          1,013
Tree and global route stages     850, 918 s   808, 873 s
================================ ============ ============

The seven leaves were the whole early tail: the spread fell by 12.6 ps at SS
and 11.0 ps at FF. The mean rose by 7.9 ps, more than seven leaves can move
it; the two global routes differ in their repair (1,013 hold buffers against
690), and the run-to-run difference of the global-route figures was not
measured otherwise. R15 read 11.6 ps less for the mean and 7.6 ps more for
the skew than C17's global route.

The flow takes C19's tree (commit 2392fbc). Against C13's, on global routes
at SS, the mean is 6 ps lower and the spread 17 ps smaller, and at FF the
spread 17 ps smaller; the trunk is common to every register, and no clock
wire is longer than 70 um from its driver. Its tree stage adds about 2,900
hold buffers that C13's did not need, at about the same cell area (tree
stage: 17,615 um2 for C19, 17,691 um2 for C13).

R16: detailed route of C19
--------------------------

R16 routed C19's global route like R15 (6 threads, at the lowest priority
beside E8 and the hand-off run): 3,288 s, a 19.9 GB peak, 0 router
violations. The ECO stage's extraction and repair session, now with the
extraction read over placement estimates (commit 5e78348), read setup
-18.59 ps (TNS -121.48 ps) and hold -1.85 ps before repair, and its repair
added 75 slew buffers on 43 nets, 18 setup buffers and 25 hold buffers and
resized 64 cells; that route was not run. The project's clock check on
R16's extraction::

  OWN FAIL clock-budget SS insertion mean 393.1 ps outside 250..350 ps; SS skew 54.4 ps not under 50 ps,
    latest u_port[1].u_ingress.entry[742]$_DFF_P_/CLK on net clkbuf_gate17_net_0_5
    (SS mean 393.1 skew 54.4 ports ±+22.9; TT mean 317.0 skew 46.9 ports ±+22.0; FF mean 277.3 skew 46.3 ports ±+21.8 ps)

================================ ============== ============== ==============
Detailed route, own clock check  R14 (C13)      R15 (C17)      R16 (C19)
================================ ============== ============== ==============
Mean at SS                       407.5 ps       385.7 ps       393.1 ps
Skew at SS                       64.0 ps        63.1 ps        54.4 ps
Port registers from the mean     30.0 ps        29.7 ps        22.9 ps
Skew at TT and FF                60.2, 60.2     60.6, 59.9     46.9, 46.3
Setup, hold before the ECO       -1.78, -6.07   -13.02, -5.70  -18.59, -1.85
================================ ============== ============== ==============

The skew at SS fell by 9.6 ps against C13's tree and is 4.4 ps over the
plan's 50 ps; at TT and FF it is under 50 ps. The earliest pin is now an
SRAM's (port 3's data SRAM, 367.2 ps) and the latest a leaf of one register
below a gate of port 1's ingress FIFO (421.6 ps): the leaf delays of C19 act
only on early leaves, and the extraction moved a few gated leaves by up to
20 ps from the stage's estimate. The mean is 43 ps over the plan's range.

``clock_r16_routed.png`` (made by ``scripts/picture``) shows R16's clock
cells: hook tree red, hook delays orange, SRAM hook buffers purple, gates
green, the root buffer black, and every other tree buffer blue (the trunk,
long-wire repeaters and subtree and leaf delays among them).


Open
----

- Release 1.2 (S9 to S11) is built on C25's tree for the gated design; its
  state and the late queue heads are in the record of the gated clock
  trees. S11 reads 373.7 ps and 81.6 ps at SS. The items below are those of
  release 1.1.
- S7 and S8 are built on C19's tree, the tree of the project's own with
  leaf delays that the flow now uses. The project's clock check on S8 reads
  a mean insertion of 393.1 ps and a skew of 54.5 ps at SS (46.9 ps at TT,
  46.3 ps at FF), with the port registers within 23.2 ps of the mean. The
  plan asks for about 300 ps (the check takes 250 to 350 ps) and under
  50 ps. S6 on C13's tree read 407.5 ps and 64.3 ps.
- Sign-off's clock items pass on S8 (clock slew 35.8 ps at TT, port skew
  25.1 ps at SS). Of the clock checks, only the project's own fails.
- The cause is the depth of the latest path. It takes 12 to 13 cells where
  about 10 would reach the farthest registers, 405 um from the clock pin,
  and the balance delays the rest of the tree to it.
- C19's tree needs about 2,900 more hold buffers at the clock tree stage
  than C13's (S8: 3,392 there and 1,013 at global route; C13: 501).
- C8 to C11 ran a parameterised copy of the stage script outside the
  repository; only the choices that the stage now makes are in
  ``flow/cts.tcl``.
