IR drop at peak load, run S8
============================

Run S8 is ``make signoff`` from an empty build folder at commit 4ffb4a3
(``signoff_s8.rst``), the database of release 1.1. This record reads what
S8's power and IR checks left in the sign-off run's folder; nothing was
solved again. The picture ``ir_peak_s8.png`` and the figures below were made
from those files by ``scripts/handoff/ir_map.py`` (``make ir-picture`` with
``HANDOFF_DOCS_PICTURE=runs/ir_peak_s8.png``), and the figures at 1.25 times
the power are S8's, scaled, not solved anew. The method is the one described
for S2 (IR drop at peak load, run S2).

Power: the bench's workload run on the final netlist, counted over its fill
window from 44.5 to 1,078.5 ns (1,034 cycles), with the extracted parasitics
at TT in the functional mode: 133.8 mW, 100% of 429,198 pins annotated. The
SRAMs draw 71.5 mW of it, 37.3 mW from their Liberty views and 34.2 mW from
the specification's figures (4.5 mW a data SRAM, 1.2 mW a link SRAM), which
sign-off adds; the SRAM share is an estimate. Glitch power is left out.

Excerpt of ``make ir-picture`` on S8's folder::

  pass drop/VDD: 1.6027 % (at most 2.4), 11.2 mV at clkbuf_free_2_15 (290.952, 113.13)
  pass drop/VSS: 1.3459 % (at most 2.4), 9.42 mV at u_port[0].u_link.u_ram (31.18, 115.824)
  VDD: 1142920 supply pins; worst 11.219 mV (1.603% of 0.70 V), mean 4.435 mV, median 4.651 mV, 99th percentile 7.057 mV
  VDD: at 1.25 times the power: worst 14.024 mV, 2.003% (limit 3%); at peak the bar is 2.4%
  VSS: 1142920 supply pins; worst 9.421 mV (1.346% of 0.70 V), mean 3.675 mV, median 3.740 mV, 99th percentile 6.626 mV
  VSS: at 1.25 times the power: worst 11.776 mV, 1.682% (limit 3%); at peak the bar is 2.4%
  VDD worst instances: clkbuf_free_2_15 11.219 mV (290.952, 113.130), u_port[3].u_link.u_ram 11.195 mV
  VSS worst instances: u_port[0].u_link.u_ram 9.421 mV (31.180, 115.824), clkbuf_sram_11 9.347 mV
  SRAMs: 71.49 mW (53.4%), of it 34.20 mW (25.6% of the total) from [power.macro_mw] and 37.29 mW from Liberty

================================ ============== ==============
Rail                             VDD            VSS
================================ ============== ==============
Worst drop at peak power         11.2 mV, 1.60% 9.4 mV, 1.35%
Limit at peak power              2.4%           2.4%
At 1.25 times peak power         14.0 mV, 2.00% 11.8 mV, 1.68%
Limit at 1.25 times              3%             3%
================================ ============== ==============

The figures equal S7's to 0.001 mV, as the two databases differ only in the
ECO's cells, and the worst spots are the same: on VDD the free tree's far
east subtree buffer and the link SRAM of port 3, on VSS the westmost link
SRAM (port 0) and the clock buffers beside it. The block was solved with
ideal supplies at its bumps; the top level's drop from the package to the
bumps adds to these figures.

The drop map is ``ir_peak_s8.png`` (VDD left, VSS right, 0 to 12 mV; squares
are bump pads, outlines the SRAMs, the cross the worst point).
