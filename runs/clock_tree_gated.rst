Clock tree for the gated control registers
==========================================

The control registers of release 1.2 load through 158 more clock gates
(note *Clock gating of the control registers*), so the tree has 228 gates
and 3,730 registers on the free clock instead of 70 and 9,972. Every run
below is the clock tree stage alone (`flow/cts.tcl`, 6 to 8 threads) on one
placement of the gated RTL at commit aa52868 (synthesis 107,229 cells, 228
gates, placed in `make cts` of that commit). Figures are the stage's own
estimate at SS on placement parasitics, which read S8's tree 30 ps early
against its routed sign-off figure (383.3 ps here, 393.1 ps routed).

Runs
----

.. csv-table::
   :header: "Run", "Tree", "Registers' mean (ps)", "Latest gate (ps)", "Hold buffers at the stage", "Setup before global route (ps)"

   "S8", "C19's tree, release 1.1 RTL (for reference)", "383.3", "+28.0", "3,392", "+2.7"
   "C20", "C19's tree on the gated RTL", "364.6", "+95 to +148", "stopped", "stopped"
   "C21", "C20 with the cell sizes below", "321.1", "+102 to +199", "stopped", "stopped"
   "C22", "C21, hook tree by twelve with eight at the top", "321.1", "+88 to +136", "stopped", "stopped"
   "C23", "every gate in the register tree at its depth", "403.8", "+45.4", "not run", "not run"
   "C24", "one-level gates in the register tree, deeper gates on the hook tree, fours above the third level", "391.1", "+34.9", "3,101", "-2.3"
   "C25", "C24 with eights at every level (in the flow)", "391.1", "+26.4", "2,440", "-1.6"

C20 to C22 were stopped in their balance loop. With the 158 new gates on its
first level, the hook tree had a level more and heavier buffers, the ingress
FIFO gates of port 3 came 95 ps after the registers, and each round moved
about a hundred late hooks up the tree onto buffers that then slowed further.
C23 hung every gate in the register tree at the level that matched its own
depth; the tree grew to six levels and its registers to 404 ps. A variant
of C23 with eights at every level, whose late gates moved up the register
tree, was stopped after four rounds at 437 ps. C24 keeps the
deep FIFO gates on the hook tree as in S8 and hangs only the one-level gates
one level above the register tree's leaves, where a gate and its leaf take
the place of two tree levels. C25 groups the register tree by eight at every
level, so it stays at four levels with the gates among its points.

In C25 the subtrees spread from 293 to 386 ps before their balance (113 BUFx2
delays), port 2's write gate on the hook tree was 27 ps late and the register
tree took one delay of 17 ps at its root for it. The gates of the control
registers that remain late (+25 ps: the deficit gate of port 5, the
threshold gate of port 0) drive five to seven leaves and pass a gate where
the register tree has a buffer.

Cell sizes
----------

An OpenSTA comparison of single SLVT buffers into 3 to 40 fF at TT and SS
chose the sizes of C21 onward:

=========== ============ ============== ======================= ===================
Cell        Delay 25 fF  Internal power Use in C19              Use from C21
            SS (ps)      25 fF TT (uW)
=========== ============ ============== ======================= ===================
BUFx24      34.9         14.6           upper levels, hooks     pin, roots, hooks,
                                                                trunk, long wires
BUFx16f     29.5         8.6            leaves                  upper levels
BUFx12f     28.0         6.3            none                    leaves
BUFx12      27.6 (3 fF)  7.4 (3 fF)     delays                  SRAM clock pins
BUFx2       26.6 (3 fF)  1.2 (3 fF)     none                    delays
=========== ============ ============== ======================= ===================

In S8 the 542 free-clock leaves (BUFx16f) took 8.8 mW and the 94 BUFx24 of
the next level 2.4 mW of the tree's 18.2 mW (power table of S8).

Hold buffers
------------

`scripts/clock/hold_endpoints.tcl` follows each hold buffer chain to the
pins it reaches. On S8's clock tree database and on C25's:

========================== ======= =======
Endpoint                   S8      C25
========================== ======= =======
register D                 1,482   1,579
data SRAM write data       1,497   1,228
register scan input        321     372
link SRAM address          53      54
other SRAM pins            22      82
========================== ======= =======

About half of the chains end at the data SRAMs' write data. The macro's model
asks for 50 ps of hold on ``wd_in``, and the write register that drives it is
clocked at the registers' mean like the SRAM, so each of its 256 bits a port
needs a delay. C13's repair needed 501 buffers at this stage; how its SRAM
clocks stood against its write registers was not traced. Moving the SRAM
clocks earlier would spread the arrivals at the clock pins that the
project's clock check measures, so the cause stays, listed with these
figures.

Late queue heads
----------------

In S9's sign-off, the latest registers at SS were those of port 5's queue
heads, 62 ps after the mean. The capture clock path of
``u_port[5].u_queue.g_head[0].stored_length[4]`` on S9's final database and
sign-off's SS extraction (OpenSTA, ``report_checks -format
full_clock_expanded``) runs: pin buffer, three trunk buffers, the port
buffer, a long-wire repeater, ``clkbuf_free_3_3``, a subtree delay,
``clkbuf_free_2_26`` (23.2 ps), then the head's gate ``ICGx4`` at 62.4 ps
and its leaf ``BUFx12f`` at 47.3 ps, to 1,409.0 ps (409.0 ps of insertion).
The gate is one of the one-level gates that hang in the register tree, and
it drives five leaf buffers and their wires, 41.4 fF, with an output slew
of 119.2 ps; a second-level buffer of the register tree in its place
drives eight leaves, 43.6 fF, at 42.5 ps of slew. The gate and its leaf
take 109.6 ps where the register tree's two levels take about 60. The
balance cannot move such a gate: it moves late hooks up the hook tree and
delays early ones, and the one-level gates are not on the hook tree. At the
clock tree stage of S9 the five latest were port 5's heads, 27.7 to 37.6 ps
late after the balance.

Two changes were tried on S9's placement (``3_3_place.odb``) with the clock
tree stage alone, 4 threads, and neither is in the flow:

===== ============================================ =========== ========== ========== ======== =========
Run   Change                                       Free regs   Latest     All regs   Hold     Setup
                                                   at balance  gate       mean (est) buffers  after
===== ============================================ =========== ========== ========== ======== =========
C25   the flow (S9's clock tree stage)             364.2 ps    +37.6 ps   367.8 ps   2,868    -0.88 ps
C26   late one-level gates move one level up       376.3 ps    +57.9 ps   377.1 ps   3,301    +0.76 ps
C27   a BUFx16f behind each one-level gate with    384.5 ps    +13.0 ps   382.5 ps   3,435    -2.74 ps
      more than two leaves, hung one level higher
C28   ICGx8DC in place of ICGx4 for each one-      367.4 ps    +18.3 ps   366.8 ps   3,109    -1.46 ps
      level gate with more than three leaves
      (S10's placement)
===== ============================================ =========== ========== ========== ======== =========

C26 moved 63 gates in four rounds onto the upper buffers of the register
tree, which then slowed every free register by 12 ps; the latest gates were
again port 5's heads, now 57.0 to 57.9 ps after the free registers (which of
them had moved was not traced). C27 put a driver behind 66 of the 170 one-
level gates; the gates then met the free registers (worst 13.0 ps late
against 37.6), but the extra points at the third level gave the register
tree a fifth level, 20 ps more on the free registers and 567 more hold
buffers; after the stage's repair setup stood at -2.74 ps and hold at -1.27
ps (C25: -0.88 and +3.65 ps). A driver that keeps the tree at four levels
(drivers only for the heaviest gates, or fewer leaves a gate) was not tried.
The sign-off figures of either were not measured: neither was routed.

C28 keeps the register tree at four levels and makes the heavy one-level
gates stronger instead: each of 58 of the 170 one-level gates that drive
more than three leaves is swapped to ``ICGx8DC_ASAP7_75t_SL`` (the same
pins, 5.9 fF of clock input against 2.2 fF, 0.70 um2 against 0.31 um2) before
the register tree is built. It ran on S10's placement, which is S11's byte
for byte, and is compared with S10's clock tree stage (C25's tree, the same
figures as S9's on C25's row). The balance then left the latest gate 18.3 ps
after the free registers against 37.6 ps, at 3 ps more on the free
registers; the stage's repair needed 241 more hold buffers (3,109), ended
at -1.46 ps of setup and +2.46 ps of hold (S10: -0.88 and +3.65 ps), and the
stage's design area grew by 43 um2. The clock arrival at every register and
SRAM pin, measured as the project's clock check does but on placement
parasitics (an experiment copy of its script, one SS session each), gave:

======================== ============ ============ ==================================
Database                 Mean (ps)    Skew (ps)    Latest
======================== ============ ============ ==================================
S10's clock tree stage   367.3        59.9         port 5's head 5 (gate 220), 408.6
C28's clock tree stage   366.1        43.1         port 5's head 6 (gate 221), 393.0
S10's global route       381.0        66.9         port 5's head 5 (gate 220), 424.5
C28's global route       387.4        45.1         port 5's staging entry 1 (gate 227),
                                                   408.2
======================== ============ ============ ==================================

The global route rows read the stage's databases on global-route
parasitics. C28's global route stage (the flow's ``route_global.tcl``, 4
threads) had no overflow and added 1,047 hold buffers (S10: 1,250), and
ended at -20.93 ps of setup and -6.95 ps of hold on its estimate (S10:
-23.88 and -1.25 ps).

On S10's routed final database the same pins spread by -17.9 to +20.8 ps
from their placement estimates (mean +0.2 ps), and the skew read 93.8 ps:
the latest registers, port 5's heads, came 20 ps later and the earliest, a
data SRAM and port 4's ingress FIFO registers behind gate 174, 12 to 18 ps
earlier. C28 takes 15 to 20 ps off the skew at these stages; if the detailed route and the ECO
widened it by as much as in S10 (66.9 ps to 93.8 ps on the final database), C28 would still miss 50
ps. It was not routed in detail. It is
not in the flow of release 1.2, whose third attempt had started on the
flow without it.

Not run
-------

None of C20 to C25 was routed on its own; C25's tree is the one of the whole
run S9. Power was not estimated at this stage: sign-off's power needs a
routed database.
