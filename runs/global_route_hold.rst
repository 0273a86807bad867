Global route: hold on routed clock wires
========================================

Run R1 routed C2's database globally with ``flow/route_global.tcl`` and was
stopped during hold repair. Run R2 repeats the stage without hold repair.

Routing itself was clean. A separate global route of the same database, with
``-verbose``, gave the congestion table (R1's own stage prints none, and no
congestion report was written)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1304613        433819           33.25%             0 /  0 /  0
  M3             1793061        687681           38.35%             0 /  0 /  0
  M4             1376149        282341           20.52%             0 /  0 /  0
  M5             1524820        350812           23.01%             0 /  0 /  0
  M6             1151636        195693           16.99%             0 /  0 /  0
  M7             1167335         71924            6.16%             0 /  0 /  0
  Total          8317614       2022270           24.31%             0 /  0 /  0

The 36.68 um channels and the pin band routed without overflow after eight
extra iterations, so the macro band was left as it is.

Cause
-----

On global route parasitics, timing moved far from the placement estimate that
the clock tree stage repaired against::

  worst slack max -134.55
  worst slack min -132.94
  [INFO RSZ-0046] Found 8796 endpoints with hold violations.

The worst hold paths end at registers behind a clock gate, whose branch of the
tree carries long wires. Between registers of the staging unit of port 1 and
of the scheduler of port 2, the capture clock arrived at 645 ps against a
launch at 427 ps (SS). The wire delay on the gate's feed through
``clkbuf_0_clk``, ``clkbuf_1_0_0_clk`` and ``clkbuf_leaf_16_clk`` was about
twice what the placement estimate gave::

       36.16   52.28   89.34  176.98 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
       28.42   43.41   93.75  270.73 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
       23.60   39.23  108.13  432.30 ^ clkbuf_leaf_16_clk/Y (BUFx12_ASAP7_75t_L)
                                -147.15   slack (VIOLATED)

The same path at SS on the placement estimate, from C2's database:

====================================== ============ ============
Stage delay at SS                      placement    global route
====================================== ============ ============
``clkbuf_0_clk`` (14 fF)               64.0 ps      89.3 ps
``clkbuf_1_0_0_clk`` (23 fF)           40.7 ps      93.8 ps
``clkbuf_leaf_16_clk`` (14 fF)         48.7 ps      108.1 ps
Launch clock at the scheduler register 382.4 ps     427.0 ps
Capture clock at the staging register  434.6 ps     645.5 ps
Hold slack                             +15.92 ps    -147.15 ps
====================================== ============ ============

``clknet_leaf_16_clk`` spans only about 50 um (8.3 fF of wire on the
estimate), yet it gains 60 ps on the global routes.

Setup repair took WNS from -134.55 to -31.51 ps in about five minutes (225
endpoints, mostly the unit reset registers across the die). Hold repair on
global route parasitics then printed no progress line in 25 minutes, and the
run was stopped.

Fix
---

R2 keeps setup and slew repair on the global routes and drops hold repair
there, so that the flow reaches detailed routing. Hold is judged on the
extracted parasitics at sign-off. We have not yet found why the routed feed
wires of the clock gates are so much slower than their estimate. The next
change to try is a shorter buffer distance on the tree's upper levels, so that
no clock net carries a long wire.

R2
--

R2 ran the changed stage in 973 s. Setup repair on the global routes ended at
+0.79 ps on its own count (161 endpoints), but the stage's report after the
incremental reroute reads::

  Design area 38016 um^2 56% utilization.
  worst slack max -29.55
  worst slack min -90.26
  tns max -238.77

Hold is as the tree stage left it plus the routed clock wires. Its first
detailed route stopped at once, because ``detailed_route`` no longer takes
layer options (DRT-0509). The layers now come from ``set_routing_layers``
alone, and the detailed route was started again on R2's database.
