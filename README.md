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

![Final layout of run S7, release 1.0: SRAMs dark grey, each port in its own colour (darker: ingress, admission and free map; lighter: queue and scheduler), staging olive, lane unit pink, unnamed logic light grey](runs/layout_s7_final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`, sizes, floorplan
and clocking), the interface (`doc/interface.rst`, ports, protocols and
registers), the design review table, the protocol models and the integration
notes.

Release 1.0
-----------

Release 1.0 is commit a18f709, tagged `v1.0`. Its database is that of run S7 (`runs/signoff_s7.rst`): `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 9cb40a3 with an empty
build folder, synthesis to GDS with the timing ECO, then the whole sign-off run and the own checks, in 3 h 29 min on
this machine. The release commit adds S7's record (`runs/signoff.csv`) and
documents to 9cb40a3; the flow, RTL, constraints and bench are 9cb40a3's.
The release run (`runs/release_1_0.rst`) is `signoff run signoff/iba.toml
--release` in the same clone on S7's database, started 23 minutes into S7's
sign-off run and ended after it, so that it compared its figures with the
record S7 wrote.

**Release 1.0 is not signed off.** Its verdicts:

    S7:      SIGNOFF OPEN iba (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release: SIGNOFF FAIL iba (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Open at release 1.0, each with its best figure and cause:

- Setup: -6.7 ps at SS on 4 address inputs of port 4's data SRAM (func and
  capture modes; `signoff/pending`). The ECO's repair reads the nets that it
  changes on placement estimates, which are optimistic on this block's routed
  wires: it split the loads of one buffer and read the remaining 30-pin net
  at 10.2 ps of wire delay, where the routed net takes 22.3 ps, so it read the
  path at +22.0 ps after repair. A second ECO round on the extraction of the
  first round's route met setup on S7's files (run E10, `runs/timing_eco.rst`:
  setup +6.6 ps, hold +5.3 ps at FF, no pin over a limit, in sign-off's
  slack and electrical checks only). Release 1.0's flow runs one round; the
  flow after it runs two (commit 6470d9b), and its second round on S7's
  files (run E11) gave E10's figures. The release commit's `signoff/pending`
  holds the setup row; after it the row is removed, so that the next whole
  run judges setup without it.
- Clock insertion and skew (the project's clock check, not a sign-off
  check): mean insertion 393.2 ps and skew 54.5 ps at SS against about 300
  ps and under 50 ps (46.9 ps at TT, 46.3 ps at FF); port registers within
  22.9 ps of the mean against 30 ps. Three designs of tree (C6 and C7; C8 to
  C14; C15 to C19) have not met the mean: the latest path takes 12 to 13
  cells where about 10 would reach the farthest registers, 405 um from the
  clock pin, and balance delays the rest to it. Sign-off's clock items all
  pass (clock slew 35.9 ps at TT, port skew 25.1 ps at SS).
- Hand-off models: the Liberty check fails on the setup arcs of `rst_n` and
  `bist_start`, which the block bounds by a 500 ps maximum delay rather than
  a clocked check, and the shift SDCs fail their check because the registers
  behind the clock gates are untimed in shift (`doc/integration.rst`).

Status
------

The RTL is frozen: every unit is written at full size, the bench passes all
eleven runs, and the outline was set at RTL freeze so that cells, taps and
macros fill 52% of a 310.6 x 220.3 um core (run P3 in `runs/`). After freeze
an RTL change needs a reason from a report, a review or a failing test.

In S7 every sign-off check passes but slack: lock, DRC, LVS, routing, IR,
power, electrical, clocks, equivalence, crossings, gate-level simulation,
mutants, coverage and the netlist checks, and hold is met at every corner.
`runs/signoff.csv` holds S7's figures. By class:

- Setup: open in release 1.0, S7 -6.7 ps at SS on 4 endpoints (above); met
  by the flow's second ECO round on S7's files (E11: +6.6 ps), which has not
  been through a whole `make signoff` yet. Before: S2 -46.8 ps,
  S4 -22.0 ps, S6 +14.9 ps on C13's clock tree; C19's tree, which S7 is the
  first whole run of, left the detailed route at -18.5 ps before the ECO
  (C13's R14: -1.8 ps).
- Hold: closed in S7, +4.9 ps at FF, +12.0 ps at TT (S6: -27.5 ps at FF; S2:
  -108.7 ps). The ECO reads its extraction over placement estimates (commit
  5e78348) and its constraints again after it (6eec9d7).
- Electrical: closed in S7, no pin over a limit (worst slew 314.3 ps against
  320 ps at SS; S6: 8 pins, worst 434.0 ps; S2: 415 pins).
- Clock structure: open (above). S7 is C19's tree; S6 on C13's tree read
  407.5 ps and 64.3 ps; S3 on the tree builder's 507.7 and 66.9 ps.
- Routing time and memory: closed. The whole `make signoff` took 3 h 29 min
  from an empty build folder (aim: about five hours); the detailed route 27
  min at a 20.4 GB peak with 12 threads (R5: 2 h 05 min at 47.6 GB); the ECO
  routes the repaired design in a DEF session (S7: 1,109 nets, 21.2 GB peak)
  and the database joins its wires; sign-off's routing check takes 1 h 49 min
  of the run.
- Mutants (27 of 30 drawn, 18 of 20 control, bar 26 and 14) and the table of
  cells by unit (`doc/cells_by_unit.rst`): closed earlier.

Hand-off for chip integration (`doc/integration.rst`), built from S7's final
database in the same clone: `make handoff` writes the GDS, LEF, Liberty at SS
and FF, SPEF, netlists and a stand-alone SDC for each mode and corner, and
`make handoff-check` compares each with the block. The LEF and the func and
capture SDCs pass (the SDCs give S7's sign-off slack to 0.1 ps); the models
fail only on the setup arcs of `rst_n` and `bist_start`, and the shift SDCs
fail because the registers behind the clock gates are untimed in shift. The pin
order and grid description (`doc/pin_order.rst`, `doc/grid.rst`) were
generated from S7's DEF and pass their cross-checks, and the drop map at peak
load is in `runs/ir_peak_s7.rst` (VDD 1.60%, VSS 1.35%; 2.00% and 1.68% at
1.25 times the power, against 3%).

Weaknesses known from the runs and reviews:

- The ECO stage routes again the nets of every cell beside a repaired one
  (692 of S7's 1,109 nets), so that pins keep their access points; those
  nets come back with other wires than the repair read. Its route in the DEF
  session ended with 134 router markers that the joined database does not
  have (sign-off's routing check: 0); why was not traced, and the stage does
  not stop on the count.
- Clock insertion and skew miss the plan's budget (above). At SS a BUFx24
  stage with 50 um of wire takes about 30 ps, and the farthest registers are
  about 405 um from the clock pin on the west edge, so a tree that reached
  them along a straight path in such stages would arrive at about 300 ps.
  C19's tree also needs about 2,900 more hold buffers at the clock tree
  stage than C13's (S7: 3,392 there and 1,013 at global route).
- The design is about twice the planned size: 106,905 cells at synthesis in
  S7, 22,418 of them flip-flops (22,416 scan flip-flops and the two of the
  reset synchronizer), against the plan's estimate of 50,000 cells. The
  plan's table of cells by unit (`doc/cells_by_unit.rst`, `make
  cells-table`) accounts for it: ingress 27%, admission 19%, scheduler 16%,
  queue and free map 10% each.
- A stage's stamp holds the checksums of its inputs with their absolute
  paths, so a checkout in another folder builds every stage again, even with
  a copy of the build folder. The project's checkout is always at the same
  place, so a later session reuses its stages.
- S7's stages up to the GDS ran alone on the machine; its sign-off run shared
  the machine with the hand-off views, the release run and a scratch ECO
  run (E10), so its sign-off time is that of a shared machine. The release
  run ran beside S7's sign-off run rather than after it; it read the record
  that S7 wrote (its record check passed against S7's figures), and both
  read the pending list of 9cb40a3, whose slack row still described S6.
- E10 and E11 were judged by sign-off's slack and electrical checks only;
  the second ECO round adds about 19 minutes to `make signoff` (E11).
- Sign-off's power adds the specification's SRAM figures (4.5 mW a data SRAM,
  1.2 mW a link SRAM, 34.2 mW in all) to the power that the SRAMs' Liberty
  views already carry (`runs/ir_peak_s7.rst`). If the figures were meant as
  the whole SRAM power, S7's 133.8 mW (71.5 mW of it in the SRAMs) overstates
  it by about 36 mW.
- The head of scan chain 0 is the first stage of the `bist_start`
  synchronizer. Sign-off's crossings check passed with it there.
- The Murphi port model lets the MAC start a packet one edge later than the
  interface allows, so it checks a looser MAC than the interface's.
- With Verilator's random start-up values, RTL assertions fire in the first
  cycle, before reset takes effect. The sign-off bench runs are not affected.

Targets against measured results
--------------------------------

Figures are from run S7 (`runs/signoff_s7.rst`), the database of release
1.0: `make signoff` from an empty build folder at commit 9cb40a3, whose flow,
RTL, constraints and bench they measure. Runs named otherwise are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | -6.7 ps on 4 endpoints (SRAM address of port 4); S6: +14.9 ps; S2: -46.8 ps; a second ECO round on S7's files: +6.6 ps (E10) | S7 |
| Hold at SS and FF, 8 ps | slack >= 0 | +4.9 ps at FF, +12.0 ps at TT, +18.2 ps at SS (S6: -27.5 ps at FF; S2: -108.7 ps) | S7 |
| Slew | Liberty's and the SDC's limits | 0 pins over, worst 314.3 ps against 320 ps at SS (S6: 8 pins; S2: 415 pins) | S7 |
| Clock slew at TT | at most 60 ps | 35.9 ps, 0 of 22,418 clock pins over (S2: 100.3 ps, 97 pins) | S7 |
| Port skew | at most 50 ps | 25.1 ps at SS in every mode | S7 |
| Clock tree | insertion about 300 ps, skew under 50 ps at SS, routed | 393.2 ps and 54.5 ps at SS (46.9 ps at TT, 46.3 ps at FF), port registers within 22.9 ps (own check); S6: 407.5 and 64.3 ps | S7 |
| Port budgets | MAC 400/450 ps, lane 500/550 ps | in the SDCs; checked by `signoff --early` and by the constraints checks | S7, CI |
| Four ports backlogged | 2.0 cells a cycle | 2.000 (sets {0,2,4,1}, {1,3,5,0}, {0,1,2,3}) | S7 bench |
| One queue | 0.5 cells a cycle | 0.500 | S7 bench |
| Pause latency | at most 5 cycles | 2 cycles (checked exactly) | bench `pause` |
| Lossless with pause | no refusal | none refused; peak 242 of 243 cells with the slowest MAC | bench `pause` |
| Cells | about 50,000 (ceiling 150,000 synthesized) | 106,905 at synthesis, 114,192 placed | S7 |
| SLVT share | at most 25% of instances | 9.55% of standard cells (own check) | S7 |
| Utilization at RTL freeze | 52% | 52.1% placed (P3); 53.5% routed | P3, S7 |
| Outline | about 1.4:1, long side south | 310.6 x 220.3 um core (1.41:1) | S7 |
| Scan | 12 chains within 5% | 12 chains of 1,868 flip-flops each, ordered along the clock leaves | S7 own check |
| Routing layers | signals M1 to M7 | M2 to M7, nothing above M7; 0 violations, shorts or opens | S7 |
| DRC, LVS | no class beyond a stock block's | pass | S7 |
| Power | on the peak fill window | 133.8 mW, of which SRAMs 71.5 mW | S7 |
| Static IR drop | 2.4% a rail at peak power | VDD 1.60% (11.2 mV), VSS 1.35% (9.4 mV) | S7 |
| BIST | passes on the final netlist | passes (2,566 cycles) | S7 own check |
| Scan shift | every chain | 12 chains of 1,868 flip-flops reproduce their patterns | S7 own check |
| Reset | no control output unknown after reset | 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST (Icarus, four-state) | S7 own check |
| Coverage | 90% of lines and branches | 100% and 100% | S7 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | S7 |
| Power window | fill to first pause | 44.5 to 1078.5 ns (1,034 cycles) | S7 bench |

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
| `make ir-picture` | the drop map and IR figures of the last sign-off run (`runs/ir_peak_s7.png`) |
| `make cts`, `make route`, `make eco`, `make eco2` | clock tree (the project's own, SLVT), global route with setup and hold repair, detailed route (12 threads, jemalloc), timing ECO on extracted parasitics, whose route of the repaired design runs in a session read from DEF and is joined back to the database, and its second round on the extraction of the first round's route (`build/iba/eco2/`) |
| `make signoff` | everything from a clean checkout to GDS, both ECO rounds included, then the whole sign-off and the own checks (`ECO=1` runs the first ECO round alone, as release 1.0 did, `ECO=0` leaves the ECO out, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, SPEF, netlists and stand-alone SDCs for each mode and corner in `build/handoff/` |
| `make handoff-check`, `make handoff-faults` | each view against the block (LEF against the DEF, models against the block at their corner, SDCs against the sign-off slack), and each check on a broken copy |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
