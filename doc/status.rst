Srirangam-IBA status
====================

The block is at release 1.1, commit c0c7f3b, whose database is that of run
S8 (``make signoff`` from an empty build folder at commit 4ffb4a3, both ECO
rounds). Every figure below is from S8 unless it names another run, and
``runs/signoff.csv`` holds S8's sign-off figures.

The RTL is frozen. Every unit is written at full size, the bench passes all
eleven runs, and the outline was set at RTL freeze so that cells, taps and
macros fill 52% of a 310.6 x 220.3 um core (run P3). After freeze an RTL
change needs a reason from a report, a review or a failing test. The one
change since release 1.1 is the clock gating of the control registers, for
release 1.2, whose reason is S8's power table and whose plan was reviewed
before it (design review, findings G1 to G11).

Status by class
---------------

In S8 every sign-off check passes: lock, DRC, LVS, routing, IR, power,
electrical, slack, clocks, equivalence, crossings, gate-level simulation,
mutants, coverage and the netlist checks.

- Setup: closed in S8, +13.3 ps at SS (S7: -6.7 ps; S6: +14.9 ps; S2:
  -46.8 ps). The ECO's first round reads the nets it changes on placement
  estimates, and these read this block's routed wires optimistic. S7 missed
  because of a split net estimated at 10.2 ps of wire delay that took
  22.3 ps routed. The second round repairs on the extraction of the first
  round's route (commit 6470d9b). In S8 it read -10.9 ps there and repaired
  to +13.3 ps.
- Hold: closed, +5.1 ps at FF, +12.0 ps at TT, +18.2 ps at SS (S7: +4.9 ps;
  S6: -27.5 ps; S2: -108.7 ps).
- Electrical: closed, no pin over a limit. The worst slew is 293.5 ps
  against 320 ps at SS (S7: 314.3 ps; S6: 8 pins over; S2: 415 pins over).
- Clock slew at TT: closed, 35.8 ps with 0 of 22,418 clock pins over
  (S2: 100.3 ps, 97 pins over).
- Clock structure: open (below). S8 and S7 are C19's tree. S6 on C13's tree
  read 407.5 ps and 64.3 ps, and S3 on the tree builder's tree 507.7 ps and
  66.9 ps.
- Routing time and memory: closed. The whole ``make signoff`` took 3 h
  37 min from an empty build folder (aim: about five hours), of which the
  flow to GDS took 1 h 53 min. The detailed route took 26 min at a 20.3 GB
  peak with 12 threads (R5: 2 h 05 min at 47.6 GB). The ECO routes the
  repaired design in a DEF session (S8: 1,092 nets, then 171 in the second
  round, 21.1 GB peak) and the database joins its wires. Sign-off's routing
  check takes 1 h 44 min of the run.
- Mutants (27 of 30 drawn, 18 of 20 control, bar 26 and 14) and the table of
  cells by unit (plan, section Cells by unit): closed earlier.

Open items
----------

- Clock insertion and skew. The project's own clock check fails on S8 with
  a mean insertion of 393.1 ps and a skew of 54.5 ps at SS, against the
  plan's about 300 ps and under 50 ps (46.9 ps at TT, 46.3 ps at FF). The
  port registers are within 23.2 ps of the mean, against 30 ps. ``make
  signoff`` ends with exit status 2 on it, after sign-off's PASS. Three
  designs of tree (C6 and C7, C8 to C14, C15 to C19) have not met the mean.
  Their latest path takes 12 to 13 cells where about 10 would reach the
  farthest registers, 405 um from the clock pin, and the balance delays the
  rest to it (runs C8 to C19 and R11 to R16). Sign-off's clock items pass
  (clock slew 35.8 ps at TT, port skew 25.1 ps at SS), and a top level takes
  the insertion from the hand-off views.
- Release 1.2 is in progress, two of its three attempts used. S9 met the
  power and area targets but stopped in the second ECO round's repair
  (RSZ-0074), which left setup at -1.5 ps (record of S9). S10, the second,
  ran both ECO rounds with the flow of commit 9612683 (the repair's fallback
  after RSZ-0074, fresh ECO route sessions, repeatable placement) and is not
  signed off: setup missed by 6.8 ps at SS on port 5's data SRAM address,
  with every other sign-off check passing (record of S10). On the routed
  extraction the data SRAMs are clocked 17 to 36 ps before the registers'
  mean, and their inputs have the least setup slack of the block while their
  outputs have at least 220 ps; since commit df7475a the ECO's first round
  delays such an SRAM's clock by one BUFx2 (timing ECO record, runs E13 to
  E17; on S10's route E16 read setup +15.8 ps at SS in sign-off, with one
  hold miss of 0.2 ps; E17, with the clock moved in the first round only,
  passed sign-off's slack and electrical checks at +15.7 ps and +4.9 ps). The clock
  skew stays at 93.8 ps at SS (S10), set by the one-level gates of port 5's
  queue heads (clock tree record of the gated design, section Late queue
  heads). The third attempt, the release run and the hand-off views on its
  database at the release commit remain.

Known weaknesses
----------------

These are known from the runs and reviews.

- Sign-off builds its bench without ``--assert``, so the RTL's immediate
  assertions, among them those on the clock gate enables, run only in the
  project's own check ``own-gate-assertions``.
- Two mutants of the gated RTL survive sign-off's draw where a gate closes
  over their effect: a free-map group stuck in the taken mask (drawn, 30)
  and a threshold write condition stuck at 1 (control, 106). The first is
  caught by the free map's gate assertion in the own check; no bench test
  reads the thresholds in a way that catches the second, and the bench is
  locked for release 1.2.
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
  the second round starts with the first round's stopped pins released. The
  cause of those pins' lost access was not traced.
- Runs of one commit did not repeat: detailed placement numbered the scan
  enable tree's buffers in an order of memory addresses, and the detailed
  route, which repeats on an identical database, then took other paths (S7
  and S8: 17 um and 160 vias apart). Fixed in commit 5d5aef0. S10, the first
  whole run with the fix, gave S9's clock tree stage figures exactly (2,868
  hold buffers, -0.88 ps after its repair), but its databases differ from
  S9's byte for byte from detailed placement on (S9's flow predates the
  fix, which changes the buffers' numbering), and its detailed route read
  -44.5 ps on its extraction against S9's -40.8 ps. Two whole runs of one
  commit with the fix have not been compared.
- Clock insertion and skew miss the plan's budget (above). At SS a BUFx24
  stage with 50 um of wire takes about 30 ps, and the farthest registers are
  about 405 um from the clock pin on the west edge, so a tree that reached
  them along a straight path in such stages would arrive at about 300 ps.
  C19's tree also needs about 2,900 more hold buffers at the clock tree
  stage than C13's (S8: 3,392 there and 1,013 at global route).
- The design is about twice the planned size: 106,905 cells at synthesis in
  S8, 22,418 of them flip-flops (22,416 scan flip-flops and the two of the
  reset synchronizer), against the plan's estimate of 50,000 cells. The
  plan's table of cells by unit (``make cells-table``) accounts for it:
  ingress 27%, admission 19%, scheduler 16%, queue and free map 10% each.
- A stage's stamp holds the checksums of its inputs with their absolute
  paths, so a checkout in another folder builds every stage again, even with
  a copy of the build folder. The project's checkout is always at the same
  place, so a later session reuses its stages.
- S8 shared the machine with hand-off sessions from placement on, and its
  sign-off run with S8's hand-off views and the release run, so its stage
  times are those of a shared machine. The release run ran beside S8's
  sign-off run rather than after it, and read the record that S8 wrote at
  its end.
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
