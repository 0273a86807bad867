IR drop at peak load, run S6
============================

Run S6 is ``make signoff`` from an empty build folder at commit 68ee8e7
(``signoff_s6.rst``). This record reads what S6's power and IR checks left in
the sign-off run's folder; nothing was solved again. The picture
``ir_peak_s6.png`` and the figures below were made from those files by
``scripts/handoff/ir_map.py`` (``make ir-picture``), and the figures at 1.25
times the power are S6's, scaled, not solved anew. The method is the one
described for S2 (IR drop at peak load, run S2).

Power: the bench's workload run on the final netlist, counted over its fill
window from 44.5 to 1,078.5 ns (1,034 cycles), with the extracted parasitics
at TT in the functional mode: 134.7 mW, 100% of 429,853 pins annotated. The
SRAMs draw 71.5 mW of it, 37.3 mW from their Liberty views and 34.2 mW from
the specification's figures (4.5 mW a data SRAM, 1.2 mW a link SRAM), which
sign-off adds; the SRAM share is an estimate. Glitch power is left out.

Excerpt of ``make ir-picture`` on S6's folder::

  pass drop/VDD: 1.8314 % (at most 2.4), 12.8 mV at clkbuf_free_2_15 (290.952, 113.13)
  pass drop/VSS: 1.557 % (at most 2.4), 10.9 mV at clkbuf_delay_92 (38.07, 112.86)
  VDD: 1141586 supply pins; worst 12.820 mV (1.831% of 0.70 V), mean 4.457 mV, median 4.657 mV, 99th percentile 7.137 mV
  VDD: at 1.25 times the power: worst 16.025 mV, 2.289% (limit 3%); at peak the bar is 2.4%
  VSS: 1141586 supply pins; worst 10.899 mV (1.557% of 0.70 V), mean 3.699 mV, median 3.738 mV, 99th percentile 6.743 mV
  VSS: at 1.25 times the power: worst 13.624 mV, 1.946% (limit 3%); at peak the bar is 2.4%
  VDD worst instances: clkbuf_free_2_15 12.820 mV (290.952, 113.130), place13188 12.777 mV
  VSS worst instances: clkbuf_delay_92 10.899 mV (38.070, 112.860), clkbuf_hook_0_0 10.758 mV
  VSS: worst SRAM u_port[0].u_link.u_ram 9.564 mV

================================ ============== ==============
Rail                             VDD            VSS
================================ ============== ==============
Worst drop at peak power         12.8 mV, 1.83% 10.9 mV, 1.56%
Limit at peak power              2.4%           2.4%
At 1.25 times peak power         16.0 mV, 2.29% 13.6 mV, 1.95%
Limit at 1.25 times              3%             3%
================================ ============== ==============

The worst spots are clock buffers in the channels beside the link SRAMs (the
narrow outlined columns in the picture), between the rows of bumps: the free
tree's far east subtree buffer on VDD, and hook delay buffers beside the
westmost link SRAM on VSS. The block was solved with ideal supplies
at its bumps; the top level's drop from the package to the bumps adds to
these figures.
