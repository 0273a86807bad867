Sign-off run S4: the first timing ECO database
==============================================

S4 is a whole sign-off run (``make signoff`` with
``SIGNOFF_FLAGS="--out ..."`` in a clone at commit eb672a8, on the build
folder of R10 and E5, with the earlier stages marked as made) on the final
database of E5: R10's detailed route, the timing ECO repaired on its
extraction with 5 ps margins, and the ECO's nets routed with every other net
frozen (``runs/timing_eco.rst``). The pins and bump map stage's
``bumps.txt`` was copied from the older build of the same outline, since
the R8 chain's early stages were links. ``make signoff`` of that
commit ran the own checks after sign-off (below).

Verdicts (seconds are from the start of the run)::

  PASS  size         2 of 2 items passed, 40 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  structure    6 of 6 items passed, 56 s
  PASS  bench        14 of 14 items passed, 78 s
  PASS  coverage     5 of 5 items passed, 137 s
  PASS  equiv        6 of 6 items passed, 147 s
  PASS  gatesim      22 of 22 items passed, 398 s
  PASS  placement    4 of 4 items passed, 444 s
  PASS  mutants      2 of 2 items passed, 630 s
  FAIL  lvs          6 of 7 items passed, 630 s
  PASS  grid         7 of 7 items passed, 1140 s
  FAIL  drc          3 of 6 items passed, 1496 s
  PASS  crossings    7 of 7 items passed, 1676 s
  PASS  rtl          6 of 6 items passed, 1704 s
  PASS  power        3 of 3 items passed, 3104 s
  PASS  parasitics   3 of 3 items passed, 3331 s
  OPEN  electrical   16 of 19 items passed, 3332 s
  PASS  macros       11 of 11 items passed, 3336 s
  OPEN  slack        46 of 54 items passed, 3340 s
  PASS  corners      14 of 14 items passed, 3340 s
  PASS  exceptions   3 of 3 items passed, 8692 s
  OPEN  clocks       12 of 15 items passed, 8692 s
  PASS  constrained  26 of 26 items passed, 8693 s
  PASS  sdc          29 of 29 items passed, 8695 s
  PASS  ir           2 of 2 items passed, 9268 s

  FAIL  routing      3 of 18 items passed, 10436 s
  FAIL  record       18 of 20 items passed, 0 s
  SIGNOFF FAIL iba (not signed off): 21 passed; failed: routing, drc, lvs, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routing check, which reads every wire of the die, found what DRC's
sample found and more::

  fail rules/Corner_Spacing/M2: 267 ...
  fail rules/Corner_Spacing/M3: 381 ...
  fail rules/Corner_Spacing/M4: 15 ...
  fail rules/Corner_Spacing/M5: 2 ...
  fail rules/Lef58EolKeepOut/M2 to M5: 12, 21, 36 and 9 ...
  fail rules/Lef58SpacingEndOfLine/M3 and M4: 6 and 10 ...
  fail rules/Metal_Spacing/M2 and M3: 1 and 1 (_098314_ and net16896, the router's second marker)
  note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

It took 10,436 s, the longest check of the run (S2: 7,982 s), so a whole
sign-off run now takes about 2 h 54 min. The record check compares the run
with ``runs/signoff.csv``, which holds S2's figures; S4 was not recorded.

Timing after the ECO
--------------------

::

  fail setup/func/SS: -0.022 ns (at least 0), u_port[4].u_queue.queue_ready[5]$_SDFF_PP0_/QN to u_port[4].u_data.u_ram/addr_in[2]; 7 of 46753 endpoints miss, by 0.08693 ns in all
  fail hold/func/TT: -0.006214 ns (at least 0), u_port[5].u_ingress.wr_data[201]$_DFF_P_/QN to u_port[5].u_data.u_ram/wd_in[201]; 2 of 46750 endpoints miss
  fail hold/func/FF: -0.020862 ns (at least 0), u_port[5].u_ingress.wr_data[201]$_DFF_P_/QN to u_port[5].u_data.u_ram/wd_in[201]; 5 of 46750 endpoints miss, by 0.06697 ns in all
  fail slew/func/SS: 1 pins over; worst u_port[4].u_ingress.wr_data[190]$_DFF_P_/SI 0.3239 ns (at most 0.32)
  fail slew/func/TT: 92.107 ps (at most 60), u_port[1].u_ingress.wr_length[4]$_SDFF_PP0_/CLK; 18 of 22418 pins over

The shift and capture modes give the same figures. Against S3 (R10 without
the ECO):

============================== ======================= =========================
Check                          S3 (no ECO)             S4 (E5's ECO)
============================== ======================= =========================
Setup at SS                    -35.9 ps, 73 endpoints  -22.0 ps, 7 endpoints
Hold at FF                     -27.3 ps, 92 endpoints  -20.9 ps, 5 endpoints
Slew at SS over 320 ps         64 pins, worst 386 ps   1 pin, 323.9 ps
Clock pin slew at TT over 60   not reached             18 pins, worst 92.1 ps
DRC                            pass                    fail (266 markers)
LVS                            pass                    fail (1 short)
============================== ======================= =========================

The ECO met setup (+0.05 ps) and hold (+5.0 ps, with 5 ps of margin) on its
own estimates, which time its new nets without wires; once they were routed,
sign-off found the SRAM inputs above 22 ps (setup) and 21 ps (hold) short. The stage's margins are now 20 ps for
setup and hold and 10% for slew and capacitance, and the global route stage
repairs with margins too (``runs/clock_tree_own.rst``, R12), so that the
ECO has less to do; neither has reached a sign-off run yet. The clock slew
misses are on the tree builder's leaves of port 1's ingress registers; the
flow's tree is now its own (C13), whose worst clock pin slew at TT on global
routes is 39.3 ps.

DRC and LVS
-----------

Both failures come from the frozen route of E5 (a short between a repaired
and a frozen net, and 266 corner and side spacing markers against frozen
wires, in the 148 of 736 windows that the deck ran on); the analysis is in
``runs/timing_eco.rst``. E6 routed the same repair with nothing frozen, and
its database passed DRC and LVS (S5).

Own checks
----------

::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS slvt-share SLVT 8.27% (9680 of 117088 standard cells)
  OWN PASS scan-shift 12 chains, 22416 flops, 1868 to 1868 flops, spread 0.00%, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles
  OWN FAIL clock-budget SS insertion mean 509.9 ps outside 250..350 ps; SS skew 67.7 ps not under 50 ps, latest u_port[1].u_ingress.wr_length[4]$_SDFF_PP0_/CLK

The clock budget is that of C7's tree, as in S3 on R10 without the ECO
(507.7 ps, 66.9 ps). The flow's tree is now C13's
(``runs/clock_tree_own.rst``).
