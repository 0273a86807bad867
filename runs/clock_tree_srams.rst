Clock tree: SRAM clock pins
===========================

Runs C1 and C2 built the tree with ``flow/cts.tcl``, C1 as a trial on P2's
placed database and C2 on P3's. The SRAM clock pins are taken off ``clk``
before ``clock_tree_synthesis``, so that the tree builder does not give them a
macro tree of their own, and are hung on the register tree afterwards. The two
runs differ only in how they are hung.

C1: a shared leaf net
---------------------

C1 connected each SRAM clock pin to the leaf net whose buffer was nearest to it.
The clock pins of the data SRAMs are at the top of their pin edge, on the north
edge of the core, where no registers are placed. The nearest leaf buffers were
93 to 114 um away, and two data SRAMs and two link SRAMs ended up on each of
three leaf nets::

  u_port\[0\].u_data.u_ram/clk on clknet_leaf_249_clk_regs, 95.0 um from its buffer
  u_port\[2\].u_data.u_ram/clk on clknet_leaf_299_clk_regs, 114.0 um from its buffer

One such leaf carried 137 fF and clocked the SRAM 183 ps after its buffer,
at 628 ps against about 320 ps at the write data registers::

     8  136.55   99.72   81.50  445.55 ^ clkbuf_leaf_301_clk_regs/Y (BUFx12_ASAP7_75t_L)
                420.14  182.63  628.18 ^ u_port[5].u_data.u_ram/clk (fakeram7_256x256)
                                -260.51   slack (VIOLATED)

Hold repair found 8,976 violating endpoints, inserted 23,659 buffers and then
stopped with the hold WNS still at -199 ps::

  [INFO RSZ-0032] Inserted 23659 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

C2: a buffer for each SRAM, at leaf depth
-----------------------------------------

The register tree itself is well balanced. Over the 22,430 register clock
pins the latency at SS has a mean of 380.8 ps, and 97% of them are within
30 ps of it. Gated and free branches have the same mean (381.0 and 380.5 ps).

The cts script now gives every SRAM a BUFx12 of its own beside its clock pin,
outside the keep-out. Its input starts on the net that feeds the nearest
leaf buffer, so that the SRAM sits one buffer below that net like a register.
The long wire to the north edge still makes the SRAM late, so the script
estimates the parasitics, measures the SRAM's arrival against the mean of the
registers, and moves the buffer's input one level up the tree while the SRAM
is more than 15 ps late. A move that leaves the SRAM further from the mean is
undone. Three rounds were needed:

============================ =========== =========== ===========
SRAM arrival at SS           round 0     round 1     round 3
============================ =========== =========== ===========
Data SRAMs                   422-456 ps  404-429 ps  365-396 ps
Link SRAMs                   405-428 ps  373-402 ps  376-396 ps
Mean of the registers        380.7 ps    381.0 ps    384.6 ps
============================ =========== =========== ===========

The mean rises by 4 ps, because the SRAM buffers load nets higher in the tree.
``repair_clock_nets`` was dropped after the move, since it stops with
EST-0104 on the reconnected nets and the longest SRAM feed is below its limit
of 151 um.

Results
-------

C2 then re-read the SDC with the tree built, repaired setup and hold at SS and
FF together (hold margin 5 ps) and legalized. Figures from ``4_1_cts.log``,
with placement parasitics and clock wires estimated as M5:

============================== ============== =============
Figure                         Before repair  After repair
============================== ============== =============
Setup WNS                      -43.75 ps      -1.45 ps
Setup TNS                      -1268.5 ps     -2.87 ps
Hold WNS                       -90.53 ps      -30.27 ps
Hold violating endpoints       8,997          not counted
Hold buffers                   0              21,234
Design area                    35,638 um2     37,978 um2
Utilization                    52%            55%
============================== ============== =============

Most hold repairs are on the scan inputs, because the flow SDC leaves
``scan_en`` free and every SI pin of the 22,416 scan flops is timed for hold.
The worst setup path before repair was the write gate's enable
(``u_port[0].u_ingress.u_write_gate.u_icg/ENA``), whose clock pin sits about
200 ps up the tree from the registers it gates.

What is left after the stage:

- Hold at FF on the write data pins of the data SRAMs (``wd_in``), down to
  -30.27 ps, which repair gave up on (RSZ-0064).
- Hold at SS on a few scan inputs, down to -18.41 ps.

Hold was not repaired again after this stage (``global_route_hold.rst``).
