IR drop at peak load, run S2
============================

Run S2 is the whole sign-off run on the final database without the timing
ECO (detailed route R5, filled, with its GDS), started from the work tree of
commit f7a7e4f. Its own record is Whole sign-off run S2. This record reads
what S2's power and IR checks left in the sign-off run's folder
(``report.json``, and the solver's logs, scripts and voltage files in
``ir/``). Nothing was run again: the figures below and the picture
``ir_peak_s2.png`` were made from those files by
``scripts/handoff/ir_map.py`` (``make ir-picture``), and the figures at 1.25
times the power are S2's, scaled, not solved anew.

What sign-off measured
----------------------

The power check simulates the bench's workload run (``test=workload``: all
six ports write back-to-back random payload while both lanes drain) on the
final netlist and counts the activity over the fill window that the bench
prints, from 44.5 to 1,078.5 ns (1,034 cycles at 1 ns) of the run's
2,006.5 ns. With the extracted parasitics at TT in the functional mode this
gives 131.5 mW. 100% of the 432,415 pins were annotated. The simulation has
no cell delays, so glitch power is left out.

The IR check then solves the static drop of each rail with OpenROAD's grid
solver, every instance drawing its share of those 131.5 mW at 0.7 V. Each
rail is fed at ideal sources: the 228 feed points of its 15 bumps on the M9
straps under the bump pads (the sign-off sources written from the bump map,
see the Srirangam-IBA grid description, section Bump map). Resistances are
the kit's. The bar is 2.4% a rail at peak power, which the plan holds for the
limit of 3% at 1.25 times peak power (Srirangam-IBA plan, section Power).

Results
-------

=================================== ================= =================
Figure                              VDD               VSS
=================================== ================= =================
Worst drop at peak power (S2)       11.58 mV, 1.654%  12.57 mV, 1.796%
Bar at peak power                   2.4%              2.4%
Where                               ``u_port[3]``     ``clkbuf_1_1_0_clk``
                                    link SRAM,        at (186.84,
                                    node at (179.95,  122.04)
                                    116.21)
Mean drop over the supply pins      4.29 mV           3.57 mV
99th percentile over the pins       7.35 mV           6.63 mV
Worst drop at 1.25 times the power  14.47 mV, 2.07%   15.72 mV, 2.25%
Limit at 1.25 times the power       3%                3%
=================================== ================= =================

Both rails pass at peak power and, scaled, at 1.25 times peak power, with
0.93 and 0.75 points to spare against 3%.

Method for 1.25 times the power: the analysis is static, each instance draws
a fixed current (its power over the supply voltage) and the grid is a network
of resistors fed at fixed voltages, so every node's drop is linear in the
currents. Scaling every instance's power by 1.25 scales every drop, the worst
included, by 1.25. The worst location does not move.

The tool's report for each rail (``ir/VDD.log`` and ``ir/VSS.log``)::

  Net              : VDD                  Net              : VSS
  Total power      : 1.31e-01 W           Total power      : 1.31e-01 W
  Supply voltage   : 7.00e-01 V           Supply voltage   : 0.00e+00 V
  Worstcase voltage: 6.88e-01 V           Worstcase voltage: 1.26e-02 V
  Average voltage  : 6.95e-01 V           Average voltage  : 3.79e-03 V
  Average IR drop  : 4.51e-03 V           Average IR drop  : 3.79e-03 V
  Worstcase IR drop: 1.16e-02 V           Worstcase IR drop: 1.26e-02 V
  Percentage drop  : 1.65 %               Percentage drop  : 1.80 %

and sign-off's items::

  pass drop/VDD: 1.6536 % (at most 2.4), 11.6 mV at u_port[3].u_link.u_ram (179.95, 116.208)
  pass drop/VSS: 1.7961 % (at most 2.4), 12.6 mV at clkbuf_1_1_0_clk (186.84, 122.04)

Worst instances that draw power, from the voltage files (drop in mV, place
in um, the instance's power in the analysis in uW; filler, tap and edge cells
share these nodes but draw nothing)::

  VDD  11.575  179.950 116.208  4067.4  u_port[3].u_link.u_ram
       10.489  283.684 116.208  4069.0  u_port[5].u_link.u_ram
        9.785  276.642 136.350    18.1  clkbuf_sram_11
        9.667  199.827   2.430     2.8  output18787
        9.644  200.097   2.430     2.7  output18798
  VSS  12.573  186.840 122.040    42.2  clkbuf_1_1_0_clk
        9.571  173.070 146.340    20.4  clkbuf_leaf_9_clk
        9.180   31.180 115.824  4067.1  u_port[0].u_link.u_ram
        9.105  238.594 115.824  4066.2  u_port[4].u_link.u_ram
        8.916  172.152 146.340     0.5  _179968_

The drop map
------------

.. image:: ir_peak_s2.png

``ir_peak_s2.png`` shows VDD on the left and VSS on the right, on one scale
from 0 to 13 mV. Each pixel (about 0.8 um square) has the largest drop of
the supply pins in it. An SRAM is a single node in the analysis, so its
outline (white) is filled with that node's drop. Black squares are the
16 um bump pads of the panel's rail, and the red cross marks the worst node.
The drop is lowest under the pads and highest in the band of the link
SRAMs, from y = 95 to 137 um, where the mean over the supply pins is 5.8 mV
on VDD and 4.9 mV on VSS against 3.3 to 4.4 mV and 2.7 to 3.9 mV in the other
bands. Along the south edge, below the first M8 and M9 straps, the mean is
low, but the lane 0 output buffers near (200, 2.4) um reach 9.7 mV on VDD.

The two worst places:

- VDD: the link SRAMs of ports 3 and 5, each one node that draws 4.07 mW, of
  which 1.2 mW is the estimate below.
- VSS: the west end of the row segment east of port 3's link SRAM. Read from
  the final DEF by a short script run by hand, that segment's VSS rail at
  y = 122.04 um starts at x = 186.30 um, beside the SRAM's keep-out. The M5
  VSS strap at x = 186.06 um passes just west of it, so the rail's first
  connection to the straps is at x = 191.46 um, 5.2 um east. The clock
  buffer ``clkbuf_1_1_0_clk`` (42 uW) stands at that end, and the drop falls
  by 0.8 mV within 0.5 um east of it. This is a local spot on one rail end,
  not a shortage of the mesh.

The SRAMs' share
----------------

The SRAMs are the platform's generated memory views (``fakeram7``), not a
characterised memory, so their power at full rate is not known. The plan
counts 4.5 mW for each data SRAM and 1.2 mW for each link SRAM (Srirangam-IBA
plan, section Power). The sign-off configuration declares these under
``[power.macro_mw]`` in ``signoff/iba.limits.toml``, which ``signoff/iba.toml``
includes, as ``fakeram7_256x256 = 4.5`` and ``fakeram7_256x32 = 1.2``. The
entry carries no comment of its own. The estimate is marked by the sign-off
tool, whose power check notes: "the power of fakeram7_256x256,
fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything,
so power and IR drop are estimates".

Sign-off adds the ``macro_mw`` figure to each instance's power from the
SRAM's Liberty view, and the ASAP7 SRAM views do carry internal power and
leakage. So in S2 each SRAM draws both, as the instance powers in the IR
scripts show:

================== ========= ======================= ============ ========
SRAM               Instances Liberty, each           macro_mw,    Total
                                                     each
================== ========= ======================= ============ ========
data, 256 x 256    6         2.98 to 3.55 mW         4.5 mW       45.76 mW
link, 256 x 32     6         2.86 to 2.87 mW         1.2 mW       24.40 mW
Together                     35.96 mW                34.20 mW     70.16 mW
================== ========= ======================= ============ ========

Of the 131.5 mW, the SRAMs draw 70.16 mW (53.4%), and the estimate from
``[power.macro_mw]`` is 34.20 mW (26.0%). The total is thus an estimate for
more than half of its value. If the plan's figures are meant as each SRAM's
whole power rather than an addition to the Liberty view, S2 counts 35.96 mW
too much, and its drop is high rather than low. The plan does not say which;
S2 counts both.

Not run or not judged
---------------------

- No analysis was run at 1.25 times the power; that figure is S2's scaled as
  stated above.
- Dynamic drop was not analysed; sign-off's IR check is static.
- Glitch power is not in the power figure (zero-delay activity).
- Current density is not judged by sign-off. The solver's logs give a largest
  segment current of 2.94 mA on VDD and 2.24 mA on VSS; these were not
  compared with any rule.
- The top level's own drop from its bumps to the pads is not included.
