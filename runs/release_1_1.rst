Release run REL11: release 1.1 on S8's database
===============================================

Release 1.1 is cut from the database of run S8 (``signoff_s8.rst``):
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4ffb4a3
with an empty build folder. The release run is::

  signoff run signoff/iba.toml --release --out build/signoff/iba_release

in that clone, on S8's final database. It started 24 minutes into S8's
sign-off run, once the deck, netlist and bench checks of that run had ended,
and ended 22 minutes after it, in 6,208 s (1 h 43 min); both runs read the
same files and wrote to their own folders. Its record check ran last and
compared 20 figures with ``runs/signoff.csv`` as S8 had written it (setup
+0.013324 ns, hold +0.005094 ns, power 133.843 mW, ...): all within 2%.
``signoff/pending`` was empty for both runs.

The release commit adds S8's record (``runs/signoff.csv``), this record,
the documents, and the hand-off scripts of commit adc89c6 to 4ffb4a3; the
flow up to the GDS, the RTL, constraints, bench and limits are 4ffb4a3's.
The README names the commit and its tag, ``v1.1``.

Verdicts
--------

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

Release 1.1 passes the release bars. The project's own clock check still
fails on S8's database (mean insertion 393.1 ps and skew 54.5 ps at SS
against about 300 ps and under 50 ps); it is not a sign-off check, and the
README lists it with its cause.

Release views
-------------

Built from S8's final database with the hand-off scripts of commit adc89c6
(``make -f flow/handoff.mk handoff FLOW_THREADS=4`` with ``IBA_BUILD`` set to
S8's build folder, beside S8's sign-off run), then ``make handoff-check``
and ``make handoff-faults`` after it::

  LEF CHECK PASS      1458 of 1458 DEF signal ports agree in layer and rectangle
  LIBERTY CHECK PASS  slow: 1684 setup, 1684 hold arcs within 0.01 ps, 2396 clock-to-output within 3.6 ps;
                      rst_n and bist_start without arcs, 310.6 ps inside their 500 ps bound
  LIBERTY CHECK PASS  fast: the same arcs, clock-to-output within 2.6 ps, bound margin 405.7 ps
  SDC CHECK PASS      func, shift and capture at SS and FF: sign-off's slack at every endpoint to 0.01 ps
  handoff-faults: every broken input was caught (15 cases)

The pin order (``doc/pin_order.rst``) and grid description (``doc/grid.rst``)
were generated from S8's DEF and pass their cross-checks; the drop at peak
load is in ``ir_peak_s8.rst``. BIST on the final netlist, scan shift through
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
