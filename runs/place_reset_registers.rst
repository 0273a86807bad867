Placement: per-unit reset registers
===================================

Runs P1 and P2 placed the first full netlist on the original 290 x 207 um core.
Both ran ``make place`` and ``make flow-check`` with the same floorplan, scan and
placement scripts. Only the synthesized netlist differed.

Cause
-----

In P1 synthesis merged the reset registers of every unit into one flip-flop,
because they all load the same synchronized reset. That register then drove
6,083 loads across the die through a chain of placement buffers, and it set
the worst path of the placed netlist::

  Startpoint: u_port[4].u_scheduler.reset_q$_DFF_P_
  Endpoint: u_port[4].u_ingress.in_valid$_SDFF_PP0_
       2    2.4   42.7   67.0   67.0 ^ u_port[4].u_scheduler.reset_q$_DFF_P_/QN
      51   43.9  124.2   50.8  310.2 ^ place16693/Y (BUFx5_ASAP7_75t_L)
      74   48.8  130.9  110.9  902.6 ^ place16663/Y (BUFx5_ASAP7_75t_L)
                             956.9   data arrival time
  u_port[4].u_ingress.in_valid$_SDFF_PP0_/D  933.40  956.89  -23.48 (VIOLATED)

The RTL was changed so that synthesis keeps each unit's own reset register, as
the plan describes. Each register now drives only its unit and is placed with
it.

Results
-------

The figures are from ``3_3_place.log`` and the check reports of each run, at SS
with ideal clocks.

====================================== ============ ============
Figure                                 P1           P2
====================================== ============ ============
Synthesized cells                      105,887      106,917
Global placement WNS                   -11.09 ps    +28.44 ps
Placed WNS                             -23.48 ps    -2.11 ps
Placed TNS                             -630.44 ps   -2.83 ps
Placed design area                     35,509 um2   35,589 um2
Utilization (cells, taps, macros)      59.1%        59.2%
Scan flops, chain length               22,205, 1850 22,416, 1868
Max slew violations after repair       9            19
====================================== ============ ============

The worst path of P2 is the lane output ``lane1_data[190]`` at -2.11 ps, a port
path that the clock tree and the mean-arrival budgets change anyway. The slew
violations that remain are scan enable and scan input pins of the staging
registers, 0.3 to 4 ps over the 320 ps limit with the placement estimate. They
are repaired again after the clock tree.

Not checked
-----------

Both runs stop at placement. Hold and the fast corner were not looked at.
