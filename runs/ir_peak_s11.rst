IR drop at peak load, run S11
=============================

Run S11 is ``make signoff`` from an empty build folder at commit 03079ae
(``signoff_s11.rst``), the database of release 1.2. This record reads what
S11's power and IR checks left in the sign-off run's folder; nothing was
solved again. The picture ``ir_peak_s11.png`` and the figures below were
made from those files by ``scripts/handoff/ir_map.py`` (``make ir-picture``
with ``HANDOFF_DOCS_PICTURE=runs/ir_peak_s11.png``, in S11's clone after its
sign-off run had ended), and the figures at 1.25 times the power are S11's,
scaled, not solved anew. The method is the one described for S2 (IR drop at
peak load, run S2).

Power: the bench's workload run on the final netlist, counted over its fill
window from 44.5 to 1,078.5 ns (1,034 cycles), with the extracted parasitics
at TT in the functional mode: 121.5 mW, 100% of 427,578 pins annotated. The
SRAMs draw 71.4 mW of it, 37.2 mW from their Liberty views and 34.2 mW from
the specification's figures (4.5 mW a data SRAM, 1.2 mW a link SRAM), which
sign-off adds; the SRAM share is an estimate. Glitch power is left out.

Excerpt of ``make ir-picture`` on S11's folder::

  pass drop/VDD: 1.4959 % (at most 2.4), 10.5 mV at u_port[3].u_link.u_ram (179.95, 116.208)
  pass drop/VSS: 1.269 % (at most 2.4), 8.88 mV at u_port[0].u_link.u_ram (31.18, 115.824)
  VDD: 1146332 supply pins; worst 10.471 mV (1.496% of 0.70 V), mean 3.831 mV, median 3.821 mV, 99th percentile 6.388 mV
  VDD: at 1.25 times the power: worst 13.089 mV, 1.870% (limit 3%); at peak the bar is 2.4%
  VSS: 1146332 supply pins; worst 8.883 mV (1.269% of 0.70 V), mean 3.172 mV, median 3.027 mV, 99th percentile 6.085 mV
  VSS: at 1.25 times the power: worst 11.104 mV, 1.586% (limit 3%); at peak the bar is 2.4%
  VDD worst standard cell: clkbuf_free_1_63 9.988 mV at (276.642, 113.130); worst SRAM u_port[3].u_link.u_ram 10.471 mV
  VSS worst standard cell: hold22818 8.810 mV at (276.615, 136.620); worst SRAM u_port[0].u_link.u_ram 8.883 mV
  SRAMs: 71.40 mW (58.8%), of it 34.20 mW (28.1% of the total) from [power.macro_mw] and 37.20 mW from Liberty

================================ ============== ==============
Rail                             VDD            VSS
================================ ============== ==============
Worst drop at peak power         10.5 mV, 1.50% 8.9 mV, 1.27%
Limit at peak power              2.4%           2.4%
At 1.25 times peak power         13.1 mV, 1.87% 11.1 mV, 1.59%
Limit at 1.25 times              3%             3%
S8 at peak power (release 1.1)   11.2 mV, 1.60% 9.4 mV, 1.35%
================================ ============== ==============

The drop is lower than S8's by the 12.3 mW that the clock gates take out of
the standard cells. The worst spots are where they were: on VDD the link
SRAM of port 3 and the free tree's east subtree buffers, on VSS the
westmost link SRAM (port 0) and the clock buffers beside the SRAMs. The
block was solved with ideal supplies at its bumps; the top level's drop from
the package to the bumps adds to these figures.

The drop map is ``ir_peak_s11.png`` (VDD left, VSS right, 0 to 11 mV;
squares are bump pads, outlines the SRAMs, the cross the worst point).
