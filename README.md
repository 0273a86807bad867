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

![Final layout of run W6, the layout of release 1.3's RTL: SRAMs dark grey, each port in its own colour (darker: ingress, admission and free map; lighter: queue and scheduler), staging olive, lane unit pink, unnamed logic light grey](runs/layout_w6_final.png)

The specification is in `doc/` (plan, interface, physical design, design
review, protocol models, integration notes, clock gating note). The status
note there keeps the status by class, the open items and the known
weaknesses, and the table of runs in `runs/` lists every run with its
record.

Releases
--------

- Release 1.3 is in progress and not cut. Against release 1.2 it changes
  the port arbiter, so that bytes follow the quanta at full load, when a
  quantum asks for more than a port's reads, and when lane 1 takes cells
  in only some cycles (bench runs `port_shares`, `port_caps` and
  `lane_rates`); loads the POOL limit with its write (`pool_window`);
  derates the SRAMs' setup and hold checks by 10%; and adds the clock
  target table, the clock-path slew limit and its check, spare cells and
  their list, the hold buffer count by class, a third ECO round and a
  split ECO, and a repair of the clock nets over the clock-path slew limit
  in the first ECO round. Each of the four bench runs failed on the RTL
  before its change. Its layout is run W6 (record *Run W6*): the flow at
  commit 4e4aaef from an empty build folder (`make eco4`, then `make
  signoff SIGNOFF_FLAGS=--record`), SIGNOFF PASS with 28 passed. The first
  ECO round gave three clock nets a twin driver; the third ECO round and
  the split ECO read their extraction, found no miss and carried the
  database over unchanged. The layout has no hand patch and no metal-only
  change.
- Release 1.2 is commit d15c73a, the database of run S11 (`make signoff`
  from an empty build folder at commit 03079ae, both ECO rounds, SIGNOFF
  PASS with 28 passed; release run REL12, 29 passed). It gates the clock of
  the control registers (note *Clock gating of the control registers*). Its
  RTL fails `port_shares`, `port_caps` and `pool_window`.
- Release 1.1 is commit c0c7f3b, the database of run S8 (`make signoff` at
  commit 4ffb4a3, SIGNOFF PASS with 28 passed; release run REL11, 29
  passed). It stays buildable from its commit.
- Release 1.0 is commit a18f709, the database of run S7. It was not signed
  off, because setup missed by 6.7 ps at SS (record of REL1).

The figures below are W6's, from its sign-off run and own checks with the
flow at commit 4e4aaef, and release 1.2's from run S11 at commit 03079ae,
unless a row names another run. Release 1.1's figures are in its commit.

| Target | Limit or goal | W6 (4e4aaef) | Release 1.2 (S11) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 28 passed; release run REL12 29 passed |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | +5.62 ps (port 3 free map word to word) | +13.6 ps (port 5 staging to lane 1) |
| Hold at FF, TT, SS, 8 ps | slack >= 0; W6: SRAM checks derated 10% (55 ps) | +3.90, +11.07, +23.15 ps | +5.2, +13.1, +16.9 ps (SRAM checks 50 ps) |
| Slew | Liberty's and the SDC's limits | 0 pins over, worst 290.7 of 320 ps at SS | 0 pins over, worst 309.6 of 320 ps at SS |
| Clock slew at register pins, TT (sign-off) | at most 60 ps | 43.91 ps | 44.7 ps |
| Clock-path slew, every tree pin at SS (own check) | at most 60 ps (`set_max_transition -clock_path` in every mode) | 59.18 ps, 0 of 27,557 pins over: passes; TT 54.28 ps, FF 54.57 ps | 145.1 ps, 301 pins over: fails |
| Port skew at SS | at most 50 ps | 23.8 ps | 25.3 ps |
| Clock tree (own check) | insertion about 300 ps (250 to 350), skew under 50 ps at SS | 381.8 ps, 53.4 ps: fails (TT 304.8, 44.7; FF 264.3, 41.5) | 373.7 ps, 81.6 ps: fails |
| Port budgets | MAC 400/450 ps, lane 500/550 ps | the same | the same |
| Power window | fill to first pause | 44.5 to 1149.5 ns | 44.5 to 1078.5 ns (1,034 cycles) |
| Standard-cell power, sign-off's window at TT | 1.2: at most 53 mW | 50.65 mW | 50.11 mW (-19.6%) |
| Total power | on the peak fill window | 122.21 mW, SRAMs 71.56 mW | 121.5 mW, SRAMs 71.4 mW |
| Standard-cell area | 1.2: at most 17,492 um2 | 17,777 um2: over 1.2's bar | 17,375 um2 |
| Static IR drop | 2.4% a rail at peak power | VDD 1.49%, VSS 1.31% | VDD 1.50%, VSS 1.27% |
| Four ports backlogged, one queue | 2.0 and 0.5 cells a cycle | 2.000, 0.500 | 2.000, 0.500 |
| Port shares, six ports backlogged | in proportion to the quanta (480 x3, 320 x3: 20% and 13.3%, within 1 point) | bench `port_shares` passes | 18.75% and 12.49%: fails (bench `port_shares` on its RTL) |
| Port shares, quanta that ask for more than one cell every two cycles | such a port sends one cell every two cycles, the others share the rest by quantum (2047, 32 x4, 2047: 25% and 12.5%; 100 x2, 1500, 100 x3: 15% and 25%), within 1 point | bench `port_caps` passes | not run |
| Port shares, lane 1 credited in some cycles | the same rule against the cells the lanes take (1338, 360, 579, 630, 1945, 450 at 46%: port 4 at 0.5 cells a cycle, 34.0%), within 1 point | bench `lane_rates` passes | not run |
| POOL write inside the admission window | one POOL value an admission | bench `pool_window` passes | a cell charged to headroom: fails (bench `pool_window` on its RTL) |
| Pause | at most 5 cycles, no refusal | bench `pause` passes | bench `pause` passes (2 cycles, peak 242 of 243 cells, checked exactly) |
| Cells | about 50,000 (ceiling 150,000 synthesized) | 106,543 at synthesis (22,466 flip-flops) | 105,054 at synthesis, 113,528 placed |
| SLVT share | at most 25% of instances | 8.46% (9,899 of 117,064) | 8.76% |
| Utilization | 52% at RTL freeze | 53.9% routed | 53.3% routed |
| Outline | about 1.4:1, long side south | 310.6 x 220.3 um core | the same |
| Scan | 12 chains within 5% | 12 of 1,872 flip-flops (186 spares tied off), each reproduces its pattern | 12 of 1,868 flip-flops, each reproduces its pattern |
| Routing | signals M1 to M7, DRC and LVS | 0 violations, 0 opens, 0 shorts; DRC and LVS pass | M2 to M7, 0 violations, DRC and LVS pass |
| BIST, reset | passes on the final netlist; control outputs known | the same (bist_done after 2,566 cycles) | the same |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 99.7%; 27 of 30, 18 of 20 | 100%, 100%; 26 of 30, 16 of 20 |

Power by group on sign-off's window at TT (`make power-table`; tables of
W6 and S11 in `runs/`), in mW, with the number of cells:

| Group | W6 | Release 1.2 (S11) |
|---|---|---|
| Registers on the free clock | 7.03 (3,730) | 7.00 (3,730) |
| Registers behind a gate | 8.73 (18,736) | 8.67 (18,688) |
| Clock tree buffers | 11.71 (2,279) | 11.17 (2,253) |
| Clock gates | 0.66 (260) | 0.49 (228) |
| Combinational | 21.67 | 21.95 |
| Hold buffers | 0.85 (4,826) | 0.82 (4,143) |
| Spare cells | 0.00 (1,209) | none |
| Standard cells | 50.65 | 50.11 |
| SRAMs (Liberty and the specification's figures) | 71.56 | 71.40 |
| Total | 122.21 | 121.51 |

Status
------

Closed by W6 (record *Run W6*): the clock-path slew of 60 ps at every tree pin in every mode at SS (`own-clock-slew` passes, 59.18 ps; in W5 two pins were over, 66.15 and 61.19 ps), on a layout that ends in SIGNOFF PASS. Closed by W5 and kept in W6: the port arbiter's faults at full load, with quanta that ask for more than a port's reads and with lane 1 credited in some cycles (bench runs `port_shares`, `port_caps`, `lane_rates`), the POOL write inside the admission window (`pool_window`), and the SRAMs' setup and hold checks derated by 10% in every mode, all on a layout that ends in SIGNOFF PASS. W6's hand-off views are built from its final database; of their checks, the LEF check passes, and the timing model and SDC checks and `make handoff-faults` had not ended when this record was written (record *Run W6*).

Open (status note unless another is named):

- Release 1.3 is not cut: the release run (`signoff run --release`) has not been made on W6.
- The own clock budget check fails on W6 and stands in `signoff/pending`
  with its figures: insertion 381.8 ps and skew 53.4 ps at SS
  (`own-clock-budget`).
- The worst clock-path pin, 59.18 ps at SS, is 0.82 ps under the limit;
  only the first ECO round repairs clock nets.
- The release 1.3 plan's base-layer targets are missed: mean insertion
  381.8 ps (at most 350), clock nets at the default width (the layer
  target asks for double width and spacing on M6 and M7), and 4,826 hold
  buffers (aim 3,350; half of release 1.2's 4,143 is judged out of reach).
- Standard-cell area, 17,777 um2, is over release 1.2's bar of 17,492 um2.
- The design is about twice the planned size.
- Sign-off's power may count the SRAMs twice, by about 36 mW.
- Smaller weaknesses of the bench, models, scan order, stamps and hand-off
  SDCs.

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

    make ci JOBS=6

It runs `signoff run signoff/iba.toml --only lock,design,bench,mutants,coverage`
beside the flow up to detailed placement, the floorplan and scan check (`make
flow-check`) and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | sign-off's function checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make eco2`, `make eco3` | flow stages, in `build/iba/` |
| `make flow-check`, `make early` | placed design against floorplan, scan and constraints |
| `make signoff` | clean checkout to GDS, whole sign-off, own checks (`ECO=2` or `ECO=1` the first ECO rounds only, `ECO=0` no ECO, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make own-faults` | own checks, and each on a broken input |
| `make model` | Murphi models and broken variants (outside CI) |
| `make cells-table`, `make power-table`, `make ir-picture` | cells by unit, power by group, drop map |
| `make pin-order-check`, `make grid-description` | from the final layout (`make pin-order-fault`, `make grid-fault`) |
| `make handoff`, `make handoff-check`, `make handoff-faults` | integration views in `build/handoff/`, their checks |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
