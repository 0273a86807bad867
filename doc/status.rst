Srirangam-IBA status
====================

Release 1.2 is commit d15c73a, the database of run S11 (``make signoff``
from an empty build folder at commit 03079ae, both ECO rounds, SIGNOFF PASS
with 28 passed). Release 1.1 is commit c0c7f3b, the database of run S8.

Release 1.3 is not cut. Its RTL, constraints and flow are laid out by run
W6 (the flow at commit 4e4aaef from an empty build folder, ``make eco4``
then ``make signoff SIGNOFF_FLAGS=--record``, record *Run W6*), whose
verdict is SIGNOFF PASS with 28 passed (not applicable: frozen, antenna,
rebuilt, levels, faults, record). Every figure below is W6's unless it
names another run, and ``runs/signoff.csv`` holds W6's sign-off figures.

The RTL is frozen: after freeze a change needs a reason from a report, a
review or a failing test. Every unit is written at full size, and the
outline was set at RTL freeze so that cells, taps and macros fill 52% of a
310.6 x 220.3 um core (run P3).

Against release 1.2, release 1.3 changes:

- The port arbiter (interface, section Arbitration). A refill credits every
  backlogged port its quantum with every grant to a port with no deficit
  left, and a decision takes the eligible port of the highest deficit rank,
  so that bytes follow the quanta and, while at least one lane has a credit
  in every cycle, a port that its reads hold back sends one cell every two
  cycles.
- The POOL limit is loaded with the POOL write (interface, section Events
  that meet on one resource).
- The SRAMs' setup and hold checks are derated by 10% in every mode's SDC
  (plan, section Timing budgets: 55 ps at a data SRAM's write enable).
- The clock tree: one table of target latencies by clock group, read by the
  tree, the ECO and the project's clock check; the clock-path transition
  limit of 60 ps in every mode's SDC with the project's check
  ``own-clock-slew``; clock nets at the default width (note *Clock tree,
  hold buffers and spare cells: release 1.3 plan*).
- 93 groups of spare cells (1,209 cells) and their list
  (``doc/spare_cells.csv``, ``make spare-list``).
- Hold buffers counted by class (``make hold-classes``).
- Three ECO rounds on the routed database (the third repairs only a miss)
  and a split ECO for high-fanout nets on paths that still miss setup. The
  first round also repairs the clock nets over the clock-path slew limit
  less 2 ps on the extraction, by a larger driver or a twin driver.

The bench runs ``port_shares``, ``port_caps``, ``lane_rates`` and
``pool_window`` each failed on the RTL before its change, and pass in W6's
sign-off run.

Status by class
---------------

Every class below is from W6's sign-off run and the own checks run beside it.

- Setup: closed; +5.62 ps at SS (func and capture), +160.1 ps at TT, +218.7 ps at FF; shift +4.6 ns.
- Hold: closed with the SRAM checks derated by 10%; +3.90 ps at FF, +11.07 ps at TT, +23.15 ps at SS in every mode.
- Electrical: closed; 0 pins over Liberty's and the SDC's limits in sign-off (worst slew 290.7 of 320 ps at SS, capacitance 19.77 of 23.04 fF), and 0 tree pins over the SDC's clock-path limit of 60 ps in the project's check ``own-clock-slew`` (59.18 ps at SS, 54.28 ps at TT, 54.57 ps at FF, 27,557 pins in func, shift and capture).
- Clock slew at TT: closed; 43.91 ps at the register clock pins (at most 60), port skew 23.8 ps at SS (at most 50).
- Power and area: 122.21 mW on sign-off's window at TT, 50.65 mW of it in standard cells; standard-cell area 17,777 um2, over release 1.2's bar of 17,492 um2 (the growth has not been broken down by cause); static IR drop VDD 1.49%, VSS 1.31%.
- Clock structure: open (below).
- Routing time and memory: the flow took 3 h 8 min to the split ECO and sign-off 2 h 19 min on 15 cores (record *Run W6*).
- Mutants and coverage: closed; lines 100%, branches 99.7%; 27 of 30 mutants and 18 of 20 control (below).

Open items
----------

- Sign-off of the present RTL is closed: W6 ends in SIGNOFF PASS. Its hand-off views are built from its final database; ``make handoff-check`` passes the LEF, and its timing model and SDC checks and ``make handoff-faults`` on W6 had not ended when this note was written (record *Run W6*).
- Clock insertion and skew. The project's own check fails on W6:
  insertion 381.8 ps and skew 53.4 ps at SS (``own-clock-budget``; 32 of
  1,650 write registers outside their window). It stands in
  ``signoff/pending``. The plan asks for a mean insertion of about 300 ps
  (250 to 350) and a skew under 50 ps at SS. Sign-off's clock items pass
  (clock slew at register pins, port skew), and a top level takes the
  insertion from the hand-off views. ``make signoff`` ends with a failure
  status on this check after sign-off's verdict.
- The release 1.3 plan's own targets for the base layers (note *Clock
  tree, hold buffers and spare cells: release 1.3 plan*) are missed in
  three places. The mean insertion is 381.8 ps at SS against at most
  350 ps. The clock nets keep the default width and spacing on M5 to M7,
  where the layer target asks for double width and spacing on M6 and M7:
  double width breaks the kit's width rules M6.W.3 and M7.W.3, and a rule
  of three times the minimum width has not been tried. W6 ends with
  4,826 hold buffers (W5: 4,276), against the plan's aim of 3,350 and the
  target of half of release 1.2's 4,143, about 2,070, which the plan
  judges out of reach of its means (1,786 on the data SRAMs' write data, 853 on scan inputs, 1,763 on other register inputs, 424 on SRAM pins; ``make hold-classes``). The ECO rounds added 658 of them in W6 and 108 in W5; the cause of the difference has not been measured.
- Repeatability: W5's third and fourth starts, each from an empty build folder on a machine of its own, gave the same final DEF, the same ECO rounds and the same sign-off figures (record *Run W5*). W6's second start, from an empty build folder in a fresh clone on a new machine, reached the GDS with the first start's figures at every stage and the same final DEF (SHA-256 6f62eeaf50e7d38c), and was ended with the session before its sign-off run; W6's sign-off figures have been made once (record *Run W6*, section *Second start*).
- Release 1.3 is not cut: the release run (``signoff run --release``) has
  not been made on W6.

Known weaknesses
----------------

These are known from the runs and from reading the RTL, the bench and the
flow.

- Sign-off builds its bench without ``--assert``, so the RTL's immediate
  assertions, among them those on the clock gate enables, run only in the
  project's own check ``own-gate-assertions``.
- Sign-off's mutant draw on W5's RTL and bench catches 27 of 30 mutants
  and 18 of 20 control mutants (bars 85% and 70%), so two more survivors
  would fail it. Sign-off lists three more as proved equivalent. Of the
  five survivors, three are
  equivalent in effect by reading the RTL, which sign-off's proof did not
  settle: the quantum clamp compared with 33 instead of 32 (both store 32
  for a write of 32), the ingress FIFO's full compare with one bit stuck at
  0 (the fill never passes the depth), and the admission unit's request
  flag left out of reset (the register bus is idle through the minimum
  reset of 8 cycles, so the flag is low before reset ends). Two control
  mutants survive: port 0's data SRAM wrapper with its reset register
  inverted stays in reset outside reset, so the self-test never reaches
  that macro, and the macro models hold no fault to report; and a read
  slot taken in the scheduler's reset can act in the first cycle of reset
  only, while the units it feeds are in reset too. No bench run observes
  either.
- The bench run ``lane_rates`` is measured with one seed, and its expected
  shares follow the lane rate that the seed's credits give. A read-limited
  port must reach 0.49 cells a cycle; at STAGE_DEPTH 2 port 4 reaches
  0.4993. The credits that the pipeline's limit held back are counted at
  the lane's average rate, not from its draws. In the second row the ports
  with 17-byte cells also send one-cell packets.
- The bench run ``port_caps`` has little margin in two places. A MAC sends
  at most one beat a cycle, half a cell, which is exactly a port's read
  cap, so a port whose quantum asks for more than a quarter keeps only the
  cells it queued in the warm-up (4 to 6 at the fewest in the window); if
  it ran empty, the run's check that no port runs empty would fail with a
  correct arbiter. Such a port sends exactly 25.00%, and the bench fails a
  share above 25%, so lanes slightly below 2.0 cells a cycle would fail it
  too. The bench checks two rows of quanta; thirty random sets in a private
  build of the bench (STAGE_DEPTH 2) were within 0.52 points of the
  expected shares, the worst a port held to 25% that sent 24.48%.
- The bench's ``lanes`` run measures queue shares at the lanes, and counts
  cells that were read while only one of the two queues held cells. At the
  shipped staging depth of 2 it passes; at depth 3, built from a private
  copy of the bench since sign-off allows no parameter override, it reads
  128 bytes against 127 (port 0, queue 4).
- The ECO's timing estimate is optimistic on high-fanout nets: it reads the
  extraction, and the nets it routes again come back with other wires. The
  ECO routes again the nets of every cell beside a repaired one, so that
  pins keep their access points (2,998 of the 4,486 nets of W6's first
  round). The route stops on pins that lost their access points and is
  tried again with them released (W6's first round routed at its second
  attempt); the cause of the lost access was not traced.
- Two clock drivers at their largest size stay over the global route's
  slew bound of 58 ps (port 1's write gate, 65.9 ps, and ``clkbuf_port``,
  64.0 ps, on global routes); the first ECO round gives them twins on the
  extraction. Only that round repairs clock nets: a net that a later round
  takes over the limit is not repaired, and W6's worst clock-path pin,
  59.18 ps at SS, is 0.82 ps under the limit.
- The first ECO round reads a net that lost loads to a twin on an
  extraction that still holds the wires to those loads (pessimistic), and
  the twin's nets on placement estimates, until the second round's
  extraction.
- The first ECO round's delay ahead of a write gate goes ahead of the
  gate's twins from the ECO (``_slew``) but not of a twin from the tree
  stage (``_split``, port 5's write gate in W6); port 5's data SRAM clock
  was not delayed in W6.
- The design is about twice the planned size: 106,543 cells at
  synthesis in W6, 22,466 of them flip-flops (22,464 scan flip-flops and
  the two of the reset synchronizer), against
  the plan's estimate of 50,000 cells. The plan's table of cells by unit
  (``make cells-table``) accounts for it: ingress 27%, admission 19%,
  scheduler 16%, queue and free map 10% each.
- A stage's stamp holds the checksums of its inputs with their absolute
  paths, so a checkout in another folder builds every stage again, even with
  a copy of the build folder.
- Sign-off's power adds the specification's SRAM figures (4.5 mW a data
  SRAM, 1.2 mW a link SRAM, 34.2 mW in all) to the power that the SRAMs'
  Liberty views already carry. If the figures were meant as the whole SRAM
  power, sign-off's total overstates it by about 36 mW.
- The head of scan chain 0 is the first stage of the ``bist_start``
  synchronizer. Sign-off's crossings check passes with it there.
- The Murphi port model lets the MAC start a packet one edge later than the
  interface allows, so it checks a looser MAC than the interface's.
- With Verilator's random start-up values, RTL assertions fire in the first
  cycle, before reset takes effect. The sign-off bench runs are not affected.
- The hand-off shift SDCs of W6 hold 2,510 pins by case analysis (the pins
  that ``scan_en`` reaches), and only OpenSTA has read them.
