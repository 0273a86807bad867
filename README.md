Srirangam-IBA
=============

Srirangam-IBA is the ingress buffer and arbiter for one group of six 100GbE
ports of a top-of-rack switch. Each port writes 128-bit beats as 32-byte
cells into its own 256 x 256 data SRAM and 256 x 32 link SRAM, the cells wait
in 48 linked-list queues (six ports by eight priorities) under per-queue and
per-port pause, and a two-level deficit-weighted round-robin arbiter sends
them on two 256-bit cell lanes. The block is lossless for MACs that obey
pause. It is one flat level, `iba`, in ASAP7 at 1.0 GHz with twelve SRAM
macros.

![Final layout, runs S1 and S2: SRAMs dark grey, each port in its own colour (darker: ingress, admission and free map; lighter: queue and scheduler), staging olive, lane unit pink, unnamed logic light grey](runs/layout_s1_final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`, sizes, floorplan
and clocking), the interface (`doc/interface.rst`, ports, protocols and
registers), the design review table, the protocol models and the integration
notes.

Status
------

The RTL is frozen: every unit is written at full size, the bench passes all
eleven runs, and the outline was set at RTL freeze so that cells, taps and
macros fill 52% of a 310.6 x 220.3 um core (run P3 in `runs/`). After freeze
an RTL change needs a reason from a report, a review or a failing test.

The block is **not signed off**. The first full pass has reached GDS, and
the whole sign-off run S2 (`make signoff ECO=0 SIGNOFF_FLAGS=--record`,
all checks in all three modes at SS, TT and FF) ended on the final database
with `SIGNOFF FAIL`: 24 checks passed, among them DRC, LVS, routing, power,
IR, crossings, constraints and the netlist checks; clocks failed; slack,
electrical and mutants were open (records in `runs/signoff_s2.rst`, figures
in `runs/signoff.csv`). That database has no timing ECO (`ECO=0`): the ECO
stage (`make eco`) meets setup and hold on estimates (run E1), but its
detailed route has not yet finished (runs E1 to E3 in `runs/timing_eco.rst`).

Since S2 the flow has changed at the placement, clock tree and routing
stages. Its first detailed route with the new placement (run R10) has 0
router violations. A partial sign-off run on it without the timing ECO (S3,
`runs/signoff_s3.rst`) passed structure, equivalence, placement, grid,
macros, parasitics, corners, DRC and LVS. The timing ECO then wrote its first
database (E5, `runs/timing_eco.rst`), and the whole sign-off run S4 on it
(`runs/signoff_s4.rst`) found timing nearly closed but failed DRC and LVS:
E5 routed only its repaired nets, with every other net frozen as special
wiring, and the router does not keep its spacing rules against special
wiring. The ECO now routes the whole repaired design (E6), whose database
passed DRC and LVS (S5). After S4 the clock tree stage builds a tree of the
project's own and the global route stage repairs with margins (runs C13 and
R12, `runs/clock_tree_own.rst`). Their detailed route (R14) took 39 minutes
with 0 router violations and a 20.3 GB peak (R10: 1 h 52 min, 42.5 GB), and
read setup -1.78 ps and hold -6.07 ps on its extraction before any ECO; no
sign-off run of it exists yet. Misses that
stand in `signoff/pending`:

- Slack (S4, E5's ECO with 5 ps margins): setup misses by 22.0 ps at SS on 7
  SRAM address inputs and hold by 20.9 ps at FF on 5 SRAM write data inputs
  (S3 without the ECO: -35.9 ps and -27.3 ps). The ECO's margins are now 20
  ps, and the global route stage repairs setup and hold with margins
  (R12: +9.5 ps and -2.6 ps on global routes); not yet signed off.
- Electrical (S4): 1 pin at 323.9 ps against the 320 ps slew limit at SS, on
  a scan input (S3: 64 pins). The ECO's slew margin is now 10%.
- Clocks (S4, on the tree builder's tree of C7): 18 clock pins over the 60
  ps clock slew limit at TT, worst 92.1 ps (S2: 97 pins). The flow's own
  tree (C13) reaches 39.3 ps at worst on its global routes, not yet judged
  by sign-off.

Closed since S2:

- Mutants: 27 of 30 drawn mutants caught (bar 26) and 18 of 20 control
  mutants, in `signoff run --only mutants` on the bench of commit 28eab5b.
  The bench now checks every byte of every lane beat, including the bytes past
  a cell's valid length that the interface now defines, and the queue quanta
  at the clamp bound. The three survivors cannot be shown by any input that
  the interface allows (a request register cleared by the bus master's own
  reset within the 8-cycle minimum, a clamp at 33 that stores the same value
  as one at 32, and a FIFO full test at a fill that credits never allow).
- One clock tree through the clock gates (run C6, `runs/clock_tree_gates.rst`):
  the gates and the SRAMs hang on a small tree of their own from a BUFx24
  root, each delayed to the free registers' mean. On placement estimates all
  70 gates and 12 SRAMs are within 12 ps of that mean and 98% of the register
  clock pins lie within 37 ps (S2's tree: 245 to 561 ps at SS), with 3,171
  hold buffers against 4,701.
- Scan enable reaches its 22,486 pins through a buffer tree built by location
  (run P4): 1,071 BUFx4 leaves of at most 24 pins, then BUFx12 levels.
- The staging registers are held on the lane side in stripes of rows (run P5,
  `runs/staging_region.rst`), as the plan places them. The staging-to-lane
  and lane output paths gained 64 and 97 ps at placement, and with the gated
  clock trees out of the SRAM channels the clock skew on global routes fell
  from 186 to 73 ps at SS and hold on global routes from -126 to -14.6 ps
  (runs R7 and R8).

- Hand-off for chip integration: stand-alone SDCs for each mode and model
  corner with the port budgets as numbers, and checks of the LEF, the timing
  models and the SDCs against the block (`make handoff-check`); the pin order
  and grid description generated from the final layout and checked against
  the specification (`doc/pin_order.rst`, `doc/grid.rst`); the drop at the
  peak window with its map (`runs/ir_peak_s2.rst`: VDD 1.65%, VSS 1.80%, 2.07%
  and 2.25% at 1.25 times peak power against 3%). On S2's database the setup
  arcs of `rst_n` and `bist_start` in the models and the shift SDCs fail
  their checks (the models give those inputs a clocked arc where the block
  has a 500 ps bound, and OpenSTA leaves the gated registers untimed in shift).

Weaknesses known from the runs and reviews:

- Clock insertion and skew miss the plan's budget (about 300 ps and under
  50 ps at SS). S3's routed tree (the tree builder's, C7) gave 507.7 ps and
  66.9 ps in the project's clock check. The flow's own tree (C13) gives 407.5
  ps and 64.0 ps in the same check on its detailed route (R14; 411.3 ps and a
  59.6 ps spread on global routes, R12), with port registers within 30.0 ps
  of the mean; one late leaf of the free tree sets most of the skew. Its gated branches arrive up to 90 ps after the free
  registers, so the free tree waits in five root delays; three different
  trees (C6 and C7, C8 to C10, C11 to C14) have not closed it.
- The design is about twice the planned size: 106,917 cells at synthesis,
  22,418 of them flip-flops (22,416 scan flip-flops and the two of the reset
  synchronizer), against the plan's estimate of 50,000 cells. The plan's table
  of cells by unit (`doc/cells_by_unit.rst`, `make cells-table`) accounts for
  it: ingress 27%, admission 19%, scheduler 16%, queue and free map 10% each.
- The detailed route of the tree builder's tree took 1 h 52 min with 12
  threads and peaked at 42.5 GB (R10, with jemalloc; R5 peaked at 47.6 GB
  with the C library's allocator); that of the flow's own tree took 39
  minutes and peaked at 20.3 GB (R14), for reasons not traced. The
  timing ECO's route of the whole repaired design took 1 h 09 min on R10
  after a first attempt that stopped on a pin without access point (E6,
  beside a sign-off run), against 31 minutes for E5's route of its own nets
  only, which left spacing misses; on R14 it took 13 minutes (E7). Sign-off's routing check took 2 h 54 min on
  S4's database with its spacing misses, and 2 h 13 min on S2's clean one,
  and sets the length of a sign-off run. From the stage times so far
  (`runs/signoff_s3.rst`, `runs/signoff_s4.rst`, E6, C13, R12 and R14), a
  whole `make signoff` would take about 4 h 25 min with an ECO like E7's on
  R14 (146 cells, 13 minutes of route), and about 5 h 30 min if the ECO's
  route were as slow as E6's on R10, against the five hours aimed at. The own checks now run beside sign-off. None of the new flow's
  runs started from an empty build folder.
- Sign-off's power adds the specification's SRAM figures (4.5 mW a data SRAM,
  1.2 mW a link SRAM, 34.2 mW in all) to the 36.0 mW that the SRAMs' Liberty
  views already carry (`runs/ir_peak_s2.rst`). If the figures were meant as
  the whole SRAM power, S2's 131.5 mW overstates it by 36 mW.
- The head of scan chain 0 is the first stage of the `bist_start`
  synchronizer. Sign-off's crossings check passed with it there.
- The Murphi port model lets the MAC start a packet one edge later than the
  interface allows, so it checks a looser MAC than the interface's.
- With Verilator's random start-up values, RTL assertions fire in the first
  cycle, before reset takes effect. The sign-off bench runs are not affected.

Targets against measured results
--------------------------------

Figures are from the RTL and constraints of commit 0a7e55b, the flow of
commit 4751f75 and the bench of 320d84b, in the runs named (records in
`runs/`); S2 ran at commit f7a7e4f on the database that the flow of 4751f75
built. P5, C7 and R8 ran the placement, clock tree and global route stages of
the flow committed with their record (`runs/staging_region.rst`), and the
mutants figure is from the bench of commit 28eab5b. R10 routed R8's global
route with the routing stage of commit 7185c31, and S3 (a partial sign-off
run and the own checks) ran at 7185c31 on R10's final database without the
timing ECO. S4 (a whole sign-off run) ran at eb672a8 on the final database
of E5, the ECO of that commit on R10; E6 and C13 to R14 ran the ECO route,
clock tree, global and detailed route stages of commit 32ccfa2, and S5 (DRC, LVS and
antenna) ran on E6's final database. Timing of R5, S1 to S4 and R10 is on
extracted parasitics; R12's clock figures are on the global router's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | -22.0 ps after E5's ECO (7 SRAM address inputs), output setup met (S4); -35.9 ps routed without the ECO (S3); S2: -46.8 ps; the flow's new tree and margins: -1.78 ps routed before any ECO (R14, the ECO's reading) | S4, S3, S2, R14 |
| Hold at SS and FF, 8 ps | slack >= 0 | -20.9 ps at FF and -6.2 ps at TT after E5's ECO (5 SRAM write data inputs) (S4); without the ECO -27.3 ps at FF, 92 endpoints (S3); S2: -108.7 ps; the new tree routed, before any ECO: -6.07 ps (R14, the ECO's reading) | S4, S3, S2, R14 |
| Slew | Liberty's and the SDC's limits | 1 pin at 323.9 ps against 320 ps at SS, a scan input (S4); S3: 64 pins, worst 386 ps; S2: 415 pins, worst 625 ps | S4, S3, S2 |
| Clock slew at TT | at most 60 ps | 92.1 ps, 18 of 22,418 clock pins over on C7's tree (S4); S2: 100.3 ps, 97 pins; the flow's own tree: 39.3 ps at worst on global routes (R12) | S4, S2, R12 |
| Port skew | at most 50 ps | 44.1 ps at SS | S2 |
| Clock tree | insertion about 300 ps, skew under 50 ps at SS, routed | the flow's own tree: 407.5 ps and 64.0 ps routed, port registers within 30.0 ps (own check, R14); C7's tree: 507.7 ps and 66.9 ps (S3) | R14, S3 |
| Port budgets | MAC 400/450 ps, lane 500/550 ps | in the SDCs; checked by `signoff --early` | CI |
| Four ports backlogged | 2.0 cells a cycle | 2.000 (sets {0,2,4,1}, {1,3,5,0}, {0,1,2,3}) | bench `four_ports` |
| One queue | 0.5 cells a cycle | 0.500 | bench `single_queue` |
| Pause latency | at most 5 cycles | 2 cycles (checked exactly) | bench `pause` |
| Lossless with pause | no refusal | none refused; peak 242 of 243 cells with the slowest MAC | bench `pause` |
| Cells | about 50,000 (ceiling 150,000 synthesized) | 106,917 | P2 synthesis |
| SLVT share | at most 25% of instances | 7.6% of instances (flow check, P3); 8.28% of standard cells (own check, S3's database) | P3, S3 |
| Utilization at RTL freeze | 52% | 52.1% placed; 54.0% routed | P3, R5 |
| Outline | about 1.4:1, long side south | 310.6 x 220.3 um core (1.41:1) | P3 |
| Scan | 12 chains within 5% | 12 chains of 1,868 flip-flops each, ordered along the clock leaves | C3 |
| Routing layers | signals M1 to M7 | M2 to M7, nothing above M7; 0 router violations | R5, R10 |
| DRC, LVS | no class beyond a stock block's | pass on the ECO that routes the whole design (S5) and without the ECO (S3); E5's frozen route failed both (S4) | S5, S3, S4 |
| Power | on the peak fill window | 131.5 mW, of which SRAMs 70.2 mW (36.0 mW from their Liberty, 34.2 mW the specification's estimate) | S2 |
| Static IR drop | 2.4% a rail at peak power | VDD 1.65%, VSS 1.80% | S2 |
| BIST | passes on the final netlist | passes on the final netlist (2,566 cycles) | own check on S2's and S3's databases |
| Scan shift | every chain | 12 chains of 1,868 flip-flops reproduce their patterns | own check on S2's and S3's databases |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff --only mutants`, bench of 28eab5b |
| Power window | fill to first pause | 44.5 to 1078.5 ns (1,034 cycles) | bench `workload` |

Building and testing
--------------------

Required tools, all installed on the project's machines: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
`make model` also needs Debian's `rumur`, and the routing stages need
Debian's `libjemalloc2`, which they preload as the allocator (the make rule
stops if it is missing).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/iba.toml --only lock,design,bench,mutants,coverage` beside
the flow through synthesis, floorplan, grid, pins, global placement, scan
stitching and detailed placement, the floorplan and scan check
(`make flow-check`, which also fails on an unconstrained endpoint, an SDC name
that matches nothing, an illegal macro or an unconnected supply), and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make bench` | lock, design and the ten bench runs |
| `make mutants`, `make coverage` | sign-off's mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved in `build/iba/` |
| `make flow-check`, `make early` | the placed design against the floorplan, scan and constraint targets |
| `make model` | the two Murphi models and their broken variants (outside CI) |
| `make own-checks` | scan shift, four-state reset, BIST on the netlist, SLVT share, clock insertion and skew at SS, TT and FF (`make own-faults` runs each on a broken input) |
| `make cells-table` | the plan's table of cells and flip-flops by unit, from a synthesis that keeps the units |
| `make pin-order-check`, `make grid-description` | the pin order and grid description read from the final layout against the specification and the settings (`pin-order-fault`, `grid-fault` for broken inputs) |
| `make cts`, `make route`, `make eco` | clock tree (the project's own, SLVT), global route with setup and hold repair, detailed route (12 threads, jemalloc), timing ECO on extracted parasitics, whose route of the whole repaired design runs in a session read from DEF and is joined back to the database |
| `make signoff` | everything from a clean checkout to GDS, ECO included, then the whole sign-off and the own checks (`ECO=0` leaves the ECO out, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, SPEF, netlists and stand-alone SDCs for each mode and corner in `build/handoff/` |
| `make handoff-check`, `make handoff-faults` | each view against the block (LEF against the DEF, models against the block at their corner, SDCs against the sign-off slack), and each check on a broken copy |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
