Clock tree: scan order along the leaves
=======================================

Run C3 repeats C2's clock tree stage on P3's placed database with two
changes in ``flow/cts.tcl``. The tree itself came out the same as in C2
(same SRAM feed points, register mean 384.6 ps at SS after the SRAM rounds).

Cause
-----

C2 inserted 21,234 hold buffers. Tracing each buffer to the pin it serves
gave the endpoints::

  SDFH/SI                  6402
  AOI21/A2                 1593
  fakeram7_256x256/wd_in   1497
  BUF/A                    1315
  SDFH/D                    624

The chains were stitched after global placement in columns about 3 um wide,
so neighbouring flip-flops in a chain often sat on different leaves of the
tree, and the skew between two leaves exceeded the clock-to-output delay of
an inverting scan link with no logic in it.

Fix
---

- ``flow/scan_restitch.tcl`` traces each chain once the tree is built and
  orders its flip-flops leaf net by leaf net. A leaf's flip-flops keep their
  order from the placement stitch, and the leaves follow the mean position
  of their flip-flops in it, so a chain still runs up and down its stripe.
  The chains keep their members and lengths (1,868 flip-flops each), and
  ``scan_chains.txt`` is rewritten. The 12 chains now have 2,898 leaf groups,
  which leaves 2,886 links between leaves.
- The LVT HB delay cells are taken off the don't-use list for this stage.
  Hold repair used ``HB4xp67`` for 4,698 of its 4,701 buffers.

Results
-------

Figures from ``4_1_cts.log`` (SS for setup, SS and FF for hold, placement
parasitics, clock wires estimated as M5):

================================ ============ ============
Figure                           C2           C3
================================ ============ ============
Hold endpoints before repair     8,997        3,093
Hold WNS before repair           -90.53 ps    -90.53 ps
Hold buffers                     21,234       4,701
Scan inputs served by a buffer   6,402        508
Hold WNS after legalization      -30.27 ps    -16.02 ps
Setup WNS after legalization     -1.45 ps     -2.16 ps
Design area (cells and macros)   37,978 um2   36,950 um2
Utilization                      55%          54%
Instances                        about 140k   124,188
Stage time (8 threads)           875 s        527 s
================================ ============ ============

The worst hold endpoint before repair in both runs is the first stage of the
reset synchronizer, which ``rst_n`` reaches with no clock latency. The
worst left after legalization are write data pins of one data SRAM
(``u_port[2].u_data.u_ram/wd_in``, -16.02 ps at FF) and two scan inputs
(-14.34 ps), which the legalizer moved after repair. They are left to the
sign-off figures.
