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

The specification is in `doc/` (plan, interface, physical design, design
review, protocol models, integration notes). The status note there keeps the
status by class, the open items and the known weaknesses, and the table of
runs in `runs/` lists every run with its record.

Releases
--------

- Release 1.1 is commit c0c7f3b, the database of run S8 (`make signoff` from
  an empty build folder at flow commit 4ffb4a3, both ECO rounds, SIGNOFF PASS
  with 28 passed). Its release run REL11 gives SIGNOFF PASS with 29 passed, and
  its record holds the release narrative.
- Release 1.0 is commit a18f709, the database of run S7. It was not signed
  off, because setup missed by 6.7 ps at SS (record of REL1).
- Release 1.2 is in progress: clock gates on the control registers (note
  *Clock gating of the control registers*, 158 more gates over 6,242
  registers) and a clock tree sized for power (record of the gated clock
  trees, C25). Two of its three attempts are used, and neither is signed
  off. S9 (flow of commit 24def8b) stopped in the second ECO round's repair
  and missed setup by 1.5 ps (record of S9). S10 (`make signoff` from an
  empty build folder, flow of commit 9612683, both ECO rounds) failed only
  on setup: -6.8 ps at SS on port 5's data SRAM address (record of S10).
  Since commit df7475a the ECO's first round delays the clock of a data
  SRAM whose inputs lack setup slack while its outputs have plenty (timing
  ECO record, runs E13 to E17); the third attempt is to run with it.

| Figure | Release 1.1 (S8) | S10 (release 1.2, attempt 2) | Target of 1.2 |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 28 passed | SIGNOFF FAIL, 27 passed, slack failed | SIGNOFF PASS |
| Standard-cell power, sign-off's window at TT | 62.35 mW | 50.07 mW (-19.7%) | at most 53 mW |
| Total power | 133.8 mW | 121.5 mW | reported |
| Standard-cell area | 17,492 um2 | 17,372 um2 | at most 17,492 um2 |
| Setup at SS, hold at FF | +13.3 ps, +5.1 ps | -6.8 ps, +5.1 ps | at least 0 |
| Clock mean and skew at SS (own check) | 393.1 ps, 54.5 ps | 367.5 ps, 93.8 ps | not above 393.1 ps; skew under 50 ps |
| Registers on the free clock, clock gates | 9,972, 70 | 3,730, 228 | |

The power tables by group are in `runs/` (power tables of S8 and S10).

Targets against measured results
--------------------------------

Every figure is from run S8 at commit 4ffb4a3, whose flow, RTL, constraints
and bench it measures, unless the row names another run. P3 was recorded at
commit 0a7e55b. The `pause` figures were recorded at commit 1e5c8f8, whose
RTL is release 1.1's. Earlier runs' figures are in the status note.

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | +13.3 ps (SRAM address of port 4) | S8 |
| Hold at SS and FF, 8 ps | slack >= 0 | +5.1 ps at FF, +12.0 ps at TT, +18.2 ps at SS | S8 |
| Slew | Liberty's and the SDC's limits | 0 pins over, worst 293.5 ps against 320 ps at SS | S8 |
| Clock slew at TT | at most 60 ps | 35.8 ps, 0 of 22,418 clock pins over | S8 |
| Port skew | at most 50 ps | 25.1 ps at SS in every mode | S8 |
| Clock tree | insertion about 300 ps, skew under 50 ps at SS, routed | 393.1 ps and 54.5 ps at SS (46.9 ps at TT, 46.3 ps at FF), port registers within 23.2 ps (own check, fails) | S8 |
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

Status
------

Closed in S8 (record of S8 unless another is named):

- Sign-off, every check passed with no pending row.
- Setup, by the ECO's second round (commit 6470d9b, runs E10 and E11 in the
  timing ECO record), hold and the electrical limits.
- Routing time and memory (`make signoff` in 3 h 37 min).
- Hand-off views, all nine checks passed and 15 broken inputs caught (record
  of REL11, integration notes).
- Mutants, coverage and cells by unit (plan, section Cells by unit).

Open (status note unless another is named):

- The own clock check fails on insertion and skew at SS, so `make signoff`
  ends with exit status 2 after sign-off's PASS. The trees tried and the
  cause are in the record of runs C8 to C19 and R11 to R16.
- The design is about twice the planned size.
- Sign-off's power may count the SRAMs twice, by about 36 mW.
- The ECO's first route left router markers, and runs of one commit did
  not repeat; both causes are fixed in the flow (record of the
  repeatability probe). S10 used both fixes and its ECO routes ended with 0
  router violations; two whole runs of one commit have not been compared.
- Release 1.2 (above): setup at SS, the clock skew at SS (93.8 ps, port 5's
  queue head gates), the release run and the hand-off views.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make eco2` | flow stages, in `build/iba/` |
| `make flow-check`, `make early` | placed design against floorplan, scan and constraints |
| `make signoff` | clean checkout to GDS, whole sign-off, own checks (`ECO=1` first ECO round only, `ECO=0` no ECO, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make own-faults` | own checks, and each on a broken input |
| `make model` | Murphi models and broken variants (outside CI) |
| `make cells-table`, `make power-table`, `make ir-picture` | cells by unit, power by group, drop map |
| `make pin-order-check`, `make grid-description` | from the final layout (`make pin-order-fault`, `make grid-fault`) |
| `make handoff`, `make handoff-check`, `make handoff-faults` | integration views in `build/handoff/`, their checks |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
