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
