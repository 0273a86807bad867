Srirangam-IBA status
====================

The block is at release 1.2, commit d15c73a, whose database is that of run S11 (``make
signoff`` from an empty build folder at commit 03079ae, both ECO rounds,
SIGNOFF PASS with 28 passed). Release 1.1 is commit c0c7f3b, the database
of run S8. Every figure below is from S11 unless it names another run, and
``runs/signoff.csv`` holds S11's sign-off figures.

The RTL is frozen. Every unit is written at full size, the bench passes all
twelve runs, and the outline was set at RTL freeze so that cells, taps and
macros fill 52% of a 310.6 x 220.3 um core (run P3). After freeze an RTL
change needs a reason from a report, a review or a failing test. Release
1.2 gates the clock of the control registers; its reason is S8's power
table, and its plan was reviewed before it (design review, findings G1 to
G11). Release 1.3 changes the port arbiter and loads the POOL limit with
the POOL write (interface, sections Arbitration and Events that meet on one
resource). The arbiter now refills every backlogged port with every grant
to a port with no deficit left, and takes the eligible port of the highest
deficit rank, so that bytes follow the quanta and, while at least one
lane has a credit in every cycle, a port that its reads hold back sends one
cell every two cycles. The bench runs ``port_shares``, ``port_caps``, ``lane_rates`` and
``pool_window`` each failed on the RTL before its change and pass after
it.

Release 1.3 in progress
-----------------------

Release 1.3 makes the base layers ready for a production hand-off and for
metal-only changes: a clock tree within the plan's budget, fewer hold
buffers, spare cells and a flow that repeats (note *Clock tree, hold
buffers and spare cells: release 1.3 plan*, reviewed before it was built:
design review, T1 to T5 and R1 to R19). It is not cut. What has landed:

- Mirroring of the tree stage runs in a session of its own, and two runs
  from S11's placement gave identical databases through the detailed route
  (repeatability record, RPA and RPB).
- One table of target latencies by clock group, read by the tree, the ECO
  and the project's clock check, which now measures each pin's deviation
  from its target.
- The clock-path transition limit of 60 ps in every mode's SDC, and the
  project's check ``own-clock-slew`` at every tree pin, corner and mode
  (S11: 145.1 ps at SS, fails).
- 93 groups of spare cells (1,209 cells, 173.6 um2, 1.450 uW of leakage at
  TT) at a stage of their own; CI's early check, the flow's checks, the
  tree stage, and sign-off's structure, equivalence and RTL checks pass with
  them (the last three on a trial database from S11's final one).
- Hold buffers counted by class (``make hold-classes``).
- The bench reads the queue thresholds back and checks pause against each
  queue's own threshold: 27 of 30 and 18 of 20 mutants on S11's draw, with
  mutant 106 killed.

Tree designs C29 to C34 ran from one placement each (record *Clock tree of
release 1.3*), and the first whole run, W1 at commit 924f2b4 (record *Run
W1*), was stopped in its detailed route; no tree of release 1.3 has been
extracted, and none has been signed off. On global routes C31's tree reads
a skew of 46.2 ps and an insertion of 374.0 ps at SS (S11's tree: 66.9 ps
of skew at its global route). What limits the tree on the routes:

- The double-width, double-spacing rule on M6 and M7 sends upper-level
  nets round on M5: their routes are 1.5 to 2.2 times the estimate's
  length, the worst upper-level wire delay at SS rises from 13.1 to 28.0
  ps, and the subtrees below move with them (port 4's write registers 59
  ps later at global route than on the estimate). Setup before the global
  route's repair reads -77.1 ps with the rule and -38.6 ps without it.
- The designed offset of the write registers (30 ps at SS) saves about 330
  hold buffers on the write data at the tree stage and adds about 990 on
  the write registers' own inputs at global route (W1: 5,316 hold buffers
  after global route, S11 3,933).
- Routability after the global route's hold repair: W1 carried 5,290 hold
  buffers after it (S11: 3,933), many at the data SRAMs' pins; legalizing
  them moved cells up to 36 um and the nets routed again took long detours
  (setup -1448.9 ps in W1R; a fresh global route of that database read
  -422.4 ps with overflow at the SRAM pins). The stage now stops when that
  step costs more than 30 ps of setup, and its clock-slew rounds move only
  the tree cells they change.
- The mean insertion, about 374 ps on global routes, is set by the trunk
  (133 ps to the root) and the latest free subtree.

C35 (no write register offset, double width without double spacing, from
W1's placement) took these into the flow, and W2, the second whole run, ran
it at commit f9a7a64 with the RTL repairs and the SRAM check derates (record
*Run W2*). At global route it added 1,059 hold buffers and ended at setup
+10.0 ps and hold +1.9 ps; the detailed route ended with 0 router
violations, and both ECO rounds routed. Sign-off failed on two checks.
Setup missed by 4.9 ps at SS on lane 1's data registers, a path through
both port decisions and lane 1's select. The DRC found 160 markers in the
148 windows that it checked, each beside a double-width clock wire on M6 or
M7, a width that the kit forbids; the flow now draws clock nets at the
default width, which C36 took through the tree stage and global route from
W2's placement. Hold met the SRAM check derate (+2.3 ps at FF), and W2's
tree read a skew of 57.4 ps and a mean insertion of 382.3 ps at SS, with 7
tree pins over the clock-path slew limit (64.74 ps).

Status by class
---------------

The classes below are release 1.2's.

In S11 every sign-off check passes: lock, DRC, LVS, routing, IR, power,
electrical, slack, clocks, equivalence, crossings, gate-level simulation,
mutants, coverage and the netlist checks.

- Setup: closed in S11, +13.6 ps at SS (S10: -6.8 ps; S9: -1.5 ps; S8:
  +13.3 ps). On the routed extraction S10's data SRAMs were clocked 17 to
  36 ps before the registers' mean, and their address inputs set its worst
  path; since commit df7475a the first ECO round delays such an SRAM's
  clock by one BUFx2, and in S11 all six data SRAMs lie within 12 ps of the
  mean. The second round repairs on the extraction of the first round's
  route (commit 6470d9b); in S11 it read +12.5 ps there.
- Hold: closed, +5.2 ps at FF, +13.1 ps at TT, +16.9 ps at SS (S8: +5.1 ps).
- Electrical: closed, no pin over a limit. The worst slew is 309.6 ps
  against 320 ps at SS (S8: 293.5 ps).
- Clock slew at TT: closed, 44.7 ps with 0 of 22,418 clock pins over
  (S8: 35.8 ps).
- Power: standard cells 50.11 mW on sign-off's window at TT against 62.35
  mW in S8 (-19.6%, target at most 53 mW), total 121.5 mW (power table of
  S11). Cell area 17,375 um2 (cap 17,492 um2).
- Clock structure: open (below). S9 to S11 are C25's tree, S8 and S7 C19's.
  S6 on C13's tree read 407.5 ps and 64.3 ps, and S3 on the tree builder's
  tree 507.7 ps and 66.9 ps.
- Routing time and memory: closed. The whole ``make signoff`` took 3 h
  58 min from an empty build folder in S11 (aim: about five hours; S8: 3 h
  37 min), of which the flow to GDS took 2 h 7 min. The detailed route took
  27 min at a 20.5 GB peak with 12 threads (R5: 2 h 05 min at 47.6 GB). The ECO routes the
  repaired design in a DEF session (S8: 1,092 nets, then 171 in the second
  round, 21.1 GB peak) and the database joins its wires. Sign-off's routing
  check takes 1 h 44 min of the run.
- Mutants (27 of 30 drawn, 18 of 20 control, bar 26 and 14) and the table of
  cells by unit (plan, section Cells by unit): closed earlier.

Open items
----------

- Release 1.3 is not signed off. W3 (record *Run W3*, commit 214ba6c)
  passed every sign-off check, and its verdict failed only on a pending row
  for the routing check that had nothing under it, now removed. The port
  arbiter was changed twice after W3 (commits 2bd1c58 and f8ddd93). W4, the
  run of the first, was ended after its detailed route (record *Run W4*),
  and the layout and sign-off of the present RTL are W5's (record *Run
  W5*), which is in progress. Each ECO round's
  repair reads the nets it changes on placement estimates, which on this
  block are optimistic for buffered nets with many loads (W3: +20 ps
  estimated, -35 ps extracted, twice on lane 1's select and once on port
  5's scheduler deficit); the split ECO after the third round splits such
  nets by location.
- The own clock checks fail on W3: mean insertion 392.4 ps and skew 80.7
  ps at SS, and 13 tree pins over the 60 ps clock-path slew limit (67.39
  ps at SS, none over at TT and FF).

- Clock insertion and skew. The project's own clock check fails on S11
  with a mean insertion of 373.7 ps and a skew of 81.6 ps at SS, against the
  plan's about 300 ps and under 50 ps (67.2 ps at TT, 60.4 ps at FF); S8
  read 393.1 ps and 54.5 ps. The port registers are within 25.3 ps of the
  mean, against 30 ps. ``make signoff`` ends with exit status 2 on it, after
  sign-off's PASS. The latest registers are port 5's queue heads behind
  one-level gates that drive five leaves at about 119 ps of slew, the
  earliest port 0's admission counters (clock tree record of the gated
  design, section Late queue heads). C28, with stronger gates for the
  heaviest one-level gates, took the estimated skew from 66.9 to 45.1 ps at
  global route; it was not routed in detail and is not in the flow. Three
  designs of tree before it (C6 and C7, C8 to C14, C15 to C19) have not met
  the mean. Sign-off's clock items pass (clock slew 44.7 ps at TT, port skew
  25.3 ps at SS), and a top level takes the insertion from the hand-off
  views.

Known weaknesses
----------------

These are known from the runs and reviews.

- Sign-off builds its bench without ``--assert``, so the RTL's immediate
  assertions, among them those on the clock gate enables, run only in the
  project's own check ``own-gate-assertions``.
- Sign-off's mutant draw on the present RTL and bench (26 of 30 drawn, 18
  of 20 control; the bar is 85%, so one more survivor would fail it) leaves
  six survivors. Three are
  equivalent in effect by reading the RTL, which sign-off's proof did not
  settle: the quantum clamp compared with 33 instead of 32 (both store 32
  for a write of 32), the ingress FIFO's full compare with one bit stuck at 0
  (the fill never passes the depth), and the admission unit's request flag
  left out of reset (the register bus is idle through the minimum reset of 8
  cycles, so the flag is low before reset ends). Two control mutants
  survive as well. Port 0's data SRAM wrapper with its reset register
  inverted stays in reset outside reset, so the self-test never reaches that
  macro, and the macro models hold no fault to report. A read slot taken in
  the scheduler's reset can act in the first cycle of reset only, while the
  units it feeds are in reset too. No bench run observes either. The sixth,
  new with the rank arbiter, is the second decision with one comparison's
  term for another port not being staged stuck at 1 (``rtl/iba_lanes.sv``,
  function ``highest``): after a first grant to port 3, a staged port 2
  that outranks port 4 no longer keeps port 4 from the second grant. A third
  ``lane_rates`` row (quanta 32, 32, 96, 2047, 32, 32, lane 1 at 50%) fails
  with it (port 4 12.24% against 9.49%) in a private build of the mutated
  netlist and passes without it; sign-off's draw has not been run again
  with that row. A port-level mutant, port 4's backlog flag stuck at 1,
  survived the first draw and is now caught by ``port_shares``.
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
- About half of the hold buffer chains of the clock tree stage (1,228 of
  3,284 in C25) delay the data SRAMs' write data, whose model asks for 50 ps
  of hold, because the write registers and the SRAMs are clocked at the same
  mean arrival (record of the gated clock trees).

- The ECO stage routes again the nets of every cell beside a repaired one
  (683 of S8's 1,092 nets in the first round), so that pins keep their
  access points. Those nets come back with other wires than the repair
  read. Since commit 5d5aef0 every route attempt has a session of its own
  and the stage stops on a marker that holds on the joined wires; S10's
  rounds ended with 0 router violations. S10's first round stopped on three
  pins without access points (scan enable and scan input pins of registers
  beside repaired cells) and routed at the fourth of five attempts, about 7
  minutes an attempt; since commit e0f2fc6 up to eight attempts are made and
  the second round starts with the first round's stopped pins released. In
  S11 the first round stopped on two scan enable pins and routed at the
  third attempt, the second stopped once and routed at the second, both
  with 0 router violations. The cause of those pins' lost access was not
  traced.
- Runs of one commit do not repeat from the clock tree stage on. Detailed
  placement numbered the scan enable tree's buffers in an order of memory
  addresses (S7 and S8), fixed in commit 5d5aef0: S10 and S11 are identical
  through detailed placement. The clock tree stage's mirroring
  (``optimize_mirroring`` in the session that built the tree) then gave one
  of several results for the same database (three cells mirrored otherwise
  between S10 and S11), and the routers amplify it: the detailed route's
  extraction read -44.5 ps in S10 and -6.7 ps in S11. From a written
  database, in a session of its own, the mirroring repeated every time; that
  change is not in the flow of release 1.2 (repeatability record). The ECO
  repairs each run on its own extraction with 20 ps of setup margin.
- Clock insertion and skew miss the plan's budget (above). At SS a BUFx24
  stage with 50 um of wire takes about 30 ps, and the farthest registers are
  about 405 um from the clock pin on the west edge, so a tree that reached
  them along a straight path in such stages would arrive at about 300 ps.
  C19's tree also needs about 2,900 more hold buffers at the clock tree
  stage than C13's (S8: 3,392 there and 1,013 at global route; S11 with
  C25's tree: 2,868 and 1,065, 4,143 in the end).
- The design is about twice the planned size: 105,054 cells at synthesis in
  S11 (S8: 106,905), 22,418 of them flip-flops (22,416 scan flip-flops and the two of the
  reset synchronizer), against the plan's estimate of 50,000 cells. The
  plan's table of cells by unit (``make cells-table``) accounts for it:
  ingress 27%, admission 19%, scheduler 16%, queue and free map 10% each.
- A stage's stamp holds the checksums of its inputs with their absolute
  paths, so a checkout in another folder builds every stage again, even with
  a copy of the build folder. The project's checkout is always at the same
  place, so a later session reuses its stages.
- S8 (release 1.1) shared the machine with hand-off sessions from placement
  on, and its release run ran beside its sign-off run rather than after it.
  For release 1.2 the release run and the hand-off views followed S11's
  sign-off run, at S11's commit; S11 shared the machine with experiment
  sessions of 1 to 4 threads (record of S11).
- Sign-off's power adds the specification's SRAM figures (4.5 mW a data
  SRAM, 1.2 mW a link SRAM, 34.2 mW in all) to the power that the SRAMs'
  Liberty views already carry (S8's IR record). If the figures were meant as
  the whole SRAM power, S8's 133.8 mW (71.5 mW of it in the SRAMs) overstates
  it by about 36 mW.
- The head of scan chain 0 is the first stage of the ``bist_start``
  synchronizer. Sign-off's crossings check passed with it there.
- The Murphi port model lets the MAC start a packet one edge later than the
  interface allows, so it checks a looser MAC than the interface's.
- With Verilator's random start-up values, RTL assertions fire in the first
  cycle, before reset takes effect. The sign-off bench runs are not affected.
- The new shift SDCs name 536 pins by case analysis, and only OpenSTA has
  read them.
- The bench's ``lanes`` run measures queue shares at the lanes, and counts
  cells that were read while only one of the two queues held cells. At the
  shipped staging depth of 2 it passes; at depth 3, built from a private copy
  of the bench since sign-off allows no parameter override, it reads 128
  bytes against 127 (port 0, queue 4) since the port arbiter's change, which
  moves when those staged cells leave.
