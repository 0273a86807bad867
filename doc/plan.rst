Srirangam-IBA plan
==================

Srirangam-IBA is the ingress buffer and arbiter for one group of six 100GbE
ports of a top-of-rack switch, which carries twelve of them. Each port writes
128-bit beats into its own pair of single-port SRAMs, a 256 x 256 data memory
and a 256 x 32 link memory. Cells are kept in 48 linked-list queues (six ports
by eight priorities), and a two-level deficit-weighted round-robin arbiter
drains them onto two 256-bit cell lanes, about 1.2:1 oversubscribed. The block
is one flat level, ``iba``, in ASAP7 at 1.0 GHz, with about 50,000 standard
cells and twelve SRAM macros (``fakeram7_256x256`` and ``fakeram7_256x32``).

What is seen at the pins and in the registers is specified in the interface
note. This note gives the implementation, the sizes and margins behind it, the
floorplan and the clocking.

Targets
-------

======================================= ======================================
Target                                  Value
======================================= ======================================
Core clock                              1.0 GHz at SS, 0.63 V, 100 C, 5% OCV,
                                        30 ps setup uncertainty
Hold                                    SS and FF, 8 ps uncertainty
Scan shift                              100 MHz, exclusive with the core clock
Port budgets (from mean clock arrival)  MAC in 400 ps, MAC out 450 ps, lane
                                        credit in 500 ps, lane out 550 ps
Throughput, four ports backlogged       2 cells a cycle
Throughput, one queue                   0.5 cells a cycle
Pause latency                           at most 5 cycles
SLVT share                              at most 25% of instances
Utilization                             52% at RTL freeze, then fixed
Outline                                 about 1.4:1, long side south
Routing                                 signals M1 to M7, M8 and M9 power only
Static IR drop                          3% a rail at 1.25 times peak power
                                        (2.4% at peak power)
Scan                                    12 chains within 5% in length
======================================= ======================================

Clocking and reset
------------------

There is one clock, ``clk``. The block has three modes:

========= ========= ========= ========== ==================================
Mode      Period    scan_en   test_mode  Use
========= ========= ========= ========== ==================================
func      1.0 ns    0         0          operation
shift     10 ns     1         1          scan shift
capture   1.0 ns    0         1          scan capture
========= ========= ========= ========== ==================================

ASAP7's scan flip-flops have no asynchronous reset, so every flip-flop uses a
synchronous reset or none, and datapath registers are not reset. ``rst_n`` is
passed through two plain flip-flops without an asynchronous clear
(``iba_reset_sync``). Both edges of the reset are therefore synchronous to
``clk`` inside the block, and no output can change in the setup window of a
running partner when ``rst_n`` falls. In ``test_mode`` the synchronizer is
bypassed so that scan can control the reset. Its two flip-flops are kept off
the scan chains.

The synchronized reset is registered once more in each unit before it fans
out (one cycle), so a unit enters reset 3 cycles after ``rst_n`` falls and
leaves it 3 cycles after ``rst_n`` rises.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every control register is cleared by one cycle of its unit's reset. The
reset must also keep ``ready`` low long enough for the MACs and the pipeline
to drop their credits, and must outlast every beat and credit already on the
wires. We require ``rst_n`` low for at least 8 cycles:

- 2 cycles pass through the synchronizer and 1 through the unit's reset
  register, equally for both edges, so a pulse of 8 cycles keeps every unit
  in reset for 8 cycles;
- one cycle clears every control register and the free maps;
- ``ready`` falls with the unit reset and stays low at least 8 cycles, far
  beyond the 2 cycles that a beat or credit spends on the wires between the
  block and an abutting partner;
- a pulse shorter than 2 cycles may be missed by the synchronizer, which the
  minimum rules out.

Ready sequence
~~~~~~~~~~~~~~

``bist_start`` is registered while the block is in reset. In the first cycle
after the reset ends, the BIST controller either starts March C- or declares
the memories free. ``ready`` rises 2 cycles after that, or 2 cycles after
``bist_done`` rises. Ingress ports discard beats while ``ready`` is low
(without a credit) and then until the first ``start`` (with a credit). The
credit counters of every port are loaded with the initial credits in reset
and start to pulse one cycle after ``ready`` rises, within the interface's
limit of 2 cycles.

Memory slots
------------

A free-running phase bit alternates every cycle after reset. Port N writes its
data and link SRAMs when the phase equals N mod 2 and reads them on the other
phase. Every port therefore has one write slot and one read slot every two
cycles, whatever the traffic, and even and odd ports read on alternate cycles.
The memories are single-port, so this fixed schedule is what removes every
read-write conflict. A single queue can therefore dequeue every other cycle,
and four backlogged ports can fill both lanes.

Ingress
-------

Pipeline
~~~~~~~~

Each port's ingress has these stages:

1. Input register. Every MAC pin is sampled by a flip-flop placed in the pin
   band.
2. Admission. In the cycle after sampling, the beat is classified (start of a
   packet, first beat of a cell, inside a discarded packet, before the first
   ``start`` after ``ready``), the first beat of every cell is admitted or
   refused against the port's counters, and an admitted cell takes the free
   map's next free cell. At the end of the cycle the counters are updated and
   the beat is written into the beat FIFO, tagged with its cell address and
   its kind (stored, or closing).
3. Port 0 only: a delay of 4 cycles between admission and the beat FIFO,
   equal to the register bus read latency, so that a read record's data can
   be merged into its own beat (see Configuration).
4. Beat FIFO. The FIFO holds beats, not cells, so that every credit owns an
   entry whatever the packet lengths.
5. Write register. In the cycle before a write slot, the FIFO's head cell (two
   beats, or one beat with ``end``, or a closing entry) is loaded into the
   port's write register, and its entries are freed. In the write slot the
   write register drives the data SRAM, the link SRAM update of its queue,
   and the enqueue. A cell whose second beat has not arrived waits for the
   next slot.

Beats that are discarded never enter the FIFO. A discarded beat returns its
credit at once, a stored beat when its cell is loaded into the write register.
Credits are counted in a small counter and sent one a cycle. The counter can
gain up to three in one cycle (a discarded beat and a two-beat cell) and is
bounded by the FIFO depth.

Credit round trip and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We define the round trip R as the cycles from the edge that frees a FIFO entry
to the edge that can fill it again with a beat sent on the returned credit:

- the credit flip-flop is set at the freeing edge, or one cycle later for the
  second beat of a cell, which costs 1 cycle;
- the MAC samples the credit at the next edge and sends in the following
  cycle (1 cycle);
- the input register samples the beat (1 cycle);
- the admission stage writes it into the FIFO (1 cycle).

R is therefore 4 cycles. At one beat a cycle a cell's beats also wait up to
2 cycles for the write slot, and a cell needs its second beat before it can
go. A FIFO of R + 2 = 6 beats sustains one beat a cycle for two-beat cells.
We use 8 beats, which also absorbs one cycle of MAC response beyond the
fastest and keeps 4-beat packets at full rate. Port 0 adds its 4-cycle delay
to the loop and so holds 12 beats and grants 12 credits. One-beat packets
take a cell each, so they are limited to one packet every two cycles by
credit, never dropped.

Admission and pause
~~~~~~~~~~~~~~~~~~~

The counters of each port (``occ[q]``, ``hr[q]``, ``total``, ``shared_used``,
``hr_used``) sit beside its ingress, and the rules are those of the interface
note. The admission compare, the 9-bit increment or decrement and the select
of the pool complete in one cycle, because the next beat's admission reads
them. This loop is not pipelined. A departure is counted one cycle after its
cell is returned to the free map, so that a cell counted as free can always
be handed out.

Pause is computed every cycle from the counters and thresholds and registered
at the pin:

========================================= ======
Step                                      Edge
========================================= ======
Beat sampled at the pins                  e
Counters updated by its cell's admission  e + 1
Pause flip-flop at the pin                e + 2
========================================= ======

The pause latency is therefore 2 cycles against the limit of 5. A threshold
write reaches the register 3 cycles after its beat is sampled and pause 2
cycles later.

Reserve and closing cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Ordinary cells are admitted only while ``total < S + H`` and S + H is at most
255, so one cell of the 256 is always free for a closing cell. The closing
cell is charged to the port and its queue like any other cell and released
when it is dequeued. A new packet's first cell needs ``total < S + H`` again,
so the reserve is back before another packet can start. A port carries one
packet at a time, so at most one closing cell lies beyond S + H.

The refused cell's first beat becomes the closing entry in the FIFO and holds
its credit until the closing cell is written. Every later beat of the packet
is discarded.

Queues
------

Linked lists
~~~~~~~~~~~~

Each queue has a head and a tail cell address, a count and the head cell's
descriptor in registers. Link entry c holds the address of the cell after c in
its queue and that cell's descriptor, so the head descriptor is always known
before the head is read.

============== ====== ===================================================
Link field     Bits   Meaning
============== ====== ===================================================
next           7:0    Address of the next cell of the queue
length         12:8   Valid bytes of the next cell minus one
start          13     The next cell starts a packet
end            14     The next cell ends a packet
error          15     The next cell is a closing cell
(unused)       31:16  Written as zero
============== ====== ===================================================

- Enqueue into a non-empty queue (write slot): the data SRAM writes the cell,
  the link SRAM writes entry ``tail`` with the new cell's address and
  descriptor, and ``tail`` moves to the new cell.
- Enqueue into an empty queue: the cell becomes head and tail, its descriptor
  goes straight into the head registers, and no link entry is written.
- Dequeue (read slot): the data and link SRAMs read the head cell. The data
  goes to the port's staging. The link data returns one cycle later and
  becomes the new head, but only if the queue held two or more cells when it
  was read. Otherwise the queue became empty, and an enqueue in the
  intervening write slot has already set a new head.

Because writes and reads of a port fall on different cycles, a link entry
written in a write slot is read at the earliest in the next cycle, after the
write. No bypass is needed.

Free map
~~~~~~~~

Each port keeps a 256-bit map of free cells and a prefetched free cell, so
that allocation never waits on a search, even at one allocation a cycle. A
dequeued cell is returned to the map at the end of its read slot, after its
data has been read, and its charge is released one cycle later.

Read scheduling and staging
---------------------------

Each port's scheduler picks, in its read slot, the queue that it reads, by
DWRR over the eight queues (see the interface note). A queue is eligible when
its count is non-zero. The decision drives the SRAM addresses in the same
cycle, from registers: the read slot's head addresses, counts, deficits and
the staging credit. The head descriptor of the chosen queue gives the charge.

The data SRAM's read data crosses the block straight into the port's staging
registers, which are placed on the lane side beside the lane output registers.
About 650 ps remain for about 300 um of wire after the macro's 218 ps clock
to output (240 ps derated) and the setup of the staging register.

Staging loop
~~~~~~~~~~~~

Each port has ``STAGE_DEPTH`` staging entries, kept as a FIFO so that a port's
cells leave in read order. The scheduler counts free entries, less reads in
flight, and reads only when one is free.

========================================== =====
Event                                      Cycle
========================================== =====
Read slot, SRAM addressed                  r
Data lands in staging                      r + 2
Lane unit picks the cell (earliest)        r + 2
Freed entry registered at the lane side    r + 3
Free pulse reaches the scheduler and is    r + 3
used in that cycle's decision
Next read slot of the port                 r + 4
========================================== =====

An entry thus serves one read every 4 cycles when the lane picks its cell in
the cycle it lands, and two entries keep a port reading in every read slot
(0.5 cells a cycle). When the pick is one cycle late, the free pulse arrives
in cycle r + 4, which is itself a read slot, and the decision uses it in that
cycle, so the slot is still taken. Four backlogged ports on two lanes always
have one such late pick, because three ports (for example 0, 2 and 4) read
on one phase and their cells land together. One entry gives one read every 4
cycles at best (0.25 cells a cycle for one queue, 1.0 for four ports).

``STAGE_DEPTH`` is therefore 2 or 3. The bench measures both figures at the
chosen depth, and we take the depth that comes nearest to 50,000 cells among
those that pass both.

The first full synthesis gave 106,917 cells with 22,416 flip-flops at depth
2 (run P2). Depth 3 adds 1,632 flip-flops and their selects, so both depths
are far above 50,000, and depth 2, which passes both figures at 2.000 and
0.500 cells a cycle, is the nearer. ``STAGE_DEPTH`` is 2.

Lanes
~~~~~

The lane unit looks at the head entry of each port's staging. Each cycle it
picks up to two ports by port-level DWRR and sends their cells on the lanes
that hold credits. The lane output registers and the credit input registers
sit in the pin band under the lane pins. A lane credit counter counts up to
32 credits.

Configuration
-------------

Port 0's ingress recognizes a record packet by the EtherType in its start beat
and passes each record to the configuration unit (``iba_config``), which runs
the register bus:

========================================= ======
Step                                      Edge
========================================= ======
Beat sampled at the pins                  e
Request registered in the config unit     e + 1
Request registered in every unit          e + 2
Write done, read data registered          e + 3
in the unit
Read data registered in the config unit   e + 4
Beat with merged data enters the FIFO     e + 5
========================================= ======

The bus reaches registers up to about 380 um away, so each crossing has a
cycle of its own. The read latency from the request register to the merge is
4 cycles, which is port 0's delay. Each unit keeps the registers that it uses:
thresholds, pools and counters in ``iba_admission``, queue quanta in
``iba_scheduler``, port quanta and lane counters in ``iba_lanes``, and the ID
and status in ``iba_config``.

Memory self-test
----------------

``iba_bist`` runs March C- on all twelve macros in parallel: up(w0), up(r0,
w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with solid data. That is
10 operations a word, 2,560 cycles for 256 words, plus a few cycles of
pipeline. Each macro wrapper holds the BIST multiplexer in front of the macro
and a comparator behind it, which checks the read data in the cycle after
the read and keeps a sticky fail flag. ``iba_bist`` also sequences
``ready``.

Sizes and margins
-----------------

======================================== ========== =======================
Item                                     Value      Derived in
======================================== ========== =======================
Credit round trip R                      4 cycles   Ingress
Beat FIFO, ports 1 to 5                  8 beats    Ingress
Beat FIFO and credits, port 0            12 beats   Ingress
Register bus read latency                4 cycles   Configuration
Pause latency                            2 cycles   Admission and pause
Minimum reset length                     8 cycles   Clocking and reset
Staging entries (STAGE_DEPTH)            2          Staging loop
Shared pool S, headroom H (reset)        191, 64    Interface note
Port XOFF, XON (reset)                   191, 160   Interface note
Queue XOFF, XON (reset)                  64, 32     Interface note
Quanta (reset)                           256 bytes  Interface note
Smallest headroom                        52 cells   Losslessness, interface
Power window                             1,150      Power
                                         cycles
======================================== ========== =======================

Cells by unit
~~~~~~~~~~~~~

The table below, generated by ``make cells-table``, accounts for the flow's
synthesis of the current RTL (106,917 cells, as in run P2, and 22,418
flip-flops: the 22,416 scan flip-flops and the two of the reset synchronizer)
unit by unit. The flat netlist names its flip-flops by instance path but not
its combinational cells, so flip-flops are counted there exactly, and cells
come from a second synthesis with the same settings that keeps every module
(``make cells-hier``). Optimization stops at the unit boundaries in that run,
so its sum stands beside the flat total.

.. include:: cells_by_unit.rst

Units
-----

One module a file. The per-port units are instantiated six times.

=================== ===== ===================================================
Unit                Count Job
=================== ===== ===================================================
iba_ingress         6     input register, classification, port 0 delay, beat
                          FIFO, credit return, write register
iba_admission       6     counters, pools, admission compare, pause, the
                          port's threshold and counter registers
iba_freemap         6     free-cell bitmap with a prefetched free cell
iba_queue           6     eight linked lists, SRAM slot sequencing
iba_scheduler       6     queue-level DWRR for each read slot, staging credit
iba_staging         6     ``STAGE_DEPTH`` cells waiting for a lane
iba_lanes           1     port-level DWRR, lane credits, lane registers
iba_config          1     record decoding, register bus
iba_bist            1     March C- for all twelve macros, ready sequence
iba_sram_data       6     data macro with BIST multiplexer and comparator
iba_sram_link       6     link macro with BIST multiplexer and comparator
iba_clock_gate      many  ICG cell wrapper (test enable on ``scan_en``)
iba_reset_sync      1     two-stage reset synchronizer with test bypass
=================== ===== ===================================================

The FIFO entries, write registers and staging entries are loaded through
clock gates, because they are the widest banks and most are idle in most
cycles.

Register bus
~~~~~~~~~~~~

The bus is a broadcast request and an OR of responses. Every signal is
registered at both ends.

=============== ===== ======================================================
Signal          Bits  Meaning
=============== ===== ======================================================
bus_req_valid   1     A record's request in this cycle
bus_req_write   1     Write (1) or read (0)
bus_req_addr    16    Byte address
bus_req_wdata   32    Write data
bus_rsp_hit     1     The unit owns the address (for a write, a writable
                      register)
bus_rsp_rdata   32    Read data, zero unless ``bus_rsp_hit``
=============== ===== ======================================================

Floorplan
---------

The outline is a rectangle of about 1.4:1 with the long side south. The first
floorplan uses a core of about 290 x 207 um. At RTL freeze the outline is set
from the placed area so that cells and macros fill 52% of the core, and it is
fixed after that.

- Macro band. The data SRAMs stand in one row along the north edge, in port
  order from west to east, and each port's link SRAM stands directly below
  its data SRAM, flush with its pin edge. The macro pins are all on one
  vertical M4 edge, so each pair of ports is laid out as port 2k mirrored
  (pins east), a shared channel, then port 2k+1 (pins west). Six data SRAMs
  take 199.5 um of width, which leaves three channels of about 20 um at the
  planned width. Only N and FN orientations are used.
- Ingress band. Each port's ingress, admission and free map sit under its own
  pin group, in the western 60% of the south edge. The lane unit, the staging
  and the lane output registers sit under the lane pins in the south-east.
- Between them. Queue registers, schedulers and SRAM drivers sit below the
  macro band and in the channels. Every write and every lane read crosses the
  block: about 190 um from a write register to a data SRAM's pins, and up to
  about 300 um from a data SRAM's read pins to its staging. Each is one plain
  wire in one cycle.
- West edge. ``clk`` enters at mid-height. The configuration unit sits near
  port 0 and the BIST controller near the test pins.

Pins
~~~~

The south edge carries 1,450 pins. They are on M5, at least three tracks
apart, in the tracks between the M5 power straps. The strap pitch and width
leave at least three quarters of the south edge's M5 tracks free for pins and
their escape, and every row in the pin band is still fed by M5 straps. Scan
pins are at the east end of the south edge.

Power grid
----------

Bumps sit over the block at a 50 um pitch, VDD and VSS alternating in both
directions. The grid is M1 rails and M2 followpins, M5 and M6 straps, M7
straps, then M8 and M9 meshes that carry power only and take the bump current.
Macros connect through M5 straps over their M4 pins. Each rail has one bump
for every 5,000 um2, so M8 and M9 must be wide meshes. The bump map (origin,
the rail of each bump and its landing pad) is written into the grid
description handed to the top level, and sign-off feeds the grid at those
bumps alone.

Power
~~~~~

Peak power comes when all six ports write back-to-back random payload while
both lanes drain. Ports write three cells a cycle against two drained, so the
queues fill by one cell a cycle across the block. With the shared pools at
191 cells, port pause first rises after about 191 x 6 = 1,146 cycles, after
which pause holds writes to the drain rate. The power window is therefore the
fill, from the first beat into empty queues to the first pause, about 1,150
cycles. The bench's workload prints its start and end. The macros count
4.5 mW for each data SRAM and 1.2 mW for each link SRAM at full rate.

The limit of 3% drop a rail at 1.25 times peak power is held as 2.4% at peak
power, because static drop scales with current.

Timing budgets
--------------

============================ =================================================
Item                         Plan
============================ =================================================
Setup at SS                  1000 ps less 30 ps uncertainty, 5% OCV, macro
                             timing derated 10% (typical view only)
Hold at FF and SS            8 ps uncertainty; SRAM inputs need about 55 ps
                             after derate
Clock tree                   insertion about 300 ps and skew under 50 ps at
                             SS; port registers within 30 ps of the mean
SRAM read to staging         about 650 ps for about 300 um
Write register to SRAM       one cycle for about 190 um
============================ =================================================
