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

![Final layout of run S6: SRAMs dark grey, each port in its own colour (darker: ingress, admission and free map; lighter: queue and scheduler), staging olive, lane unit pink, unnamed logic light grey](runs/layout_s6_final.png)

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

The block is **not signed off**. Run S6 (`runs/signoff_s6.rst`) is the first
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder, in a fresh
clone of commit 68ee8e7: synthesis to GDS with the timing ECO, then the whole
sign-off run and the own checks, in 3 h 33 min on this machine. Its verdict:

    SIGNOFF FAIL iba (not signed off): 24 passed; failed: clocks; open: slack, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clocks check failed on its pending row alone: every clock item passed
(clock pin slew 39.5 ps at TT against 60 ps), and the row, written for an
older tree, is now removed. `runs/signoff.csv` holds S6's figures. DRC, LVS,
routing, IR, power, equivalence, crossings, gate-level simulation and the
netlist checks passed, and setup is met. By class (`signoff/pending` holds
the sign-off misses that remain):

- Hold: open. S6 misses by 27.5 ps at FF on 8 endpoints and by 9.1 ps at TT
  on 1 (SRAM write data of port 4); S2: -108.7 ps. Cause: the ECO's repair
  read its extraction alone, and a net whose loads slew repair moved behind a
  new buffer kept its old extracted load, so hold repair read the worst path
  at +5.8 ps. The ECO now reads the extraction over placement estimates
  (commit 5e78348), and its repair on S6's route then saw -27.0 ps and met
  +5.0 ps with 7 hold buffers (run E8, `runs/timing_eco.rst`). Sign-off's
  slack and electrical checks on E8's database leave hold 1.4 ps short at FF
  on 2 scan inputs (TT +3.0 ps, SS +4.8 ps, setup +12.5 ps); E8 was not
  through the other checks. Those two came from the ECO reading its
  constraints before its extraction, which moved the register that the port
  budgets count from by 6.4 ps at FF; it now reads them again after the
  extraction (not yet run).
- Electrical: fixed after S6, not yet in a whole sign-off run. S6 has 8 pins
  over the 320 ps slew limit at SS, worst 434.0 ps, on four wire buffers of
  the ECO's slew repair and their loads (S2: 415 pins); same cause as hold,
  new nets had no wire estimate. With the ECO of 5e78348 (E8) no pin is over
  (worst 319.1 ps), so its pending row is removed.
- Clock structure: open. The project's clock check on S6 (C13's tree) gives
  a mean insertion of 407.5 ps and a skew of 64.3 ps at SS against about 300
  and under 50 ps, port registers within 30.0 ps (S3, C7's tree: 507.7 and
  66.9 ps). After S6 the clock tree stage takes C19's tree (commit 2392fbc,
  `runs/clock_tree_own.rst`): routed in R16, the same check gives 393.1 ps
  and 54.4 ps at SS (46.9 ps at TT, 46.3 ps at FF), port registers within
  22.9 ps; it has not been through sign-off. Three designs of tree (C6 and
  C7; C8 to C14; C15 to C19) have not met the mean.
- Setup: closed in S6, +14.9 ps at SS (S2: -46.8 ps; S4: -22.0 ps).
- Routing time and memory: closed. The whole `make signoff` took 3 h 33 min
  from an empty build folder (aim: about five hours); the detailed route 28.6
  min at a 20.4 GB peak with 12 threads (R5: 2 h 05 min at 47.6 GB); the ECO
  routes the whole repaired design in a DEF session (S6: 872 nets routed
  again, 21.1 GB peak) and the database joins its wires; sign-off's routing check takes 1
  h 52 min of the run.
- Mutants (27 of 30 drawn, 18 of 20 control, bar 26 and 14) and the table of
  cells by unit (`doc/cells_by_unit.rst`): closed earlier.

Hand-off for chip integration (`doc/integration.rst`), built from S6's final
database in the same clone: `make handoff` writes the GDS, LEF, Liberty at SS
and FF, SPEF, netlists and a stand-alone SDC for each mode and corner, and
`make handoff-check` compares each with the block. The LEF and the func and
capture SDCs pass (the SDCs give S6's sign-off slack to 0.1 ps); the models
fail only on the setup arcs of `rst_n` and `bist_start`, which the block
bounds by a 500 ps maximum delay rather than a clocked check; the shift SDCs
fail because the registers behind the clock gates are untimed in shift. The
pin order and grid description (`doc/pin_order.rst`, `doc/grid.rst`) were
generated from S6's DEF and pass their cross-checks, and the drop map at peak
load is in `runs/ir_peak_s6.rst`. Release 1.0 has not been cut: the block
is not signed off.

Weaknesses known from the runs and reviews:

- Clock insertion and skew miss the plan's budget (above). At SS a BUFx24
  stage with 50 um of wire takes about 30 ps, and the farthest registers are
  about 405 um from the clock pin on the west edge, so a tree that reached
  them along a straight path in such stages would arrive at about 300 ps; the
  trees built so far take 12 to 13 cells where about 10 would do, and their
  balance delays the rest to the latest. C19's tree also needs about 2,900
  more hold buffers at the clock tree stage than C13's, at about the same
  cell area, and before its ECO its route read setup -18.6 ps (R16; C13's
  R14: -1.8 ps).
- The design is about twice the planned size: 106,905 cells at synthesis in
  S6, 22,418 of them flip-flops (22,416 scan flip-flops and the two of the
  reset synchronizer), against the plan's estimate of 50,000 cells. The
  plan's table of cells by unit (`doc/cells_by_unit.rst`, `make
  cells-table`) accounts for it: ingress 27%, admission 19%, scheduler 16%,
  queue and free map 10% each.
- A stage's stamp holds the checksums of its inputs with their absolute
  paths, so a checkout in another folder builds every stage again, even with
  a copy of the build folder. The project's checkout is always at the same
  place, so a later session reuses its stages.
- S6 ran beside scratch runs of the clock tree and detailed route stages,
  which took some of its cores: its stage times are those of a shared
  machine. In the clone, which has no copy of the locked limits beside it,
  sign-off's lock check found nothing to compare; `signoff lock` passes in
  the project's checkout.
- Sign-off's power adds the specification's SRAM figures (4.5 mW a data SRAM,
  1.2 mW a link SRAM, 34.2 mW in all) to the power that the SRAMs' Liberty
  views already carry (`runs/ir_peak_s6.rst`). If the figures were meant as
  the whole SRAM power, S6's 134.7 mW (71.5 mW of it in the SRAMs) overstates
  it by about 36 mW.
- The head of scan chain 0 is the first stage of the `bist_start`
  synchronizer. Sign-off's crossings check passed with it there.
- The Murphi port model lets the MAC start a packet one edge later than the
  interface allows, so it checks a looser MAC than the interface's.
- With Verilator's random start-up values, RTL assertions fire in the first
  cycle, before reset takes effect. The sign-off bench runs are not affected.

Targets against measured results
--------------------------------

Figures are from run S6 (`runs/signoff_s6.rst`): `make signoff` from an
empty build folder at commit 68ee8e7, whose flow, RTL, constraints and bench
they measure. Runs named otherwise are in `runs/`: R16 is the detailed
route of C19, the clock tree stage of commit 2392fbc, measured by the same
own check, and E8 the ECO of commit 5e78348 on S6's route.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | +14.9 ps (S2: -46.8 ps) | S6 |
| Hold at SS and FF, 8 ps | slack >= 0 | -27.5 ps at FF on 8 endpoints, -9.1 ps at TT, +5.2 ps at SS (SRAM write data of port 4); S2: -108.7 ps; the ECO of 5e78348 on S6's route: -1.4 ps at FF on 2 scan inputs | S6, E8 |
| Slew | Liberty's and the SDC's limits | 8 pins over 320 ps at SS, worst 434.0 ps (S2: 415 pins, worst 625 ps); the ECO of 5e78348: 0 pins, worst 319.1 ps | S6, E8 |
| Clock slew at TT | at most 60 ps | 39.5 ps, 0 of 22,418 clock pins over (S2: 100.3 ps, 97 pins) | S6 |
| Port skew | at most 50 ps | 30.0 ps at SS in func, 37.3 ps in capture | S6 |
| Clock tree | insertion about 300 ps, skew under 50 ps at SS, routed | 407.5 ps and 64.3 ps, port registers within 30.0 ps (own check); C19's tree routed: 393.1 ps and 54.4 ps, within 22.9 ps | S6, R16 |
| Port budgets | MAC 400/450 ps, lane 500/550 ps | in the SDCs; checked by `signoff --early` and by the constraints checks | S6, CI |
| Four ports backlogged | 2.0 cells a cycle | 2.000 (sets {0,2,4,1}, {1,3,5,0}, {0,1,2,3}) | S6 bench |
| One queue | 0.5 cells a cycle | 0.500 | S6 bench |
| Pause latency | at most 5 cycles | 2 cycles (checked exactly) | bench `pause` |
| Lossless with pause | no refusal | none refused; peak 242 of 243 cells with the slowest MAC | bench `pause` |
| Cells | about 50,000 (ceiling 150,000 synthesized) | 106,905 at synthesis, 114,527 placed | S6 |
| SLVT share | at most 25% of instances | 9.56% of standard cells (own check) | S6 |
| Utilization at RTL freeze | 52% | 52.1% placed (P3); 53.5% routed | P3, S6 |
| Outline | about 1.4:1, long side south | 310.6 x 220.3 um core (1.41:1) | S6 |
| Scan | 12 chains within 5% | 12 chains of 1,868 flip-flops each, ordered along the clock leaves | S6 own check |
| Routing layers | signals M1 to M7 | M2 to M7, nothing above M7; 0 violations, shorts or opens | S6 |
| DRC, LVS | no class beyond a stock block's | pass | S6 |
| Power | on the peak fill window | 134.7 mW, of which SRAMs 71.5 mW | S6 |
| Static IR drop | 2.4% a rail at peak power | VDD 1.83% (12.8 mV), VSS 1.56% (10.9 mV) | S6 |
| BIST | passes on the final netlist | passes (2,566 cycles) | S6 own check |
| Scan shift | every chain | 12 chains of 1,868 flip-flops reproduce their patterns | S6 own check |
| Reset | no control output unknown after reset | 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST (Icarus, four-state) | S6 own check |
| Coverage | 90% of lines and branches | 100% and 100% | S6 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | S6 |
| Power window | fill to first pause | 44.5 to 1078.5 ns (1,034 cycles) | S6 bench |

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
| `make ir-picture` | the drop map and IR figures of the last sign-off run (`runs/ir_peak_s6.png`) |
| `make cts`, `make route`, `make eco` | clock tree (the project's own, SLVT), global route with setup and hold repair, detailed route (12 threads, jemalloc), timing ECO on extracted parasitics, whose route of the whole repaired design runs in a session read from DEF and is joined back to the database |
| `make signoff` | everything from a clean checkout to GDS, ECO included, then the whole sign-off and the own checks (`ECO=0` leaves the ECO out, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, SPEF, netlists and stand-alone SDCs for each mode and corner in `build/handoff/` |
| `make handoff-check`, `make handoff-faults` | each view against the block (LEF against the DEF, models against the block at their corner, SDCs against the sign-off slack), and each check on a broken copy |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
