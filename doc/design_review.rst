Design review
=============

The plan was reviewed before any design work against the requirements alone,
by readings that took no part in writing it: ordinary operation, limits and
mode changes, and the budgets. Each finding was worked through a concrete
case, and the plan carries the fix. A second reading of the plan added the
cases C1 to C6. The last column names the bench run (``+test=...``) or the
flow run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 30

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Staging beside the macros with a registered crossing each way: a freed entry reached the scheduler 4 to 6 cycles late, and ports {0,2,4,1} gave at most 1.83 cells a cycle.
     - serious
     - Staging on the lane side, read data straight into it, one register on the free pulse, decision in the read slot. ``STAGE_DEPTH`` is 2 or 3 only.
     - ``four_ports`` (sets {0,2,4,1}, {1,3,5,0}, {0,1,2,3}), ``single_queue``, scoreboard catches duplicated cells
   * - R2
     - A read record for a register 380 um away returned after its cell was written.
     - serious
     - Port 0's beats pass a fixed delay equal to the register bus read latency (4 cycles), with 4 more credits.
     - ``config`` (reads of port 5 counters and quanta and lane counters mid-traffic)
   * - R3
     - A mid-packet refusal had no descriptor left to mark, so two packets merged on a lane.
     - serious
     - A closing cell with ``end`` and ``error`` from the reserve. No descriptor is rewritten.
     - ``admission`` (2nd and 3rd cell of 4- and 5-beat packets, queue holding 0, 1, 2)
   * - R4
     - Quanta under one cell wasted read slots.
     - serious
     - Quanta of at least 32 bytes, clamped on write, and work-conserving refill in the same decision.
     - ``lanes`` (quanta 32 against 1024), ``fairness`` (every queue at 32 bytes), ``four_ports`` and ``single_queue``
   * - R5
     - Back-to-back 5-beat packets made a cell wait more than one write slot.
     - minor
     - Beat FIFO of 8 beats (12 on port 0), credits tied to its entries.
     - ``short_packets``
   * - R6
     - A block reset alone broke both credit loops.
     - serious
     - ``ready``; partners hold zero credits while it is low; initial credits after it rises; discard until ``start``.
     - ``reset`` (agents not reset, minimum length, random mid-packet cycles, beat in the first cycle after)
   * - R7
     - BIST collided with credits held and cells in flight.
     - serious
     - BIST only at reset release with ``ready`` low.
     - ``bist`` (MACs offer traffic throughout)
   * - R8
     - The shared pool filled with no queue at XOFF, and headroom ran out.
     - serious
     - Port pause at ``PORT_XOFF`` on all eight priorities, headroom of at least 52 cells.
     - ``pause`` (eight priorities evenly loaded, XOFF times eight above the pool)
   * - R9
     - Threshold writes at edge values jammed pause.
     - serious
     - Clamps on write, XOFF and XON in one record, pause recomputed every cycle.
     - ``config`` (edge values mid-traffic, pause within 5 cycles of the write)
   * - R10
     - Clock gates held open in shift left registers untimed in the flow.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free; sign-off modes fix them.
     - Sign-off timing in ``shift`` at SS, TT and FF, runs S2, S4, S6, S7 and S8 (shift paths are timed; in S8 hold in shift is met, +5.1 ps at FF); the hand-off shift SDCs clock the registers behind the gates in OpenSTA (S8's views)
   * - R11
     - Twelve macros in one row left 8 um channels.
     - serious
     - Link SRAM below its data SRAM, three channels of about 20 um.
     - Floorplan check in CI; macros legal in sign-off runs S2, S3, S4, S6, S7 and S8; no global route overflow in runs R2, R4, R7, R8, R11 to R13, S6 to S8 and the global routes of C15 to C19
   * - R12
     - The peak workload cannot last.
     - minor
     - Power window is the fill to the first pause (about 1,150 cycles).
     - ``workload`` prints the window (44.5 to 1,078.5 ns); sign-off power over it, 131.5 mW in run S2, 134.7 mW in run S6 and 133.8 mW in runs S7 and S8
   * - R13
     - A strap-free pin band had no supply feed.
     - minor
     - M5 straps run into the pin band, pins between them.
     - ``check_supply`` in every flow stage; sign-off grid and IR checks in runs S2 (worst drop VDD 1.65%, VSS 1.80% over the whole core, pin band included), S4, S6 (VDD 1.83%, VSS 1.56%), S7 and S8 (VDD 1.60%, VSS 1.35%); grid check in run S3
   * - C1
     - One 1518-byte frame on each priority in turn overflows 256 cells with per-priority pause alone.
     - serious
     - Port pause raises all eight bits at ``PORT_XOFF``; headroom covers 51 cells.
     - ``pause`` (six frames, lane credits held)
   * - C2
     - Refilling the reserve cell from a freed pool cell admitted a cell with no free cell left.
     - serious
     - Closing cells are charged to the port and queue; ordinary cells need ``total < S + H`` with S + H at most 255.
     - ``admission`` (pools full, closing cell, one dequeue, new packet)
   * - C3
     - Discarded beats never returned credits, so a port hung after a reset or a drop.
     - serious
     - Every beat taken off the port returns a credit, stored or discarded.
     - ``reset`` and ``admission`` (long tails after a reset and after a refusal)
   * - C4
     - Asynchronous reset assertion reached synchronous-reset flip-flops.
     - serious
     - Two plain flip-flops synchronize both edges of ``rst_n``; minimum length 8 cycles.
     - ``reset`` (outputs stable between edges); sign-off crossings check in runs S0, S2, S4, S6, S7 and S8
   * - C5
     - Beat credits allowed more one-beat cells than a cell FIFO held.
     - serious
     - The FIFO holds beats, so every credit owns an entry.
     - ``short_packets`` (one-beat packets every cycle)
   * - C6
     - Nothing defined the order of one port's cells across two lanes.
     - minor
     - A port's cells are ordered by departure cycle across both lanes; at most one a port a cycle.
     - ``lanes`` (unequal lane stalls)

Findings from writing the specification
---------------------------------------

- The admission stage, not the FIFO output, must update the counters. A cell
  that waited in the FIFO for its write slot would otherwise cross XOFF late,
  and pause could miss its 5-cycle limit.
- A departure is counted one cycle after its cell returns to the free map.
  Counting it earlier lets admission take a cell that the free map cannot hand
  out yet.
- The scheduler decides in the read slot itself. A decision registered one
  cycle ahead could not use a free pulse that arrives in the read slot, and
  two staging entries would then not tolerate a late pick.
- The MAC's pause reaction was stated one cycle looser than the losslessness
  count allowed. The port protocol model found a start beat five cycles after
  the crossing beat, which made the worst case 52 cells against a headroom of
  52. The interface now states the reaction by the block's sampling edge, the
  worst case is 51 cells, and the ``pause`` run drives the slowest allowed MAC
  against the smallest headroom.
- A ``POOL`` write that shrinks the pools below ``PORT_XOFF`` left port pause
  unable to rise, and a stress run with S = 2 and H = 52 lost cells from MACs
  that obeyed pause. A ``POOL`` write now lowers ``PORT_THRESH`` under the new
  pool. The ``config`` and ``admission`` runs write ``POOL`` on every port and
  check the stored thresholds.

Clock gating of the control registers
-------------------------------------

The plan for gating the control registers (note *Clock gating of the
control registers*) was reviewed before the RTL change against the
requirements and the RTL of release 1.1, by a reading that took no part in
writing it. The findings below changed the plan; the table of groups in the
note is the plan after them.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 30

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The free map's enables read ``found_cell``, the output of the 256-cell search, and ``free_cell``, which is ``head[read_queue]`` behind the scheduler's decision, the path of the block's worst setup (+13.3 ps in S8). The gate takes its clock ahead of its registers, so these enables would have less time than the paths they replace.
     - serious
     - The taken word is the lowest word with a free cell (eight ORs of 32 and a priority of 8), while no cell is prefetched or ``adm_request`` is high. The returned word is any word that holds a ready queue's head, given by the queue unit from its registers, while ``free_valid`` is high.
     - Assertion in the free map (a word that changes with its gate closed), run in every bench test by ``own-gate-assertions``; setup slack in the sign-off run of the gated design (S11: +13.6 ps at SS, worst path from port 5's staging count to lane 1)
   * - G2
     - ``positive[q]`` and ``head[q]`` launch the scheduler's path to the SRAM address. Gated branches of earlier trees arrived up to tens of ps apart from the free registers, and S8 has 13.3 ps of setup margin.
     - serious
     - ``positive[q]`` and ``pointer`` stay on the free clock. The heads are gated, and the paths that start at them are read after the clock tree stage and global route.
     - Setup slack at the clock tree stage, global route and sign-off (S9 and S10 missed on paths from ``queue_ready`` to the data SRAM address; S11, with the data SRAMs' clocks delayed by the ECO, +13.6 ps)
   * - G3
     - The plan counted 37 gates a port where its table gave 38.
     - minor
     - Counted again after G1, G2 and G5: 26 a port and 2 in the lane unit, 158 in all.
     - The gate count of synthesis in the run record
   * - G4
     - The area cap is S8's 17,492 um2, and the gates, their leaf buffers and hold buffers add area that only the removed hold multiplexers offset. The plan gave no expected power.
     - serious
     - Area and power by group are measured at synthesis, after the clock tree stage and at sign-off, and the power table of each run is recorded.
     - Power table and cell area of each run of release 1.2 (S11: 17,375 um2, standard cells 50.11 mW)
   * - G5
     - The deficit gates a queue opened on ``read_go`` with queue q ready, about half the cycles with all queues ready, and saved little more than their own cost. ``total``, ``shared_used`` and ``hr_used`` would clock in about 73% of cycles.
     - moderate
     - One gate a port for all deficits on ``read_go``, exact. ``total``, ``shared_used`` and ``hr_used`` stay on the free clock.
     - Power table of each run
   * - G6
     - Many small gates add hooks to the tree, a hook level, and leaf-to-leaf scan links that need hold buffers.
     - moderate
     - Fewer, larger groups: the queue counters by pairs, one deficit gate a port, one gate for all thresholds. 158 gates instead of 230.
     - Clock tree stage log, hold buffer counts, sign-off clocks and slack
   * - G7
     - Equivalence compares the RTL with its netlist, so a wrong enable in the RTL passes it. An enable for ``drop_packets`` that missed refusals would pass every bench test, since no test reads the drop counter after refusals.
     - moderate
     - Each wide enable has an assertion that the load condition of the ungated RTL never holds with the gate closed (admission queue pairs, packet counters, response data; free map words; lane unit response data; queue head cases).
     - The project's check ``own-gate-assertions``, which builds the bench with the RTL's assertions and runs every bench test of the design description. Sign-off builds its bench without assertions, so they do not run in sign-off's bench, gate-level or mutant runs.
   * - G8 to G11
     - No failing case found for the admission thresholds, counters and response, the queue tails and heads, the scheduler and lane unit quanta and responses, and reset, BIST, scan and test mode.
     - none
     - None.
     - ``config``, ``admission``, ``pause``, ``single_queue``, ``four_ports``, ``short_packets``, ``reset``, ``bist``

Release 1.3 plan
----------------

The plan for the base layers of release 1.3 (note *Clock tree, hold buffers
and spare cells: release 1.3 plan*) was reviewed before any of its changes
were built, against the requirements and the plan, by a reading that took no
part in writing it. Cases T1 to T5 are the failing cases of the plan as
first written; R1 to R19 are the review's findings on the draft that took
them up. The note is the plan after both.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 30

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A designed offset of the write registers over their data SRAM, the ECO's delay of that SRAM's clock and the clock check act on the same pins apart: the ECO undoes the offset and the second round puts the hold buffers back, and the check counts the offset as skew.
     - serious
     - One table of target latencies by group (``constraints/clock_targets.csv``), read by the tree, the ECO and the clock check. The check measures each pin's deviation from its target. The ECO moves no SRAM clock past its group's range and delays the port's write gate with the SRAM.
     - The clock check on the final database; hold at FF and the write data's hold buffers after the second ECO round
   * - T2
     - Half of the hold buffers cannot come from the write data chains alone, an offset built at SS gives about 0.6 of itself at FF, and scan chains that enter an offset group need shift hold repair.
     - serious
     - Hold buffers traced by class (``scripts/clock/hold_classes.tcl``), aims by class, the offset sized from the FF shortfall with its setup checked at SS, scan chains ordered by clock group.
     - Hold buffer counts by class at the tree stage, global route and on the final database
   * - T3
     - Clock slew was bounded only at TT, where a tree at 60 ps shows about 1.5 times that at SS, and the SDCs gave a top level no clock-path limit.
     - serious
     - ``set_max_transition -clock_path`` in each mode's SDC and the flow's, the tree built to it at SS, and the project's check ``own-clock-slew`` at every tree pin at each corner and mode, which fails ``make signoff`` where a pin is over.
     - ``own-clock-slew`` on the final database and on its broken inputs
   * - T4
     - Spare flip-flops can be unconstrained endpoints at the early check, stop the tree builder as dont_touch cells on ``clk``, or land on scan chains with a tied clock.
     - serious
     - One stage for the spares, clocks and inputs tied, dont_touch, outside the chains, exceptions found by query; chains balanced on functional flip-flops.
     - CI's early check, the tree stage, the scan checks, and sign-off's structure, equivalence and LVS
   * - T5
     - Two runs of one flow differed by 37.8 ps of setup from the tree stage's mirroring on, so a tree attempt could pass or miss on run-to-run spread.
     - serious
     - Mirroring in a session of its own; each attempt judged on a flow shown to repeat.
     - Two runs of the stages from the tree to the detailed route; two runs of the release commit
   * - R1
     - Delaying the write registers moves the hold shortfall onto their own inputs: at FF 1,200 of their 1,536 data inputs in S11 have under 40 ps of hold slack, so an offset of 25 to 35 ps at FF would bring back 400 to 1,200 buffers there.
     - serious
     - W sized on the net count of both sides: 30 ps at SS (about 18 ps at FF), and a class for the write registers' inputs in the count. As run (W1, record of run W1): the write registers' inputs took 58 buffers at the tree stage and 987 at global route against S11's 0 and 2, and the write data 327 and 181 fewer, so W = 30 ps costs about 540 buffers net; the class was first counted as other register inputs (bracket escapes), now fixed with a self-test.
     - Hold buffer counts by class at the tree stage and global route of the first attempt
   * - R2
     - The ECO's SRAM delay (about 21 ps at SS, 12.5 ps at FF) eats the offset, and the model's hold with the SRAM's derate is about 55 ps.
     - serious
     - The ECO delays the port's write gate with its SRAM; the ratio of 0.6 and the model's hold are used in the sizing.
     - Hold on ``wd_in`` at FF and the write data class after the second ECO round
   * - R3
     - Aims of under 150 for the write data with the other classes at S11's counts add up to 74% of 4,143, not half.
     - serious
     - Aims by class that add up, with the total stated plainly as not half.
     - Hold buffer counts by class on each attempt's databases
   * - R4
     - The tree's tolerances (12 ps for hooks, 15 ps for leaves, 20 ps steps) and the step from estimate to route already fill 50 ps; the mean had no estimate.
     - serious
     - The balance reads global routes, so the step to the route shrinks; a skew and mean budget in the plan; attempts judged at global route and after the detailed route.
     - The clock check at global route and on the final database of each attempt
   * - R5
     - One clock wire resistance at the tree stage (M2 and M3) would estimate the upper levels seven times too resistive and break the slew sizing on long upper wires.
     - serious
     - The balance and the slew sizing read the tree on global routes, each wire on its guide's layers. As built, the tree stage estimates every clock wire on M5 to M7 (balance on global routes, C29, was too slow); on C31's tree the global routes' wire delay is 1.3 to 1.5 times the estimate on upper-level nets and about 2 on leaf nets (signal layers), and three to eight times on a few long upper nets under the double-spacing rule (record of the clock trees of release 1.3).
     - The tree stage completes; arrivals at the tree stage against the final database
   * - R6
     - A limit of 90 ps derived from a mean SS to TT ratio leaves about half the pins over 60 ps at TT, and a wire-dominated pin scales less; the ratio was not recorded.
     - serious
     - The limit derived from the measured ratios at every tree pin of S11, one absolute value in every mode.
     - The slew measurement record; sign-off's clock slew at TT
   * - R7
     - The limit was not in the flow's SDC, nothing repaired it after the tree stage, and the sizing steps left out the SRAM buffers.
     - serious
     - The limit in ``flow.sdc``; sizing before and after the balance on global routes; a check at global route. As built: global route sizes drivers over the limit less 2 ps and splits a leaf driver at its largest size, in up to five rounds (a clock gate or an upper-level driver at its largest size is left as it is), and writes any driver still over to its report (5_1_clock_slew.rpt) without stopping; the first ECO round reads every clock net on the detailed route's extraction and gives a net over the limit less 2 ps a larger driver or a twin driver that takes its far loads; ``own-clock-slew`` judges the final extraction.
     - The tree stage and global route logs, the first ECO round's report (5_3_eco_clock_slew.rpt); ``own-clock-slew``
   * - R8
     - In shift mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so the slew below the gates would go unread.
     - moderate
     - The check counts every tree pin and fails on a pin without a slew; a broken case in ``own-faults``.
     - ``own-clock-slew`` and its broken cases
   * - R9
     - The flow's floorplan check and the scan check require every scan flip-flop on a chain and would fail on the spares.
     - serious
     - Both leave out ``spare_*`` and require its clock and scan pins tied; broken cases for a spare with a live clock and a functional flip-flop off a chain.
     - CI's flow check, ``own-scan-shift``, ``own-faults``
   * - R10
     - The tree stage's sweep of load-free buffers would remove the spare buffers.
     - serious
     - The sweep skips dont_touch cells.
     - The spare list from the final database against the spare stage's
   * - R11
     - Tied spare flip-flops may be unclocked registers for ``check_setup`` and for sign-off's ``constrained`` check, and a query for them in the flow's SDC fails before the spare stage.
     - serious
     - Tried on a trial database first; the smallest mechanism, with its reason.
     - CI's early check on the spare stage's database; the tree stage's check
   * - R12
     - 186 extra registers may be left unproved by equivalence; structure and LVS with open outputs were not planned.
     - moderate
     - Sign-off's ``structure``, ``equiv`` and ``rtl`` on a trial database with spares.
     - Those checks, and the release run
   * - R13
     - The data SRAMs' range of -10 ps failed on trees like S10's, which clocked them 17 to 36 ps early; a range on a group's mean let one SRAM stray.
     - moderate
     - Ranges per pin, -30 ps for the SRAMs.
     - The clock check per SRAM pin
   * - R14
     - The table's terms (base, deviation, corner, the registers' range) were loose, and W had no number.
     - moderate
     - Terms defined in the plan; W = 30 ps.
     - The clock check's broken inputs (an unmatched table, a pin in two groups, a pin out of range)
   * - R15
     - The new stages could break ties by memory order, and the three-attempt rule was not stated for skew and mean.
     - moderate
     - Ties broken by name and index; the rule stated for both.
     - Two runs of the release commit
   * - R16
     - Nets created after the rule was assigned (delays, the ECO's SRAM delay) get none; the rule's widths are not in the LEF's width table; M5 left out departs from the plan.
     - minor
     - The rule assigned after every change and in the ECO; the departure written in the plan. W2's DRC failed on the widths (M6.W.3, M7.W.3), and the rule is removed (R21).
     - Sign-off's DRC and routing checks
   * - R17
     - The write group holds 275 flip-flops a port, not 268.
     - minor
     - Corrected.
     - The table's group counts in the clock check
   * - R18
     - A top level needs the clock-path limit in the hand-off SDCs.
     - minor
     - The hand-off SDCs copy it from the mode SDCs.
     - The hand-off SDC check
   * - R19
     - Sign-off's cell area includes the spares (about 17,549 um2 against the 17,492 um2 cap).
     - minor
     - The spares reported apart by the power table and the spare report.
     - The power table and area of the release run
   * - R20
     - After run W1: the write register offset costs more hold buffers than it saves (W1: -508 on the write data, +1,043 on the write registers' inputs), and double spacing on M6 and M7 sends the upper levels round on M5 at global route (worst upper net +28.0 ps over its estimate).
     - serious
     - Target 0 for the write group; the rule at double width only (release 1.3 plan, *Changes after the first whole run*); C35 at global route: 1,128 hold endpoints under the margin against 1,765, worst upper net +5.8 ps.
     - C35's global route; the next whole run
   * - R21
     - After run W2: the double-width clock wires on M6 and M7 break the kit's rules M6.W.3 and M7.W.3 (even multiples of the minimum width), 84 and 22 markers in 148 of 736 windows, and W2's DRC fails.
     - serious
     - The clock nets keep the default width and spacing (release 1.3 plan, *Changes after the first whole run*), as in release 1.2, whose DRC passed.
     - The next whole run's DRC

Bench of release 1.3
~~~~~~~~~~~~~~~~~~~~

The bench was extended, and no test was removed or weakened, against
release 1.2 (``git diff d15c73a -- tb/``: ``tb/iba_tb.sv``, 178 lines added,
11 changed). The changed lines are a watchdog raised from 12,000 to 16,000
cycles in ``admission``, the fairness test split into a round that can start
from any queue (the first round is the old test, unchanged), and the list of
surviving mutants in the comment above the test selection.

- ``config`` writes all eight queue thresholds of every port with distinct
  values and reads them back, after each write to POOL, PORT_THRESH, the
  quanta, a read-only register and a misaligned address, and after each
  threshold written alone. It then checks on ports 1 to 5 that each queue's
  pause bit follows its own threshold only. Mutant 106 (port 3's threshold
  write condition stuck at 1) fails it.
- ``fairness`` runs a second round after a reset, loaded from queue 4, which
  catches mutant 102 on the queues that the first round could not see.
- ``admission`` fills every port to 200 cells over its upper memory words,
  and steps the pool limit from 150 to 210 on ports 1 to 5, refusing one
  packet and admitting one cell at each step. Mutant 30 fails it.

Sign-off's mutants check on the extended bench (same draw as S11) caught
27 of 30 (S11: 26) and 18 of 20 (S11: 16). The survivors:

====== ============================================================ ==========================
Mutant Change                                                       Why no test sees it
====== ============================================================ ==========================
5      scheduler quantum clamp compares with 33 instead of 32       equivalent: both store 32 for every input below 33
14     admission request register not cleared in reset              the unit's own reset overrides it, and the bus master's reset clears the request from the second cycle of a reset of at least 8
27     ingress FIFO full flag also set at a fill of 10              needs a MAC to send two beats beyond its credits, outside the port protocol
93     port 0 data SRAM's reset register inverted                   the self-test flags only a macro that reads back a wrong value, and the models hold no fault
98     a read slot taken in the first reset cycle                   the same reset clears queues, free map, staging and deficits
====== ============================================================ ==========================

Mutant 93 would need a macro model that injects a fault and a run of its own;
it stays listed.
