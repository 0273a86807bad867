Whole sign-off run S2
=====================

S2 is the first sign-off run on this block that ended. It is
``make signoff ECO=0 SIGNOFF_FLAGS=--record`` on the same final database as
S1 (detailed route R5 without the timing ECO, filled, with its GDS): every
stage's inputs had the same content as for S1, so the saved databases were
used and only the sign-off run and the own checks ran. Every check ran in all
three modes (func, shift, capture) at SS, TT and FF with parasitics extracted
by sign-off. The run took 7,982 s to its last check; ``runs/signoff.csv``
holds its figures.

The ECO run E2 was started beside it for its last 40 minutes. When the
router's memory and sign-off's routing check together filled memory and swap,
the router was the process that the kernel stopped (it had been marked to go
first), and S2 went on to its end.

Verdict
-------

The tool's last line::

  SIGNOFF FAIL iba (not signed off): 24 passed; failed: clocks; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks failed without a pending row because S1 had not reached it; the row
is now in ``signoff/pending``, so the next run with the same database reads
OPEN.

=========== ======= ==================================================
Check       Result  Figure or note (S2)
=========== ======= ==================================================
lock        pass
size        pass
design      pass    14 of 14 items
structure   pass
bench       pass    14 of 14 items
coverage    pass    5 of 5 items
equiv       pass
gatesim     pass    22 of 22 runs
mutants     open    25 of 30 (83.3%, bar 85%), listed in ``signoff/pending``
lvs         pass    metal and vias traced to the cells' pins; ASAP7 has
                    no LVS deck; the SRAMs are taken as their LEF pins
drc         pass    258 rules on 148 of the 736 windows; 104,907 markers
                    in 16 rules that stock blocks also break, not judged
rtl         pass    compared with scan_en = 0 and test_mode = 0
power       pass    131.5 mW on the workload's fill window at TT
crossings   pass
grid        pass
parasitics  pass
electrical  open    415 slew pins at SS, worst 625 ps against 320 ps
placement   pass
corners     pass
slack       open    13 of 54 items fail: setup, output setup and hold
exceptions  pass
clocks      fail    clock slew at TT 100.3 ps against 60 ps, 97 pins
constrained pass
sdc         pass
ir          pass    VDD 1.65%, VSS 1.80% (bar 2.4%)
macros      pass
routing     pass
goals       pass    2.0 and 0.5 cells a cycle
antenna     n/a     the kit has no antenna rules
levels      n/a     no hardened block
faults      n/a     no fault list for this run
frozen      n/a     nothing frozen
rebuilt     n/a     no rebuilt view
record      n/a     18 figures written to ``runs/signoff.csv``
=========== ======= ==================================================

Slack, in the tool's lines (func; shift and capture give the same worst
paths)::

  setup/func/SS fail -0.046831 ns (at least 0), u_port[0].u_staging.count[0]$_SDFF_PP0_/QN to u_lanes.lane1_data[124]$_DFF_P_/D; 105 of 46753 endpoints miss, by 2.217 ns in all
  output_setup/func/SS fail -0.019559 ns (at least 0), u_lanes.lane1_data[113]$_DFF_P_/QN to lane1_data[113]; 2 of 599 endpoints miss, by 0.03589 ns in all
  hold/func/SS fail -0.10074 ns (at least 0), u_port[4].u_queue.count[30]$_SDFF_PP0_/QN to u_port[4].u_ingress.entry[197]$_DFF_P_/SI; 705 of 46750 endpoints miss, by 12.56 ns in all
  hold/func/TT fail -0.1027 ns (at least 0), ... 860 of 46750 endpoints miss, by 16.45 ns in all
  hold/func/FF fail -0.1087 ns (at least 0), ... 1513 of 46750 endpoints miss, by 28.61 ns in all

Clocks::

  fail slew/func/TT: 100.31 ps (at most 60), u_port[4].u_ingress.entry[193]$_DFF_P_/CLK; 97 of 22418 pins over

Port skew passed in every mode and corner (44.1 ps at SS against 50 ps).

Clock slew at port 4's ingress
------------------------------

The 97 clock pins over the limit are all registers of the port 4 ingress
FIFO. Sign-off's timing table at TT puts them on 15 leaf nets of the gated
clocks ``g_entry[1]``, ``[3]``, ``[5]``, ``[6]`` and ``[7]``, each driven by a
BUFx12 with 6 to 10 sinks over at most 24 x 29 um, and all 15 drivers stand
within about 2 x 11 um near (245, 120) um. The register
``u_port[4].u_ingress.entry[193]`` is clocked at 0.419 ns at TT, against
0.325 ns for the same register of port 0. The same registers end the worst
hold paths, so a cure for the slew is likely to take much of the hold miss
with it.

OpenSTA on the flow's own extraction of R5 at SS (run by hand, flow SDC)
shows where the slew is made, on the last wire of the tree::

  Fanout    Cap   Slew  Delay   Time   Description
       1    1.2   18.8   21.1  375.1 ^ u_port[4].u_ingress.g_entry[6].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       4   12.8   23.5   31.7  406.8 ^ clkbuf_0_u_port[4].u_ingress.g_entry[6].entry_clk/Y (BUFx12_ASAP7_75t_L)
       4   23.6   32.7   39.4  446.1 ^ clkbuf_2_1_0_u_port[4].u_ingress.g_entry[6].entry_clk/Y (BUFx12_ASAP7_75t_L)
      10   22.3   34.2   73.6  519.7 ^ clkbuf_4_4_0_u_port[4].u_ingress.g_entry[6].entry_clk/Y (BUFx12_ASAP7_75t_L)
                 104.9   33.3  553.0 ^ u_port[4].u_ingress.entry[193]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The driver leaves 34 ps, and the register's pin sees 105 ps after 33 ps of
wire delay on a net whose pins span 24 x 11 um. The routed wires, summed per
layer from the final DEF by a short script run by hand:

=============================================== ======== ==================
Leaf net                                        Wire     Layers (um)
=============================================== ======== ==================
``clknet_4_4_0`` of port 4 ``g_entry[6]``       99.5 um  M2 14, M3 68, M4 18
``clknet_4_4_0`` of port 4 ``g_entry[5]``       87.2 um  M2 8, M3 44, M4 19, M5 15
``clknet_4_6_0`` of port 4 ``g_entry[1]``       97.4 um  M2 16, M3 39, M4 5, M5 36
``clknet_4_4_0`` of port 2 ``g_entry[6]``       21.4 um  M2 13, M3 8, M4 1
=============================================== ======== ==================

So the port 4 leaves are detoured to three or four times their span, most of
it on M3. The crowd of clock buffers around their drivers is the likely
reason; the congestion map of that area has not been read yet. The same path shows the clock gate fed by a separate tree
on the net ``clk`` (``clkbuf_0_clk``, ``clkbuf_1_1_0_clk``, then a 128 ps stage
to ``clkbuf_leaf_11_clk`` and a delay buffer), not by the ``clk_regs`` tree
that clocks the launching register; the two trees meet only at the port.

Own checks on the final database
--------------------------------

``make own-checks`` ran on the final database of S1 and S2 (the first time on
a routed database), once by hand while S2 ran and again as the last step of
``make signoff``, with the same lines both times; ``make signoff`` then ended
with its error for the failed sign-off::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS slvt-share SLVT 8.26% (9635 of 116660 standard cells)
  OWN PASS scan-shift 12 chains, 22416 flops, 1868 to 1868 flops, spread 0.00%, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles

Hand-off views
--------------

``make handoff ECO=0`` wrote every view from this database in 447 s (LEF
23 s, SPEF 84 s, SS model 142 s, FF model 159 s, netlists 13 s). The
clock-to-output of ``lane0_valid`` at the smallest load is 617 ps in the SS
model and 370 ps in the FF model.

The layout is that of S1 (``layout_s1_final.png``).
