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

![Placed block, run P3: SRAMs dark grey, each port in its own colour (darker: ingress, admission and free map; lighter: queue and scheduler), staging olive, lane unit pink, unnamed logic light grey](runs/layout_p3_placed.png)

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

The block is **not signed off**. The flow has reached global routing: setup
is met at placement on the frozen outline, the clock tree is built, and the
global route has no overflow (M3 the busiest layer at 38%). Detailed routing
was stopped at 30% of its first pass when it reached 33 GB of the machine's
48 GB (run R3), so no final database, GDS or whole sign-off run exists yet.
Sign-off's netlist and placement checks were run on the global-route
database (run S0) and passed: size, structure, equivalence with the
synthesized netlist, clock-domain crossings, gate-level simulation of all
runs on both netlists, placement, macros and grid. Timing, routing, power, IR,
DRC and LVS need the detailed routes and did not run. Open items stand in `signoff/pending`:

- Mutants: 25 of 30 drawn mutants are caught, one short of the bar of 26, and
  18 of 20 control mutants. The pending row gives, for each survivor, why no
  input that the interface allows can show it.

Weaknesses known from the runs and reviews:

- The design is about twice the planned size: 106,917 cells at synthesis,
  22,416 of them flip-flops, against the plan's estimate of 50,000 cells (the
  flip-flop count is within the plan's 19,000 to 23,000). Logic around the
  registers (FIFO and staging selects, free-map search, counters and the
  arbiters) is larger than the estimate. `STAGE_DEPTH` is 2, because both
  depths are far above 50,000 and 2 passes both throughput figures.
- The placer puts the staging registers beside the SRAMs rather than beside
  the lane registers that the plan describes. Placed timing is met, so this
  was left to the tool.
- The clock-tree stage inserts about 21,000 hold buffers (run C2), nearly all
  on scan inputs whose launching and capturing registers sit on different
  clock leaves. They make the detailed route heavy. A chain order that follows
  the clock leaves should remove most of them.
- Hold after global routing was -147 ps on gated branches whose clock wires
  were twice the placement estimate (run R1); hold is judged after detailed
  routing, which has not finished.
- The Murphi port model lets the MAC start a packet one edge later than the
  interface allows, so it checks a looser MAC than the interface's.

Targets against measured results
--------------------------------

Figures are from the RTL and constraints of commit 0a7e55b, the flow up to
commit ce7063b and the bench of 320d84b, in the runs named (records in
`runs/`). "Not run" means that no run has measured it yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | +17.3 ps placed, ideal clock; -1.45 ps after the clock tree; -29.6 ps on global-route parasitics (flow's own figures, nothing extracted) | P3, C2, R2 |
| Hold at SS and FF, 8 ps | slack >= 0 | -30.3 ps after the clock tree; -90.3 ps on global-route parasitics, where hold is not repaired | C2, R2 |
| Port budgets | MAC 400/450 ps, lane 500/550 ps | in the SDCs; checked by `signoff --early` | CI |
| Four ports backlogged | 2.0 cells a cycle | 2.000 (sets {0,2,4,1}, {1,3,5,0}, {0,1,2,3}) | bench `four_ports` |
| One queue | 0.5 cells a cycle | 0.500 | bench `single_queue` |
| Pause latency | at most 5 cycles | 2 cycles (checked exactly) | bench `pause` |
| Lossless with pause | no refusal | none refused; peak 242 of 243 cells with the slowest MAC | bench `pause` |
| Cells | about 50,000 (ceiling 150,000 synthesized) | 106,917 | P2 synthesis |
| SLVT share | at most 25% of instances | 7.6% of instances (flow check); 8.28% of logic cells (own check) | P3 |
| Utilization at RTL freeze | 52% | 52.1% | P3 |
| Outline | about 1.4:1, long side south | 310.6 x 220.3 um core (1.41:1) | P3 |
| Scan | 12 chains within 5% | 12 chains of 1,868 flip-flops each; every chain shifts its pattern in simulation | P3, own check |
| Routing layers | signals M1 to M7 | M2 to M7 set in the flow; not routed yet | not run |
| Static IR drop | 2.4% a rail at peak power | not run | not run |
| BIST | passes on the final netlist | passes on the placed and stitched netlist (2,566 cycles); final netlist not built yet | own check on P3 |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30, 18 of 20 | `signoff --only mutants` |
| Power window | fill to first pause | 44.5 to 1078.5 ns (1,034 cycles) | bench `workload` |

Building and testing
--------------------

Required tools, all installed on the project's machines: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS signs the block off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
`make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/iba.toml --only lock,design,bench,mutants`, then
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
| `make own-checks` | scan shift, four-state reset, BIST on the netlist, SLVT share |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
