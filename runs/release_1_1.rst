Release run REL11: release 1.1 on S8's database
===============================================

Release 1.1 is commit c0c7f3b. It is cut from the database of run S8
(``signoff_s8.rst``): ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 4ffb4a3 with an empty build folder, synthesis to GDS with
both rounds of the timing ECO, then the whole sign-off run and the own
checks, in 3 h 37 min on this machine. The release run is::

  signoff run signoff/iba.toml --release --out build/signoff/iba_release

in that clone, on S8's final database. It started 24 minutes into S8's
sign-off run, once the deck, netlist and bench checks of that run had ended,
and ended 22 minutes after it, in 6,208 s (1 h 43 min); both runs read the
same files and wrote to their own folders. Its record check ran last and
compared 20 figures with ``runs/signoff.csv`` as S8 had written it (setup
+0.013324 ns, hold +0.005094 ns, power 133.843 mW, ...): all within 2%.
``signoff/pending`` was empty for both runs.

The release commit c0c7f3b adds S8's record (``runs/signoff.csv``), this
record, the documents, and the hand-off scripts of commit adc89c6 to
4ffb4a3; the flow up to the GDS, the RTL, constraints, bench and limits are
4ffb4a3's. The hand-off scripts build the views from S8's database and
change only how the timing models and the shift SDCs are written (Release
views, below).

Release 1.0 (commit a18f709, run S7, release run REL1) was not signed
off. Setup missed by 6.7 ps at SS on 4 address inputs of port 4's data
SRAM, and the second ECO round of the flow after it (commit 6470d9b) mends
that.

Verdicts
--------

S8's own sign-off run ended with::

  SIGNOFF PASS iba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Seconds are from the start of the release run::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  bench        14 of 14 items passed, 69 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     5 of 5 items passed, 125 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  gatesim      22 of 22 items passed, 246 s
  PASS  mutants      2 of 2 items passed, 270 s
  PASS  lvs          7 of 7 items passed, 442 s
  PASS  drc          3 of 3 items passed, 728 s
  PASS  rtl          6 of 6 items passed, 860 s
  PASS  crossings    7 of 7 items passed, 967 s
  PASS  placement    4 of 4 items passed, 1312 s
  PASS  electrical   19 of 19 items passed, 2361 s
  PASS  parasitics   3 of 3 items passed, 2362 s
  PASS  slack        54 of 54 items passed, 2366 s
  PASS  corners      14 of 14 items passed, 2366 s
  PASS  power        3 of 3 items passed, 2475 s
  PASS  grid         7 of 7 items passed, 2539 s
  PASS  ir           2 of 2 items passed, 4869 s
  PASS  exceptions   3 of 3 items passed, 6020 s
  PASS  constrained  26 of 26 items passed, 6020 s
  PASS  clocks       15 of 15 items passed, 6020 s
  PASS  sdc          29 of 29 items passed, 6022 s
  PASS  macros       11 of 11 items passed, 6023 s
  PASS  routing      5 of 5 items passed, 6196 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS iba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 passes the release bars and is signed off. Sign-off passes
every check with no pending row.

The project's own clock check still fails on S8's database, and it is not a
sign-off check. The mean insertion is 393.1 ps and the skew 54.5 ps at SS,
against the plan's about 300 ps and under 50 ps (46.9 ps at TT, 46.3 ps at
FF), and the port registers are within 23.2 ps of the mean against 30 ps.
``make signoff`` ends with exit status 2 on it, after sign-off's PASS. Three
designs of tree (C6 and C7, C8 to C14, C15 to C19) have not met the mean.
Their latest path takes 12 to 13 cells where about 10 would reach the
farthest registers, 405 um from the clock pin, and the balance delays the
rest to it (runs C8 to C19 and R11 to R16). Sign-off's clock items pass
(clock slew 35.8 ps at TT, port skew 25.1 ps at SS), and a top level takes
the insertion from the hand-off views. The status note lists this item with the
block's other open items and weaknesses.

Release views
-------------

Built from S8's final database with the hand-off scripts of commit adc89c6
(``make -f flow/handoff.mk handoff FLOW_THREADS=4`` with ``IBA_BUILD`` set to
S8's build folder, beside S8's sign-off run), then ``make handoff-check``
and ``make handoff-faults`` after it. ``make handoff`` writes the GDS, LEF,
Liberty at SS and FF, SPEF, netlists and a stand-alone SDC for each mode and
corner, and ``make handoff-check`` compares each with the block::

  LEF CHECK PASS      1458 of 1458 DEF signal ports agree in layer and rectangle
  LIBERTY CHECK PASS  slow: 1684 setup, 1684 hold arcs within 0.01 ps, 2396 clock-to-output within 3.6 ps;
                      rst_n and bist_start without arcs, 310.6 ps inside their 500 ps bound
  LIBERTY CHECK PASS  fast: the same arcs, clock-to-output within 2.6 ps, bound margin 405.7 ps
  SDC CHECK PASS      func, shift and capture at SS and FF: sign-off's slack at every endpoint to 0.01 ps
  handoff-faults: every broken input was caught (15 cases)

All nine checks pass. The LEF matches the DEF, the models match the block
at their corner, and each SDC gives S8's sign-off slack at every endpoint to 0.01 ps. The timing
models give ``rst_n`` and ``bist_start`` no setup or hold arc, since both
feed synchronizers and the block bounds its own wire to them. The shift
SDCs hold the pins that ``scan_en`` reaches rather than the port, so that
OpenSTA clocks the registers behind the clock gates.

The pin order (``doc/pin_order.rst``) and grid description (``doc/grid.rst``)
were generated from S8's DEF and pass their cross-checks. The drop at peak
load is in ``ir_peak_s8.rst`` (VDD 1.60%, VSS 1.35%, and 2.00% and 1.68% at
1.25 times the power, against 3%). BIST on the final netlist, scan shift through
all 12 chains and the four-state reset check passed on S8's netlist, beside
S8's sign-off run (``signoff_s8.rst``). No view, netlist, GDS or SPEF is
committed: ``make signoff`` and ``make handoff`` at the release commit build
them again.

Not checked
-----------

- The release run ran beside S8's sign-off run, not after it.
- The hand-off views were built with hand-off scripts newer than S8's
  commit; the flow that made the database is 4ffb4a3's, which the release
  commit keeps.
- Only OpenSTA has read the hand-off SDCs and models.
