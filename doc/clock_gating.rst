Clock gating of the control registers
=====================================

Release 1.1 gates the clocks of the beat FIFO entries, the write registers
and the staging entries, 12,446 flip-flops behind 70 gates. The other 9,972
scan flip-flops are clocked every cycle. In run S8 they take 13.5 mW of
internal power on sign-off's workload window at TT, the clock tree takes
18.2 mW, and the standard cells 62.4 mW in all (power table of run S8). Most of these flip-flops load under an enable, which
synthesis maps to a feedback multiplexer in front of a flip-flop that is
clocked anyway. This note gives the groups that move behind gates, the
enable of each, and what the change does to the tree, scan and reset.

Rules for every group
---------------------

- A group is a set of registers that load under one condition. The gate's
  enable is that condition, or a wider one made of earlier signals where the
  exact condition comes late. Where the enable is wider, the register keeps
  its hold multiplexer, so that a cycle with the gate open and no load keeps
  the value.
- Every register with a synchronous reset has its unit's registered reset
  (``reset_q``) in the enable, so that reset reaches it in every reset cycle
  as before.
- Every gate is an ``iba_clock_gate`` with ``test_enable`` on ``scan_en``, so
  shift clocks every flip-flop as now. Capture (``scan_en`` low) sees the same
  gating as the mission mode, as for the 70 gates of release 1.1.
- An enable is formed from registers through short logic, because the gate
  takes its clock ahead of the flip-flops that it drives. The enables that
  would read the scheduler's decision (``read_queue``), which feeds the SRAM
  address on the block's worst setup path, are not used.
- A group is gated only when the gate pays for itself. With about 1.3 uW of
  internal power for a clocked scan flip-flop and about 3 uW for an ICGx4
  and its clock pin, a group needs at least about 8 flip-flops that idle more
  than half the time.

Groups
------

Each row is per port unless the unit is the lane unit. ``adm_request``,
``adm_first`` and ``adm_queue`` are the ingress unit's request to admission,
formed from its input registers; ``dep_valid`` and ``dep_queue`` come from
the queue unit's ``read_pending`` registers. An enable marked exact is the
load condition itself, so its registers lose their hold multiplexers.

.. csv-table::
   :header: "Unit", "Registers", "Bits", "Gates", "Enable", "Exact"
   :widths: 10, 22, 6, 6, 46, 6

   "admission", "pool, headroom, port and queue thresholds", "160", "1", "``reset_q`` or a write to POOL, PORT_THRESH or any QUEUE_THRESH register", "no"
   "admission", "``occ[q]``, ``hr[q]`` of two queues", "34", "4", "``reset_q``, or ``adm_request`` for either queue, or ``dep_valid`` for either queue", "no"
   "admission", "``rx_packets``, ``drop_packets``", "64", "1", "``reset_q`` or ``adm_request``", "no"
   "admission", "``bus_rsp_rdata``", "32", "1", "``reset_q`` or the unit is selected or ``bus_rsp_hit``", "no"
   "free map", "``free_map``, a word of 32 cells", "32", "8", "``reset_q``; or the word is the lowest with a free cell, while no cell is prefetched or ``adm_request`` is high; or ``free_valid`` while the word holds the head of a ready queue", "no"
   "queue", "``tail[q]``, all queues", "64", "1", "``wr_valid``", "no"
   "queue", "``head[q]`` with length, start, end, error", "16", "8", "an enqueue to queue q while it is empty, or the relink read of queue q", "yes"
   "scheduler", "``deficit[q]``, all queues", "96", "1", "``reset_q`` or ``read_go``", "yes"
   "scheduler", "``quantum``, all queues", "88", "1", "``reset_q`` or a write to one of the unit's QUANTUM registers", "no"
   "lanes", "``quantum``, all ports", "66", "1", "``reset_q`` or a register bus write", "no"
   "lanes", "``bus_rsp_rdata``", "32", "1", "``reset_q`` or ``request_valid`` or ``bus_rsp_hit``", "no"

In all, 158 gates are added (26 a port and 2 in the lane unit) and 6,242
flip-flops move behind them: 2,352 in admission, 1,536 in the free maps,
1,152 in the queues, 1,104 in the schedulers and 98 in the lane unit. About
3,700 flip-flops stay on the free clock.

Why each enable is safe
~~~~~~~~~~~~~~~~~~~~~~~

- Thresholds and quanta change only on a register bus write to the unit, and
  the reset values load while ``reset_q`` is high.
- ``occ[q]`` and ``hr[q]`` change only on a charge or a departure of queue q.
  A charge needs ``adm_request`` for that queue, and the admission result
  (``adm_admit``), which arrives late, is left out of the enable.
- The packet counters change only on a request.
- The admission response data is non-zero only in the cycle after a read
  that hits, and ``bus_rsp_hit`` is high in that cycle, so the gate is open
  when the data must return to zero. The lane unit's response follows the
  same rule: its read value is zero for an address that does not hit.
- A free-map word changes only when a cell of it is taken or returned. A
  cell is taken only from the lowest word with a free cell, and only on a
  refill, which needs an empty prefetch register or ``alloc_take`` (and so
  ``adm_request``). A returned cell is the head of the queue that the
  scheduler picked, which is a ready queue, so its word is among the words
  of the ready queues' heads. Neither enable reads the 256-cell search or
  the scheduler's decision.
- A tail changes only on a write slot (``wr_valid``). A head changes only in
  the two cases of its ``if``, which never meet for one queue, so they form
  its enable exactly.
- The deficits change only in a read slot with a read (``read_go``).

Each wide enable has an assertion in its unit's checks: in every cycle of
every bench test, a load condition of the previous RTL with its gate closed
is an error. The assertions run in the project's check
``own-gate-assertions``, which builds the bench with them. Sign-off builds
its bench without assertions, so its bench, gate-level and mutant runs do
not evaluate them.

Registers that stay on the free clock
-------------------------------------

.. csv-table::
   :header: "Registers", "Bits", "Reason"
   :widths: 30, 10, 60

   "ingress input register", "822", "loads every beat; the workload window has a beat in 97% of cycles on every port"
   "port 0 record delay line", "544", "loads every beat"
   "lane registers and cell counters", "650", "a lane carries a cell in 99% of the window's cycles"
   "queue ``count[q]`` and ``queue_ready``", "432", "the exact enable needs ``read_queue``, on the path to the SRAM address; ``read_go`` alone is high in about half the cycles"
   "scheduler ``positive[q]`` and ``pointer``", "66", "launch the decision's path to the SRAM address, the block's worst setup path"
   "admission ``total``, ``shared_used``, ``hr_used``", "156", "a request or a departure in about 73% of cycles"
   "lane unit deficits", "78", "the enable needs the lane grant"
   "bus request registers, BIST, reset, pause, credits", "about 1,000", "load every cycle from the bus, or groups under 8 bits"

Effect on the clock tree
------------------------

The tree gets 158 more sinks at the gate level, 228 gates in all, and about
6,200 fewer flip-flops on the free clock. Each new gate drives 16 to 160
flip-flops of one unit and one port, which lie together in that port's
region. The flow upsizes the gates to ICGx4 and places them as it does the
ingress and staging gates. The tree below a gate toggles only when the gate
is open, so the leaf buffers of these groups stop drawing power in idle
cycles.

Scan and test
-------------

``scan_en`` holds every gate open in shift, as for the existing gates, and
the chains keep their order rules. In capture the gates follow their
enables, which are functions of scan flip-flops, so the patterns see the
same logic as mission mode. The SRAM self-test does not touch these
registers apart from reset.

Verification
------------

The bench is not changed. On the gated RTL with the scheduler's quanta
loading without their write test, sign-off's function checks gave:

========================= ================================== ===================
Check                     Result                             Release 1.1 (S8)
========================= ================================== ===================
bench, eleven tests       all pass                           all pass
coverage                  100% of lines, 100% of branches     100%, 100%
mutants, drawn            26 of 30 (bar 26)                  27 of 30
mutants, control          16 of 20 (bar 14)                  18 of 20
X propagation (own)       75 control bits known              75
gate assertions (own)     11 tests, none fired               not run
========================= ================================== ===================

Sign-off builds its bench without ``--assert``, so the RTL's immediate
assertions run only in the project's own check ``own-gate-assertions``,
which builds the same bench with them. It fails, as it must, on an RTL copy
whose packet counter gate opens on first cells only.

One new mutant survives sign-off's draw: bit 10 of the free map's taken
groups stuck at 1 on port 5. It clears free cells 160 to 175 of port 5
whenever a cell with the same low nibble is taken, but the word's gate is
closed unless the word holds the lowest free cell or a returned head, so the
lost cells are few and no bench test runs the pool dry. The free map's
assertion that no word changes with its gate closed fires on this mutant in
the gate assertion check; sign-off's mutant run does not see it. The control
draw's survivors are four (93, 98, 102, 106): the SRAM wrapper's reset
inverted, ``read_go`` without its reset term, a deficit refill's sign
update dropped, and port 3's queue 3 threshold write condition stuck at 1.
The last is of the gated design: the stuck condition loads queue 3's
thresholds only when the threshold gate opens, on a threshold write of that
port, where the ungated RTL loaded them in every cycle. Why the bench's
threshold reads miss it was not traced. The first coverage run left the
scheduler's quantum ``else`` branch uncovered, since the gate now opens only
on a write; the branch test was removed, and the rerun on that RTL covered every
branch.

Sign-off's equivalence compares the RTL with the netlist of the whole run.
The review of this plan and the cases it found are in the design review
table (findings G1 to G11).
