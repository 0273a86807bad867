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

![Final layout of run S8, release 1.1: SRAMs dark grey, each port in its own colour (darker: ingress, admission and free map; lighter: queue and scheduler), staging olive, lane unit pink, unnamed logic light grey](runs/layout_s8_final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`, sizes, floorplan
and clocking), the interface (`doc/interface.rst`, ports, protocols and
registers), the design review table, the protocol models and the integration
notes.

Release 1.1
-----------

Release 1.1 is the commit tagged `v1.1`. Its database is that of run S8
(`runs/signoff_s8.rst`): `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit 4ffb4a3 with an empty build folder, synthesis to GDS with
both rounds of the timing ECO, then the whole sign-off run and the own
checks, in 3 h 37 min on this machine. The flow, RTL, constraints and bench
are 4ffb4a3's. The release commit adds S8's record (`runs/signoff.csv`),
the documents, and the hand-off scripts of commit adc89c6, which build the
views from S8's database and change only how the timing models and the shift
SDCs are written (below). The release run (`runs/release_1_1.rst`) is
`signoff run signoff/iba.toml --release` in the same clone on S8's database,
started 24 minutes into S8's sign-off run and ended after it, so that it
compared its figures with the record S8 wrote.

Verdicts:

    S8:      SIGNOFF PASS iba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release: SIGNOFF PASS iba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is signed off: sign-off passes every check, with no pending row.
One of the project's own checks fails, and is not part of sign-off:

- Clock insertion and skew: mean insertion 393.1 ps and skew 54.5 ps at SS
  against the plan's about 300 ps and under 50 ps (46.9 ps at TT, 46.3 ps at
  FF); port registers within 23.2 ps of the mean against 30 ps. `make
  signoff` ends with exit status 2 on it, after sign-off's PASS. Three
  designs of tree (C6 and C7; C8 to C14; C15 to C19) have not met the mean:
  the latest path takes 12 to 13 cells where about 10 would reach the
  farthest registers, 405 um from the clock pin, and balance delays the rest
  to it (`runs/clock_tree_own.rst`). Sign-off's clock items pass (clock slew
  35.8 ps at TT, port skew 25.1 ps at SS), and a top level takes the
  insertion from the hand-off views.

Release 1.0 (commit a18f709, tag `v1.0`, run S7) was not signed off: setup
missed by 6.7 ps at SS on 4 address inputs of port 4's data SRAM
(`runs/release_1_0.rst`), which the second ECO round of the flow after it
mends.

Status
------

The RTL is frozen: every unit is written at full size, the bench passes all
eleven runs, and the outline was set at RTL freeze so that cells, taps and
macros fill 52% of a 310.6 x 220.3 um core (run P3 in `runs/`). After freeze
an RTL change needs a reason from a report, a review or a failing test.

In S8 every sign-off check passes: lock, DRC, LVS, routing, IR, power,
electrical, slack, clocks, equivalence, crossings, gate-level simulation,
mutants, coverage and the netlist checks. `runs/signoff.csv` holds S8's
figures. By class:

- Setup: closed in S8, +13.3 ps at SS (S7: -6.7 ps; S6: +14.9 ps; S2:
  -46.8 ps). The ECO's first round reads the nets it changes on placement
  estimates, which read this block's routed wires optimistic (S7's miss: a
  split net estimated at 10.2 ps of wire delay, 22.3 ps routed); its second
  round repairs on the extraction of the first round's route (commit
  6470d9b). In S8 it read -10.9 ps there and repaired to +13.3 ps.
- Hold: closed, +5.1 ps at FF, +12.0 ps at TT, +18.2 ps at SS in S8 (S7:
  +4.9 ps; S6: -27.5 ps; S2: -108.7 ps).
- Electrical: closed, no pin over a limit (worst slew 293.5 ps against 320
  ps at SS; S7: 314.3 ps; S6: 8 pins; S2: 415 pins).
- Clock structure: open (above). S8 and S7 are C19's tree; S6 on C13's tree
  read 407.5 ps and 64.3 ps; S3 on the tree builder's 507.7 and 66.9 ps.
- Routing time and memory: closed. The whole `make signoff` took 3 h 37 min
  from an empty build folder (aim: about five hours), the flow to GDS 1 h
  53 min of it; the detailed route 26 min at a 20.3 GB peak with 12 threads
  (R5: 2 h 05 min at 47.6 GB); the ECO routes the repaired design in a DEF
  session (S8: 1,092 nets, then 171 in the second round, 21.1 GB peak) and
  the database joins its wires; sign-off's routing check takes 1 h 44 min
  of the run.
- Mutants (27 of 30 drawn, 18 of 20 control, bar 26 and 14) and the table of
  cells by unit (`doc/cells_by_unit.rst`): closed earlier.

Hand-off for chip integration (`doc/integration.rst`), built from S8's final
database with the hand-off scripts of commit adc89c6: `make handoff` writes
the GDS, LEF, Liberty at SS and FF, SPEF, netlists and a stand-alone SDC for
each mode and corner, and `make handoff-check` compares each with the block.
All nine checks pass on S8's database and `make handoff-faults` catches all
15 broken inputs: the LEF matches the DEF, the models match the block at
their corner (clock-to-output within 3.6 ps), and each SDC gives S8's
sign-off slack at every endpoint to 0.01 ps. The timing models give `rst_n` and `bist_start` no setup or
hold arc, since both feed synchronizers and the block bounds its own wire to
them, and the shift SDCs hold the pins that `scan_en` reaches rather than
the port, so that OpenSTA clocks the registers behind the clock gates. The
pin order and grid description (`doc/pin_order.rst`, `doc/grid.rst`) were
generated from S8's DEF and pass their cross-checks, and the drop map at peak
load is in `runs/ir_peak_s8.rst` (VDD 1.60%, VSS 1.35%; 2.00% and 1.68% at
1.25 times the power, against 3%).

Weaknesses known from the runs and reviews:

- The ECO stage routes again the nets of every cell beside a repaired one
  (683 of S8's 1,092 nets in the first round), so that pins keep their
  access points; those nets come back with other wires than the repair
  read. The first round's route in the DEF session ended with router
  markers (S8: 142, S7: 134) that the final database does not have; the
  second round's route ended with 0, and sign-off's routing, DRC and LVS
  checks found nothing. Why the first session keeps them was not traced,
  and the stage does not stop on the count.
- The detailed route at 12 threads does not repeat exactly: from the same
  global route S8 gave 17 um less wire than S7, and its ECO then repaired
  slightly different paths.
- Clock insertion and skew miss the plan's budget (above). At SS a BUFx24
  stage with 50 um of wire takes about 30 ps, and the farthest registers are
  about 405 um from the clock pin on the west edge, so a tree that reached
  them along a straight path in such stages would arrive at about 300 ps.
  C19's tree also needs about 2,900 more hold buffers at the clock tree
  stage than C13's (S8: 3,392 there and 1,013 at global route).
- The design is about twice the planned size: 106,905 cells at synthesis in
  S8, 22,418 of them flip-flops (22,416 scan flip-flops and the two of the
  reset synchronizer), against the plan's estimate of 50,000 cells. The
  plan's table of cells by unit (`doc/cells_by_unit.rst`, `make
  cells-table`) accounts for it: ingress 27%, admission 19%, scheduler 16%,
  queue and free map 10% each.
- A stage's stamp holds the checksums of its inputs with their absolute
  paths, so a checkout in another folder builds every stage again, even with
  a copy of the build folder. The project's checkout is always at the same
  place, so a later session reuses its stages.
- S8 shared the machine with hand-off sessions from placement on, and its
  sign-off run with S8's hand-off views and the release run, so its stage
  times are those of a shared machine. The release run ran beside S8's
  sign-off run rather than after it; it read the record that S8 wrote at
  its end.
- Sign-off's power adds the specification's SRAM figures (4.5 mW a data SRAM,
  1.2 mW a link SRAM, 34.2 mW in all) to the power that the SRAMs' Liberty
  views already carry (`runs/ir_peak_s8.rst`). If the figures were meant as
  the whole SRAM power, S8's 133.8 mW (71.5 mW of it in the SRAMs) overstates
  it by about 36 mW.
- The head of scan chain 0 is the first stage of the `bist_start`
  synchronizer. Sign-off's crossings check passed with it there.
- The Murphi port model lets the MAC start a packet one edge later than the
  interface allows, so it checks a looser MAC than the interface's.
- With Verilator's random start-up values, RTL assertions fire in the first
  cycle, before reset takes effect. The sign-off bench runs are not affected.
- The new shift SDCs name 536 pins by case analysis; only OpenSTA has read
  them.

Targets against measured results
--------------------------------

Figures are from run S8 (`runs/signoff_s8.rst`), the database of release
1.1: `make signoff` from an empty build folder at commit 4ffb4a3, whose flow,
RTL, constraints and bench they measure. Runs named otherwise are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | +13.3 ps (SRAM address of port 4); S7: -6.7 ps; S2: -46.8 ps | S8 |
| Hold at SS and FF, 8 ps | slack >= 0 | +5.1 ps at FF, +12.0 ps at TT, +18.2 ps at SS (S6: -27.5 ps at FF; S2: -108.7 ps) | S8 |
| Slew | Liberty's and the SDC's limits | 0 pins over, worst 293.5 ps against 320 ps at SS (S6: 8 pins; S2: 415 pins) | S8 |
| Clock slew at TT | at most 60 ps | 35.8 ps, 0 of 22,418 clock pins over (S2: 100.3 ps, 97 pins) | S8 |
| Port skew | at most 50 ps | 25.1 ps at SS in every mode | S8 |
| Clock tree | insertion about 300 ps, skew under 50 ps at SS, routed | 393.1 ps and 54.5 ps at SS (46.9 ps at TT, 46.3 ps at FF), port registers within 23.2 ps (own check, fails); S6: 407.5 and 64.3 ps | S8 |
| Port budgets | MAC 400/450 ps, lane 500/550 ps | in the SDCs; checked by `signoff --early` and by the constraints checks | S8, CI |
| Four ports backlogged | 2.0 cells a cycle | 2.000 (sets {0,2,4,1}, {1,3,5,0}, {0,1,2,3}) | S8 bench |
| One queue | 0.5 cells a cycle | 0.500 | S8 bench |
| Pause latency | at most 5 cycles | 2 cycles (checked exactly) | bench `pause` |
| Lossless with pause | no refusal | none refused; peak 242 of 243 cells with the slowest MAC | bench `pause` |
| Cells | about 50,000 (ceiling 150,000 synthesized) | 106,905 at synthesis, 114,203 placed | S8 |
| SLVT share | at most 25% of instances | 9.55% of standard cells (own check) | S8 |
| Utilization at RTL freeze | 52% | 52.1% placed (P3); 53.5% routed | P3, S8 |
| Outline | about 1.4:1, long side south | 310.6 x 220.3 um core (1.41:1) | S8 |
| Scan | 12 chains within 5% | 12 chains of 1,868 flip-flops each, ordered along the clock leaves | S8 own check |
| Routing layers | signals M1 to M7 | M2 to M7, nothing above M7; 0 violations, shorts or opens | S8 |
| DRC, LVS | no class beyond a stock block's | pass | S8 |
| Power | on the peak fill window | 133.8 mW, of which SRAMs 71.5 mW | S8 |
| Static IR drop | 2.4% a rail at peak power | VDD 1.60% (11.2 mV), VSS 1.35% (9.4 mV) | S8 |
| BIST | passes on the final netlist | passes (2,566 cycles) | S8 own check |
| Scan shift | every chain | 12 chains of 1,868 flip-flops reproduce their patterns | S8 own check |
| Reset | no control output unknown after reset | 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST (Icarus, four-state) | S8 own check |
| Coverage | 90% of lines and branches | 100% and 100% | S8 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | S8 |
| Power window | fill to first pause | 44.5 to 1078.5 ns (1,034 cycles) | S8 bench |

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
| `make ir-picture` | the drop map and IR figures of the last sign-off run (`runs/ir_peak_s8.png`) |
| `make cts`, `make route`, `make eco`, `make eco2` | clock tree (the project's own, SLVT), global route with setup and hold repair, detailed route (12 threads, jemalloc), timing ECO on extracted parasitics, whose route of the repaired design runs in a session read from DEF and is joined back to the database, and its second round on the extraction of the first round's route (`build/iba/eco2/`) |
| `make signoff` | everything from a clean checkout to GDS, both ECO rounds included, then the whole sign-off and the own checks (`ECO=1` runs the first ECO round alone, as release 1.0 did, `ECO=0` leaves the ECO out, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, SPEF, netlists and stand-alone SDCs for each mode and corner in `build/handoff/` |
| `make handoff-check`, `make handoff-faults` | each view against the block (LEF against the DEF, models against the block at their corner, SDCs against the sign-off slack), and each check on a broken copy |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
