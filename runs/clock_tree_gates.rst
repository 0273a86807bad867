Clock tree through the gates, scan enable tree
==============================================

Runs P4, C4 to C6, R6 and R7 rebuild the clock tree so that the 70 clock
gates hang from one tree with the free registers, and give ``scan_en`` a
buffer tree of its own. They start from P3's stitched database in a separate
build folder. Figures are at SS on placement estimates unless they say
otherwise. The arrival of a pin is the late arrival that the timer reports;
the balance inside the stage uses the midpoint of early and late, as the port
budgets do.

Cause
-----

In S2 the tree builder had put the 70 gates on a tree of their own (its
"macro" tree, 4 to 6 levels) and the 9,972 free registers on another, and
balanced the two by delay buffers at the root of the free tree. Measured on
S2's final database with its SPEF, the free registers arrived at 245 to 459 ps
(mean 412 ps) and the gated ones at 401 to 561 ps, with the gates' clock pins
at 245 to 390 ps::

  u_port[3].u_ingress.g_entry[1]  regs 146  mean 520.8  gate clock 390.4 (6 levels)
  u_port[4].u_ingress.g_entry[6]  regs 146  mean 497.5  gate clock 354.6 (5 levels)
  u_port[2].u_ingress.u_write_gate regs 275 mean 400.8  gate clock 245.2 (4 levels)

Scan enable reached its 22,486 pins (22,416 flip-flops and 70 gates) through
717 buffers that repair had placed wherever it met a slew miss.

Fix
---

- ``flow/scan_enable.tcl``, called from ``flow/place_detail.tcl``: the repair
  buffers on ``scan_en`` are taken out and the pins are split along the longer
  side of their box until a group has at most 24 pins within 24 um (a BUFx4
  each), then 12 leaves within 80 um, then 12 buffers (BUFx12). P4 built
  1,071, 129, 16 and 2 buffers below the port buffer.
- ``flow/cts.tcl``: the gates move to the centre of their registers and leave
  the root net with the SRAM clock pins. One call of the tree builder then
  builds the free register tree and a tree under each gate. A BUFx24 beside
  the clock pin drives the root, since the port's BUFx4 took 86 ps into the
  long root wires. The gates' clock pins and the SRAMs' hook buffers get a
  small tree from the root, built the same way as the scan enable tree (6
  hooks within 60 um). Each hook is then delayed by BUFx12s, or the free tree
  at its root if a hook is late with no delay of its own, until the mean
  arrival of every hook's registers is within 12 ps of the free registers'
  mean. Clock buffers closer than 3 um by 1 um are spread and legalized
  before the balance.

Results
-------

C4 first hung each gate on a net of the free tree itself, moved up or down
the tree by the arrival. It did not converge: the hooks loaded the upper nets
of the free tree, whose mean moved from 353.7 to 529.1, 519.4 and 414.5 ps in
four rounds, with the worst hook 190 to 200 ps off. C5 and C6 use the hook tree.
C5 added one delay buffer a round; its log was overwritten by a second run
started over it, so only C6 is counted.

C6's balance::

  balance round 0: free registers at 398.8 ps, worst hook 68.3 ps off, latest undelayed 68.3 ps
    u_port\[2\].u_ingress.u_write_gate.u_icg +68.3 ps
  balance round 3: free registers at 465.5 ps, worst hook 133.3 ps off, latest undelayed 1.5 ps
  balance round 4: free registers at 465.5 ps, worst hook 12.0 ps off, latest undelayed 1.5 ps
  balance: 3 delay buffers at the register tree's root, 213 in front of hooks

======================================== ============== ==============
At SS, placement estimates               S2's tree (C3) C6
======================================== ============== ==============
Free registers, mean (late)              412 ps         493 ps
Gated registers, range                   401 to 561 ps  464 to 568 ps
All registers, 1st to 99th percentile    not measured   477 to 514 ps
All registers, range                     245 to 561 ps  464 to 568 ps
Hold endpoints after the tree            3,093          2,618
Hold WNS after the tree, before repair   -90.5 ps       -71.6 ps
Hold buffers                             4,701          3,171
Setup WNS after repair                   -2.16 ps       +2.30 ps
Hold WNS after repair                    -16.02 ps      -11.11 ps
Cell area (without the SRAMs)            18,085 um2     17,821 um2
======================================== ============== ==============

The S2 figures in the first two rows were measured on the routed database of
S2 with its SPEF; the C3 columns of the other rows are C3's stage log. Two
gates keep a wide spread inside their own tree, because their registers lie
in two groups far apart: port 2's write gate (473 to 568 ps, its write data
registers at (127, 126) um and at (61 to 68, 188 to 199) um) and port 5's
staging entry 1 (464 to 550 ps). The mean insertion of 493 ps is above the
plan's 300 ps: the free tree has nine BUFx12 levels, and the hooks that
arrive latest (the ingress write gates, whose own trees reach 297 registers)
hold the whole tree to them.

The layout picture ``clock_tree_c6.png`` shows the tree on C6's database:
free tree buffers blue, the gates' own trees cyan, gates green, hook tree red,
hook delays orange, root buffers black. The gated registers (ingress FIFO
entries, write data and staging) sit in the channels between the SRAMs, and
so do most of their trees.

Global route
------------

R6 routed C6 globally with hold repair added to ``flow/route_global.tcl``.
Setup went from -115.73 to +0.14 ps in 221 steps, but hold repair found 1,083
endpoints (WNS -113.89 ps, TNS -15,963 ps) and printed no step in 12 minutes,
as in R1, and was stopped. R7 repeats the stage without hold repair:
setup -26.81 ps (TNS -592.74 ps) and hold -126.03 ps after the incremental
route, cell area 36,722 um2 (54%), no overflow.

A separate global route of C6's database in a session of its own compared
each clock net's load arrival at SS on placement estimates and on the global
routes. The mean rose by 35.6 ps, but some branches rose by up to 168 ps::

  168.5 clknet_leaf_5_u_port\[3\].u_staging.g_entry\[0\].u_gate.gated_clk 501.9 -> 670.4
  143.3 clknet_2_2_0_u_port\[3\].u_staging.g_entry\[0\].u_gate.gated_clk 460.9 -> 604.2 (wire +71.3)

``clknet_2_2_0`` of port 3's staging entry 0 joins 13 pins in a box of 29 by
35 um in the channel beside port 3's SRAMs, yet its guides hold about 250 um
on M4 to M6. The leaf nets of port 4's ingress are again routed on M2 and M3
alone, with about 114 um of guides for a 24 by 11 um net. The global router
keeps the clock layer range (M4 to M7) only for clock nets that drive other
clock cells, and it detours clock nets where the channels are crowded.

Open
----

- Clock skew on routed wires is set by the global router's detours of the
  gated branches in the SRAM channels, not by the tree any more. The next
  step is to move the gated registers out of the channels or hold channel
  capacity for the tree, and to judge it at global route.
- Insertion is 493 ps against about 300 ps in the plan.
- Hold repair on global-route parasitics does not progress; hold is left to
  the tree stage and the timing ECO.
- The routed tree has not been measured: no detailed route was run on C6.
