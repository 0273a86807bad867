Release run REL12: release 1.2 on S11's database
================================================

Release 1.2 is commit d15c73a. It is cut from the database of run S11 (``signoff_s11.rst``):
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 03079ae
with an empty build folder, synthesis to GDS with both rounds of the timing
ECO, then the whole sign-off run and the own checks, in 3 h 58 min on this
machine, ending with SIGNOFF PASS (28 passed). After that run had ended,
in the same clone and at the same commit, the release run was::

  signoff run signoff/iba.toml -j 10 --release --out build/signoff/iba_release

on S11's final database, in 6,494 s (1 h 48 min, 01:37 to 03:25 UTC; S11
had ended at 01:36). Its record check compared 20 figures with S11's
figures in ``runs/signoff.csv``, as S11's ``--record`` had written them
(setup +0.013608 ns, hold +0.005202 ns, power 121.51 mW, ...): all within
2%. ``signoff/pending`` was empty for both runs.

Release 1.2 passes the release bars and is signed off. Sign-off passes
every check with no pending row.

The release commit adds S11's record (``runs/signoff.csv``), the run
records and the documents to 03079ae; the flow up to the GDS, the RTL,
constraints, bench, limits and hand-off scripts are 03079ae's, but for the
defaults of the hand-off document targets (``scripts/handoff/handoff_docs.mk``),
which now name S11's database and drop map, the values that were given on
the command line when the documents were made.

Verdicts
--------

S11's own sign-off run ended with::

  SIGNOFF PASS iba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Seconds are from the start of the release run::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    6 of 6 items passed, 49 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  bench        14 of 14 items passed, 75 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     5 of 5 items passed, 123 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  placement    4 of 4 items passed, 319 s
  PASS  gatesim      22 of 22 items passed, 327 s
  PASS  mutants      2 of 2 items passed, 443 s
  PASS  lvs          7 of 7 items passed, 454 s
  PASS  drc          3 of 3 items passed, 961 s
  PASS  rtl          6 of 6 items passed, 1097 s
  PASS  power        3 of 3 items passed, 2188 s
  PASS  crossings    7 of 7 items passed, 2224 s
  PASS  grid         7 of 7 items passed, 2340 s
  PASS  parasitics   3 of 3 items passed, 2669 s
  PASS  electrical   19 of 19 items passed, 2669 s
  PASS  slack        54 of 54 items passed, 2672 s
  PASS  corners      14 of 14 items passed, 2672 s
  PASS  ir           2 of 2 items passed, 2797 s
  PASS  macros       11 of 11 items passed, 5067 s
  PASS  exceptions   3 of 3 items passed, 6215 s
  PASS  constrained  26 of 26 items passed, 6216 s
  PASS  clocks       15 of 15 items passed, 6216 s
  PASS  sdc          29 of 29 items passed, 6217 s
  PASS  routing      5 of 5 items passed, 6494 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS iba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release views
-------------

Built from S11's final database in S11's clone after its sign-off run
(``make -f flow/handoff.mk handoff FLOW_THREADS=4``, then ``handoff-check``
and ``handoff-faults``), beside the release run. ``make handoff`` writes the
GDS, LEF, Liberty at SS and FF, SPEF, netlists and a stand-alone SDC for
each mode and corner, and ``make handoff-check`` compares each with the
block::

  LEF CHECK PASS      1458 of 1458 DEF signal ports agree in layer and rectangle; supply VDD M8 22, M9 31, VSS M8 22, M9 31
  LIBERTY CHECK PASS  slow: 1684 setup, 1684 hold arcs within 0.01 ps, 2396 clock-to-output within 4.34 ps;
                      rst_n and bist_start without arcs, 345.2 ps inside their 500 ps bound
  LIBERTY CHECK PASS  fast: the same arcs, clock-to-output within 3.23 ps, bound margin 421.6 ps
  SDC CHECK PASS      func, shift and capture at SS and FF: sign-off's slack at every endpoint to 0.01 ps
                      (func SS: 95,017 endpoints; setup +13.6 ps, hold +16.9 ps; func FF hold +5.2 ps)
  handoff-faults: every broken input was caught (15 cases)

All nine checks pass. The shift SDCs hold the 2,439 pins that ``scan_en``
reaches rather than the port (228 clock gate SE pins left free), so that
OpenSTA clocks the 18,688 registers behind the gates.

The pin order (``doc/pin_order.rst``) and grid description (``doc/grid.rst``)
were generated from S11's DEF after its sign-off run and pass their
cross-checks (``make pin-order-check``: 1,450 south pins in the
specification's order, 8 west pins with ``clk`` at mid-height; ``make
grid-description``: 12 cross-checks agree), and their fault targets reject
5 and 3 broken inputs. The drop at peak load is in ``ir_peak_s11.rst``
(VDD 1.50%, VSS 1.27%, and 1.87% and 1.59% at 1.25 times the power, against
3%). BIST on the final netlist, scan shift through all 12 chains and the
four-state reset check passed on S11's netlist, beside S11's sign-off run
(``signoff_s11.rst``). No view, netlist, GDS or SPEF is committed: ``make
signoff`` and ``make handoff`` at the release commit build them again.

Release 1.2 against release 1.1
-------------------------------

.. csv-table::
   :header: "Figure", "Release 1.1 (S8, REL11)", "Release 1.2 (S11, REL12)"

   "Sign-off run", "SIGNOFF PASS, 28 passed", "SIGNOFF PASS, 28 passed"
   "Release run", "SIGNOFF PASS, 29 passed", "SIGNOFF PASS, 29 passed, record 20 of 20"
   "Standard-cell power, sign-off's window at TT", "62.35 mW", "50.11 mW (-19.6%)"
   "Clock tree buffers, register internal power", "18.20 mW, 19.84 mW", "11.17 mW, 13.66 mW"
   "Total power (SRAMs)", "133.8 mW (71.5 mW)", "121.5 mW (71.4 mW)"
   "Standard-cell area", "17,492 um2", "17,375 um2"
   "Setup at SS, hold at FF", "+13.3 ps, +5.1 ps", "+13.6 ps, +5.2 ps"
   "Clock slew at TT, port skew at SS", "35.8 ps, 25.1 ps", "44.7 ps, 25.3 ps"
   "Clock mean and skew at SS (own check, fails)", "393.1 ps, 54.5 ps", "373.7 ps, 81.6 ps"
   "Registers on the free clock, clock gates", "9,972, 70", "3,730, 228"
   "Hold buffers at the clock tree stage, in the end", "3,392, 4,460", "2,868, 4,143"
   "Static drop at peak, VDD and VSS", "1.60%, 1.35%", "1.50%, 1.27%"
   "Mutants, drawn and control", "27 of 30, 18 of 20", "26 of 30, 16 of 20"

The power tables of both are in ``power_s8.rst`` and ``power_s11.rst``.

Not checked
-----------

- The hand-off views were built beside the release run, both after S11's
  sign-off run.
- Only OpenSTA has read the hand-off SDCs and models.
- The project's own clock check fails on S11 (373.7 ps, 81.6 ps at SS), as
  on S8; it is not a sign-off check, and ``make signoff`` ends with exit
  status 2 on it.
- Two whole runs of release 1.2's commit were not compared; S10 and S11,
  whose flows differ only in the ECO, first differ at the clock tree stage
  (repeatability record).
