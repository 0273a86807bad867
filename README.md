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

![Final layout of run S11, release 1.2: SRAMs dark grey, each port in its own colour (darker: ingress, admission and free map; lighter: queue and scheduler), staging olive, lane unit pink, unnamed logic light grey](runs/layout_s11_final.png)

The specification is in `doc/` (plan, interface, physical design, design
review, protocol models, integration notes, clock gating note). The status
note there keeps the status by class, the open items and the known
weaknesses, and the table of runs in `runs/` lists every run with its
record.

Releases
--------

- Release 1.3 is in progress and not cut. Its plan (note *Clock tree, hold
  buffers and spare cells: release 1.3 plan*) was reviewed before it was
  built (design review, cases T1 to T5 and findings R1 to R21). Its commits
  add the clock target table, the clock-path slew limit and its check,
  spare cells and their list, the new tree and the hold buffer count by
  class. They also repair three RTL faults found against the interface,
  the port arbiter's shares at full load, its shares when a quantum asks
  for more than a quarter of the lanes, and a POOL write inside the
  admission window, each with a bench run that failed before the repair,
  and derate the SRAMs' setup and hold checks by 10%. The first whole run, W1 at
  commit 924f2b4, was stopped in its detailed route (record *Run W1*). The
  second, W2 at commit f9a7a64 (record *Run W2*), laid out the first two
  RTL repairs and the derates: sign-off failed on setup (-4.9 ps at SS) and
  on DRC at the double-width clock wires, which the flow no longer draws
  (commit 99d53a9). The third, W3 at commit 214ba6c (record *Run W3*),
  adds a third ECO round and a split ECO for high-fanout nets. Its whole
  sign-off run passed every check and failed only on a pending row for the
  routing check that had nothing under it; the row is removed, and the run
  was not made again, so W3 has no SIGNOFF PASS line. The project's own
  clock checks fail on it (insertion, skew and clock-path slew). After W3
  the port arbiter was repaired again for quanta that ask for more than a
  quarter of the lanes (commit 2bd1c58, bench run `port_caps`), and once
  more so that a port that its reads hold back keeps one cell every two
  cycles when lane 1 takes cells in only some cycles (commit f8ddd93,
  bench run `lane_rates`). W3 is therefore not the layout of this README's
  RTL. W4, the run of commit 2bd1c58, was ended after its detailed route
  (record *Run W4*). W5, the whole run of this README's RTL, is in
  progress (record *Run W5*).
- Release 1.2 is commit d15c73a, the database of run S11 (`make signoff`
  from an empty build folder at commit 03079ae, both ECO rounds, SIGNOFF
  PASS with 28 passed). The release commit adds S11's record and documents
  to 03079ae; the flow, RTL, constraints, bench and limits are 03079ae's.
  Against 1.1 it gates the clock of the control registers (note *Clock
  gating of the control registers*: 228 gates, 3,730 registers left on the
  free clock), sizes the tree for power (record of the gated clock trees,
  C25), and the ECO delays the clock of a data SRAM whose inputs lack setup
  slack (timing ECO record, E13 to E17). Its release run REL12 on S11's
  database, after S11 ended, gives SIGNOFF PASS with 29 passed (record of
  release 1.2).
- Release 1.1 is commit c0c7f3b, the database of run S8 (`make signoff` at
  commit 4ffb4a3, SIGNOFF PASS with 28 passed; release run REL11, 29
  passed). It stays buildable from its commit.
- Release 1.0 is commit a18f709, the database of run S7. It was not signed
  off, because setup missed by 6.7 ps at SS (record of REL1).

W3's figures are from its sign-off run and own checks at commit 214ba6c,
and those of release 1.2 from run S11 at commit 03079ae, unless a row
names another run. The bench runs `port_caps` and `lane_rates` came after
214ba6c: the table gives them on earlier RTL, and on this README's RTL
every share of `port_caps` is exact to 0.01 point and every share of
`lane_rates` is within 0.1 point of the expected (bench at commit
9d7990e). Release 1.1's figures
are in its commit.

| Target | Limit or goal | W3 (214ba6c, not signed off) | Release 1.2 (S11) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | FAIL only on a pending row with nothing under it (routing); 27 passed, every check passes | PASS, 28 passed; release run REL12 29 passed |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | +6.38 ps | +13.6 ps (port 5 staging to lane 1) |
| Hold at FF, TT, SS, 8 ps | slack >= 0; W3: SRAM checks derated 10% (55 ps) | +5.1, +12.8, +16.7 ps | +5.2, +13.1, +16.9 ps (SRAM checks 50 ps) |
| Slew | Liberty's and the SDC's limits | 0 pins over, worst 291.6 of 320 ps at SS | 0 pins over, worst 309.6 of 320 ps at SS |
| Clock slew at register pins, TT (sign-off) | at most 60 ps | 34.23 ps | 44.7 ps |
| Clock-path slew, every tree pin at SS (own check) | at most 60 ps (`set_max_transition -clock_path` in every mode) | 67.39 ps, 13 pins over: fails | 145.1 ps, 301 pins over: fails |
| Port skew at SS | at most 50 ps | 25.1 ps | 25.3 ps |
| Clock tree (own check) | insertion about 300 ps (250 to 350), skew under 50 ps at SS | 392.4 ps, 80.7 ps: fails | 373.7 ps, 81.6 ps: fails |
| Port budgets | MAC 400/450 ps, lane 500/550 ps | the same | the same |
| Power window | fill to first pause | 44.5 to 1141.5 ns (1,097 cycles) | 44.5 to 1078.5 ns (1,034 cycles) |
| Standard-cell power, sign-off's window at TT | 1.2: at most 53 mW | 50.90 mW (sign-off's total less its SRAM power; power table not run) | 50.11 mW (-19.6%) |
| Total power | on the peak fill window | 122.34 mW, SRAMs 71.44 mW | 121.5 mW, SRAMs 71.4 mW |
| Standard-cell area | 1.2: at most 17,492 um2 | 17,795 um2 (sign-off's cell area; over 1.2's cap) | 17,375 um2 |
| Static IR drop | 2.4% a rail at peak power | VDD 1.51%, VSS 1.67% | VDD 1.50%, VSS 1.27% |
| Four ports backlogged, one queue | 2.0 and 0.5 cells a cycle | 2.000, 0.500 | 2.000, 0.500 |
| Port shares, six ports backlogged | in proportion to the quanta (480 x3, 320 x3: 20% and 13.3%, within 1 point) | 20.00%, 13.33% (bench `port_shares`) | 18.75% and 12.49%: fails (bench `port_shares` on its RTL) |
| Port shares, quanta that ask for more than one cell every two cycles | such a port sends one cell every two cycles, the others share the rest by quantum (2047, 32 x4, 2047: 25% and 12.5%; 100 x2, 1500, 100 x3: 15% and 25%), within 1 point | 24.62, 24.60, 0.48, 0.40% on ports 1 to 4: fails (bench `port_caps` on its RTL) | not run |
| Port shares, lane 1 credited in some cycles | the same rule against the cells the lanes take (1338, 360, 579, 630, 1945, 450 at 46%: port 4 at 0.5 cells a cycle, 34.0%), within 1 point | not run on its RTL; commit 2bd1c58's RTL fails (port 4 at 0.456 cells a cycle, 31.0%; bench `lane_rates`) | not run |
| POOL write inside the admission window | one POOL value an admission | no cell charged to headroom (bench `pool_window`) | a cell charged to headroom: fails (bench `pool_window` on its RTL) |
| Pause | at most 5 cycles, no refusal | bench `pause` passes | bench `pause` passes (2 cycles, peak 242 of 243 cells, checked exactly) |
| Cells | about 50,000 (ceiling 150,000 synthesized) | 106,777 at synthesis, 117,187 placed | 105,054 at synthesis, 113,528 placed |
| SLVT share | at most 25% of instances | 9.07% (own check) | 8.76% |
| Utilization | 52% at RTL freeze | 53.9% routed | 53.3% routed |
| Outline | about 1.4:1, long side south | 310.6 x 220.3 um core | the same |
| Scan | 12 chains within 5% | 12 of 1,868 to 1,869 flip-flops, 186 spares tied off, each reproduces its pattern | 12 of 1,868 flip-flops, each reproduces its pattern |
| Routing | signals M1 to M7, DRC and LVS | M2 to M7, 0 violations, DRC and LVS pass | M2 to M7, 0 violations, DRC and LVS pass |
| BIST, reset | passes on the final netlist; control outputs known | 2,566 cycles; 75 bits known (own checks) | the same |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 18 of 20 | 100%, 100%; 26 of 30, 16 of 20 |

Power by group on sign-off's window at TT (`make power-table`; power
tables of W2 and S11 in `runs/`; W2's without sign-off's total, whose
report was not written; W3's table was not made), in mW:

| Group | W2 | Release 1.2 (S11) |
|---|---|---|
| Registers on the free clock | 6.87 (3,688) | 7.00 (3,730) |
| Registers behind a gate | 8.79 (18,736) | 8.67 (18,688) |
| Clock tree buffers | 11.61 (2,318) | 11.17 (2,253) |
| Clock gates | 0.58 (250) | 0.49 (228) |
| Combinational | 22.02 | 21.95 |
| Hold buffers | 0.85 (4,320) | 0.82 (4,143) |
| Standard cells | 50.72 | 50.11 |
| SRAMs (Liberty and the specification's figures) | 71.43 | 71.40 |
| Total | 122.15 | 121.51 |

Status
------

Closed in release 1.2 (record of S11 unless another is named):

- Sign-off of the gated design, every check passed with no pending row, at
  the third of three attempts (S9: setup -1.5 ps; S10: setup -6.8 ps).
- The power target (50.11 mW, at most 53) and the area cap.
- Hand-off views, pin order, grid description and drop at peak rebuilt from
  S11's database after its sign-off run (record of release 1.2).

Open (status note unless another is named):

- The own clock checks fail on W3 and stand in `signoff/pending` with
  their figures: insertion and skew at SS (`own-clock-budget`, 392.4 ps and
  80.7 ps) and the clock-path slew of 60 ps at every tree pin
  (`own-clock-slew`, which OpenSTA's slew report does not judge; 67.39 ps,
  13 pins over).
- The layout and sign-off of this README's RTL (W4).
- Release 1.2's runs did not repeat from the clock tree stage on. Release
  1.3 mirrors in a session of its own, and two runs from S11's placement
  were identical through the detailed route (record of repeatability), but
  no whole run of one commit has been repeated.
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
