Release run REL1: release 1.0 on S7's database
==============================================

Release 1.0 is commit a18f709. It is cut from the database of run S7
(``signoff_s7.rst``):
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9cb40a3
with an empty build folder. The release run is::

  signoff run signoff/iba.toml --release -j 8 --out build/signoff/iba_release

in that clone, on S7's final database. It started 23 minutes into S7's
sign-off run, once the deck, netlist and bench checks of that run had ended,
and ended 15 minutes after it, in 6,453 s (1 h 48 min); both runs read the
same files and wrote to their own folders. Its record check ran last and
compared 20 figures with ``runs/signoff.csv`` as S7 had written it (setup
-0.006709 ns, hold +0.004944 ns, power 133.84 mW, ...): all within 2%. Both
runs read the pending list of 9cb40a3, whose slack row still described S6;
the release commit replaces it with S7's.

The release commit a18f709 adds S7's record (``runs/signoff.csv``), this
record and the documents to 9cb40a3; the flow, RTL, constraints, bench and
limits are 9cb40a3's.

Verdicts
--------

Seconds are from the start of the release run::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    6 of 6 items passed, 52 s
  PASS  design       14 of 14 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        14 of 14 items passed, 70 s
  PASS  equiv        6 of 6 items passed, 130 s
  PASS  coverage     5 of 5 items passed, 132 s
  PASS  gatesim      22 of 22 items passed, 329 s
  PASS  lvs          7 of 7 items passed, 489 s
  PASS  mutants      2 of 2 items passed, 509 s
  PASS  drc          3 of 3 items passed, 1172 s
  PASS  rtl          6 of 6 items passed, 1281 s
  PASS  placement    4 of 4 items passed, 1452 s
  PASS  crossings    7 of 7 items passed, 1734 s
  PASS  grid         7 of 7 items passed, 2217 s
  PASS  parasitics   3 of 3 items passed, 2521 s
  PASS  electrical   19 of 19 items passed, 2521 s
  FAIL  slack        52 of 54 items passed, 2525 s
  PASS  corners      14 of 14 items passed, 2525 s
  PASS  power        3 of 3 items passed, 2644 s
  PASS  macros       11 of 11 items passed, 4957 s
  PASS  ir           2 of 2 items passed, 5090 s
  PASS  exceptions   3 of 3 items passed, 6146 s
  PASS  constrained  26 of 26 items passed, 6147 s
  PASS  clocks       15 of 15 items passed, 6147 s
  PASS  sdc          29 of 29 items passed, 6149 s
  PASS  routing      5 of 5 items passed, 6442 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL iba (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so the setup miss that S7 reports
as open fails here::

  fail setup/func/SS: -0.006709 ns (at least 0), u_port[4].u_scheduler.positive[1]$_SDFFE_PP0P_/QN
    to u_port[4].u_data.u_ram/addr_in[2]; 4 of 46753 endpoints miss, by 0.01379 ns in all
  fail setup/capture/SS: the same path, 4 of 46752 endpoints

Every other check passes as in S7, and the record check found the
figures within 2% of S7's. Release 1.0 is therefore not signed off. Its
misses were this setup path, the clock budget of the project's own check,
and the hand-off models' checks on ``rst_n``, ``bist_start`` and the shift
SDCs. The setup miss was traced to the ECO's placement estimate of a net it
split, and the second ECO round met it on S7's files (run E10,
``timing_eco.rst``).

Release views
-------------

Built in the same clone from S7's final database: ``make -f flow/handoff.mk
handoff FLOW_THREADS=4`` (GDS, LEF, Liberty at SS and FF, SPEF, netlists, an
SDC for each mode and corner), then ``make handoff-check``::

  LEF CHECK PASS      1458 of 1458 DEF signal ports agree in layer and rectangle
  LIBERTY CHECK FAIL  slow and fast: 4 findings each, the setup arcs of rst_n and bist_start
  SDC CHECK PASS      func and capture at SS and FF: sign-off's slacks to 0.0 ps
  SDC CHECK FAIL      shift at SS and FF: registers behind the clock gates untimed in shift

The pin order (``doc/pin_order.rst``) and grid description (``doc/grid.rst``)
were generated from S7's DEF and pass their cross-checks; the drop at peak
load is in ``ir_peak_s7.rst``. BIST on the final netlist, scan shift through
all 12 chains and the four-state reset check passed on S7's netlist, beside
S7's sign-off run (``signoff_s7.rst``). No view, netlist, GDS or SPEF is
committed: ``make signoff`` and ``make handoff`` at the release commit build
them again.
