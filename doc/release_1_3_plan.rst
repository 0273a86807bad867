Clock tree, hold buffers and spare cells: release 1.3 plan
==========================================================

Release 1.2 (run S11) meets its power and area targets, but its clock tree
misses the plan's skew (81.6 ps at SS against 50 ps) and mean (373.7 ps
against 350 ps), it carries 4,143 hold buffers, and it has no spare cells.
This note is the plan of release 1.3 for the base layers, as it stands after
its design review (design review, section *Release 1.3 plan*). The RTL's
function does not change.

Clock groups and target latencies
---------------------------------

One committed table, ``constraints/clock_targets.csv``, gives each clock
group its target latency at SS and the range of deviation allowed at each of
its pins. The tree stage, the ECO and the project's clock check read it
(``flow/clock_common.tcl``).

- The base is the mean arrival at SS over the clock pins of the group
  ``registers``.
- A pin's deviation is its arrival minus the base minus its group's target.
- Skew is the spread of the deviations over every register and SRAM clock
  pin. It must be under 50 ps at SS.
- Every pin's deviation lies in its group's range at SS.
- Insertion is the mean arrival over every flip-flop clock pin, at most 350
  ps at SS. Sign-off keeps port registers within 30 ps of it.
- Targets are set at SS. TT and FF are measured and reported.

=============== ========================================= ====== ==========
Group           Clock pins                                Target Range
=============== ========================================= ====== ==========
registers       every flip-flop on ``clk`` not below      0      -50 to +50
                another group
write registers behind ``u_port*.u_ingress.u_write_gate``  +30    -15 to +25
                (275 a port)
data SRAMs      ``u_port*.u_data.u_ram``                  0      -30 to +25
link SRAMs      ``u_port*.u_link.u_ram``                  0      -30 to +15
=============== ========================================= ====== ==========

Write register offset
~~~~~~~~~~~~~~~~~~~~~

The data SRAM's model needs 50 ps of hold on ``wd_in`` at every corner, and
with 8 ps of uncertainty the write data from ``wr_data`` fell short at FF by
12.4, 52.6, 33.2, 37.0, 24.6 and 31.9 ps on ports 0 to 5 of S11's final
database (hold slack at FF with the chains' delay taken out). Its 1,679 hold
buffers all lie on these paths. Clocking the write registers later moves
the shortfall onto their own inputs, which come from the ingress entries
through the read multiplexer with 30 to 50 ps of hold slack at FF for most
pins (207 to 256 of 275 pins a port under 40 ps). A delay cell gives 0.60 to
0.65 of its SS delay at FF, so an offset of W at SS gains about 0.6 W of
hold at FF and costs W of setup at SS on paths from the write registers.
Their worst setup slack at SS is 83.9 ps (port 5, ``wr_queue`` to a queue
head's gate enable), and 195 ps or more elsewhere.

W is 30 ps at SS, about 18 ps at FF. It takes the shortfall of port 0 and
most of port 4, shortens every other chain by one buffer or so, and leaves
the write registers' inputs with at least 12 ps at FF before their own
repair, where a larger offset would put buffers on most of them. When the
ECO delays a data SRAM's clock for its address setup, it delays that
port's write gate by the same cell, so the offset is kept (the write
group's range allows +25 ps for this). The offset rests on the SRAM model's
typical view, which both corners read.

Clock tree
----------

The tree of release 1.2 (run C25) stays, with these changes.

- **Estimate.** At the tree stage, clock wires are estimated with the mean
  resistance and capacitance of M5 to M7, where the trunk and upper levels
  route. The leaves, at most 30 um across on M2 and M3, are then estimated
  low by about half their wire resistance, a few ps a leaf. From global
  route on, every wire is estimated on the layers of its guide, and the ECO
  reads the extraction. Balancing on global routes, as the review asked
  (R5), was tried in run C29: the first global route of the tree
  stage took 10 to 30 minutes, the global router took the rule off clock
  nets at congested spots, and the repair after the tree stopped on an
  inconsistent parasitics state, so the tree stage stays on placement
  estimates and global route checks the slew again.
- **Layers and rule.** The global router gives its clock layer range only to
  clock nets that drive tree cells; leaves route in the signal range. In S11
  89% of the 44.9 mm of leaf wire ran on M2 and M3, and the upper levels on
  M4 and M5 at minimum width. The clock range becomes M5 to M7, and every
  non-leaf clock net gets a rule of double width and spacing on M6 and M7,
  assigned again after each change and in the ECO. On M5, where the 1,450
  south pins take most of the tracks, such a net keeps the default width,
  since the router has one rule a net for the whole die. With M6 and M7
  alone as the clock range, a first route of S11's tree took the rule off
  48 nets at congested spots along the data SRAMs' pin columns, against 18
  with M5 to M7.
- **Gate sizing.** One-level gates with more than three leaves are ICGx8DC
  rather than ICGx4 (run C28). In S9 to S11 such a gate with five leaves
  drove 41 fF at 119 ps of slew at SS, and port 5's queue heads behind them
  were the latest registers. A one-level gate with more than four leaves is
  split: a second gate on the same enable takes the half of the leaves on
  its side, and takes its clock from the first gate's net, so the register
  tree keeps four levels.
- **Clock-path slew.** Every mode's SDC and the flow's SDC carry
  ``set_max_transition -clock_path`` on ``clk``, with the value derived
  below. Before the balance, any tree driver over the limit less 4 ps at SS
  is sized up one step (BUFx12 and BUFx12f to BUFx16f, BUFx16f to BUFx24,
  ICGx4 to ICGx8DC). One still over at the largest size is split in two
  when it drives leaves or gates, or gets a BUFx24 halfway to its farthest
  sink when it drives the upper levels, up to ten rounds; the same step runs
  after the balance's delay cells are in, and the stage stops if a driver
  stays over. Global route sizes once more at the limit less 2 ps on its
  own routes, gives a driver still over at its largest size a BUFx24
  halfway to its farthest sink, routes again, up to three rounds, and
  stops if a driver stays over. The project's check
  ``own-clock-slew`` reads the slew at every pin of the tree on the final
  layout at SS, TT and FF in each mode, and ``make signoff`` fails where one
  is over. Sign-off's own bar of 60 ps at TT at the clock pins still holds.
- **Offset.** The balance targets each hook at its group's target, so the
  six write gates' hooks are delayed by about 30 ps over the free
  registers, and each leaf is judged by its pins' deviation.
- **Mirroring** runs in a session of its own on the legalized database.

Clock-path slew limit
~~~~~~~~~~~~~~~~~~~~~

The limit is 60 ps, one value in every mode (6% of the functional period).
On S11's final layout every tree pin's slew at SS was 1.06 to 1.49 times its
slew at TT (median 1.33), never less, so a tree within 60 ps at SS stays
within sign-off's 60 ps at TT at every pin. S11's tree had 301 of its 27,393
pins over 60 ps at SS, 299 of them on the output nets of 47 clock gates
(ICGx4 driving up to eight leaf buffers over up to 135 um: 119.5 ps at the
gate, 145.1 ps at the farthest buffer) and two on one BUFx16f's net. Its register clock pins reached 49.0 ps and its
SRAM clock pins 28.9 ps (record *Clock-path slew*).

Skew and mean budget
~~~~~~~~~~~~~~~~~~~~

The balance leaves hooks within 12 ps and leaves within 15 ps of their
targets on its estimate, in steps of one delay cell (about 20 ps at SS). On
global routes the step from the estimate to the extraction shrinks to the
difference between guides and routed wires. S10's route and ECO widened the
estimated skew at global route (66.9 ps) to 93.8 ps, most of it at the
heavy one-level gates that C28 resizes. The mean of S11 (373.7 ps) comes
from the depth of the free tree and the balance of its subtrees to the
latest one (302.6 to 372.2 ps at the tree stage, S11 log). Faster one-level
gates and upper levels on M6 and M7 take delay off the latest subtrees, and
with it the mean. Whether this reaches 350 ps is judged at global route and
on the detailed route of each attempt. Three tree designs are tried on the
repeating flow before a miss of the mean or the skew is listed with the
best figure and what limits it.

Hold buffers
------------

``scripts/clock/hold_classes.tcl`` counts hold buffers by the endpoint class
they reach, in this order: data SRAM write data, scan inputs (shift paths),
other register inputs, link SRAM pins, other data SRAM pins. S11 had:

============================ ======= ======== ======= ============
Class                        CTS     GRT      Final   Aim of 1.3
============================ ======= ======== ======= ============
data SRAM write data         1,118   1,489    1,679   800
scan inputs                  256     522      529     450
other register inputs        1,380   1,738    1,739   1,900
link SRAM pins               103     119      121     121
other data SRAM pins         11      65       75      75
total                        2,868   3,933    4,143   3,350
============================ ======= ======== ======= ============

Half of 4,143 is not within reach of these means. The register inputs gain
the write registers' own repair, and the link SRAM and address classes sit
mostly on the self-test's paths, which no clock offset helps. The aim
follows from W: about half of the write data's buffers go, about 200 come
back on the write registers' inputs, and scan chains ordered by clock group
keep the shift paths into the write group to one entry a chain segment.
Scan chains are restitched along the tree's leaves as before, with the
write registers kept together. Hold at FF stays at +5 ps or more, and no
margin changes.

Spare cells
-----------

Spare cells enter the flow at one stage of their own, ``flow/spares.tcl``,
after detailed placement. Its database, ``3_4_spares.odb``, is the placed
database of the flow checks and CI's early check. A group holds:

========== ===== =========
Cell       Count Area (um2)
========== ===== =========
SDFHx1     2     0.729
NAND2x1    1     0.087
NOR2x1     1     0.087
NAND3x1    1     0.160
NOR3x1     1     0.160
AOI21x1    1     0.117
OAI21x1    1     0.117
XOR2x1     1     0.175
INVx2      2     0.117
BUFx2      1     0.073
TIELOx1    1     0.044
========== ===== =========

All are LVT, 1.866 um2 a group, and 93 groups make 1% of the cell area. The
core is cut into bins of 30 by 30 um, and the groups are shared among the
bins by their standard-cell area, largest remainders first with ties broken
by bin index. Each group is placed at its bin's centre of cell area and
legalized with every other cell fixed. Every input of a group's cells, clock
and scan pins included, is tied to the group's TIELOx1, and outputs stay
open. The cells, their tie and its net are dont_touch in the database.

- The spare flip-flops are not on ``clk`` and not on any chain. The flow's
  floorplan check and the scan check leave out instances named ``spare_*``
  and require their clock and scan pins to be tied, with a broken case
  each. The tree stage's sweep of load-free buffers skips them.
- Whether ``check_setup`` and sign-off's ``constrained`` check accept the
  tied flip-flops is tried on a trial database from S11's placement. Any
  exception they need is found by query, with its reason.
- Sign-off's ``structure``, ``equiv`` and ``rtl`` checks run on a trial
  database with spares before the release run.
- ``scripts/spares/spare_list.tcl`` writes the committed list (instance,
  master, location) from the final database, and the power table shows the
  spares as a group of their own. Sign-off's cell area includes them; the
  area and power targets are judged without them.

A later metal-only ECO finds the nearest spare of the needed function in
that list, cuts its inputs from the tie in metal, and wires its pins to the
nets it must join.

Repeatability
-------------

Every stage must give the same database from the same inputs at its pinned
thread count. The new stages break ties by name or index. Each tree attempt
is judged on runs of this flow, and the release commit's flow is run twice
from empty build folders and compared stage by stage.

Changes after the first whole run
---------------------------------

Two items of this plan were changed after run W1 and the global route
sessions on its tree (records of run W1 and of the clock trees of release
1.3, C31 to C35), and the rule was dropped after run W2's DRC (record of
run W2). Both depart from the plan as reviewed.

- **No write register offset.** The table's write group keeps its range and
  its tie to the ECO's SRAM delay, with a target of 0. At +30 ps (W1) the
  write data took 508 fewer hold buffers at the tree stage and global route
  and the write registers' own inputs 1,043 more, as review row R1 feared;
  C35 at 0 ps left 1,128 hold endpoints under the global route's margin
  against 1,765.
- **No wide-wire rule.** With double spacing the upper levels' routes ran
  1.5 to 2.2 times the estimate's length, mostly on M5, and the worst
  upper-level net came out 28.0 ps over its estimate at SS; with double
  width alone +7.2 ps on C31's tree and +5.8 ps on C35's, so W2 ran with
  double width and the default spacing. Its DRC then found the double-width
  wires breaking the kit's rules M6.W.3 and M7.W.3, which forbid a width of
  an even multiple of the minimum (84 and 22 markers, with 54 of M6.S.1
  beside them, in the 148 of 736 windows that sign-off checked). The clock
  nets now keep the default width and spacing on M5 to M7, as in release
  1.2, whose DRC passed; on C31's tree that gave a worst upper-level net
  13.1 ps over its estimate at global route. A rule of three times the
  minimum width has not been tried. The release's layer target asks for
  double width and spacing, so this is listed as a miss against it.

