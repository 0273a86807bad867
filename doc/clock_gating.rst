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

========== ============================== ===== ====== ==================================================== =====
Unit       Registers                      Bits  Gates  Enable                                               Exact
========== ============================== ===== ====== ==================================================== =====
admission  pool, headroom, port and       160   1      ``reset_q`` or a write to POOL, PORT_THRESH or any   no
           queue thresholds                            QUEUE_THRESH register
admission  ``occ[q]``, ``hr[q]`` of two   34    4      ``reset_q``, or ``adm_request`` for either queue,    no
           queues                                      or ``dep_valid`` for either queue
admission  ``rx_packets``,                64    1      ``reset_q`` or ``adm_request``                       no
           ``drop_packets``
admission  ``bus_rsp_rdata``              32    1      ``reset_q`` or the unit is selected or               no
                                                       ``bus_rsp_hit``
free map   ``free_map``, a word of 32     32    8      ``reset_q``; or the word is the lowest with a free  no
           cells                                       cell, while no cell is prefetched or
                                                       ``adm_request`` is high; or ``free_valid`` while
                                                       the word holds the head of a ready queue
queue      ``tail[q]``, all queues        64    1      ``wr_valid``                                         no
queue      ``head[q]`` with length,       16    8      an enqueue to queue q while it is empty, or the     yes
           start, end, error                           relink read of queue q
scheduler  ``deficit[q]``, all queues     96    1      ``reset_q`` or ``read_go``                           yes
scheduler  ``quantum``, all queues        88    1      ``reset_q`` or a write to one of the unit's QUANTUM  no
                                                       registers
lanes      ``quantum``, all ports         66    1      ``reset_q`` or a register bus write                  no
lanes      ``bus_rsp_rdata``              32    1      ``reset_q`` or ``request_valid`` or                  no
                                                       ``bus_rsp_hit``
========== ============================== ===== ====== ==================================================== =====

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
is an error.

Registers that stay on the free clock
-------------------------------------

=========================== ====== ===================================================
Registers                   Bits   Reason
=========================== ====== ===================================================
ingress input register      822    loads every beat; the workload window has a beat
                                   in 97% of cycles on every port
port 0 record delay line    544    loads every beat
lane registers and cell     650    a lane carries a cell in 99% of the window's cycles
counters
queue ``count[q]`` and      432    the exact enable needs ``read_queue``, on the path to
``queue_ready``                    the SRAM address; ``read_go`` alone is high in about
                                   half the cycles
scheduler ``positive[q]``   66     launch the decision's path to the SRAM address, the
and ``pointer``                    block's worst setup path
admission ``total``,        156    a request or a departure in about 73% of cycles
``shared_used``, ``hr_used``
lane unit deficits          78     the enable needs the lane grant
bus request registers,      about  load every cycle from the bus, or groups under 8
BIST, reset, pause, credits 1,000  bits
=========================== ====== ===================================================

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

The bench is not changed. Every bench test, the coverage run and the
mutants run are repeated on the new RTL, and sign-off's equivalence compares
the RTL with the netlist. The X-propagation check of the project runs on the
new RTL. The review of this plan and the cases it found are in the design
review table (findings G1 to G11).
