Srirangam-IBA interface
=======================

Srirangam-IBA takes packets from six MAC ports, stores them as 32-byte cells in
48 queues (six ports by eight priorities) and sends the cells on two 256-bit
lanes to the forwarding pipeline. This note gives everything that can be seen
at the pins and in the registers. All signals are synchronous to the rising
edge of ``clk`` and active high unless the name ends in ``_n``.

Ports
-----

MAC port N (N = 0 to 5), block inputs:

============== ===== =========================================================
Signal         Bits  Meaning
============== ===== =========================================================
macN_valid     1     A beat is on the port in this cycle.
macN_start     1     First beat of a packet.
macN_end       1     Last beat of a packet (may be set with ``start``).
macN_bytes     4     Valid bytes of the beat minus one. Must be 15 unless
                     ``end`` is set.
macN_prio      3     Priority of the packet. Read on the ``start`` beat only.
macN_data      128   Payload. Byte k of the beat is ``data[8k+7:8k]``.
============== ===== =========================================================

MAC port N, block outputs:

============== ===== =========================================================
macN_credit    1     One beat credit returned in this cycle.
macN_pause     8     Pause request, one bit for each priority, a level.
============== ===== =========================================================

Lane L (L = 0, 1), block outputs:

============== ===== =========================================================
laneL_valid    1     A cell is on the lane in this cycle.
laneL_start    1     The cell holds the first bytes of a packet.
laneL_end      1     The cell holds the last bytes of a packet.
laneL_bytes    5     Valid bytes of the cell minus one.
laneL_port     3     Source port (0 to 5).
laneL_prio     3     Priority of the packet.
laneL_error    1     The packet was cut short. Set only together with
                     ``end``.
laneL_data     256   Payload. Byte k of the cell is ``data[8k+7:8k]``.
============== ===== =========================================================

Lane L, block input:

============== ===== =========================================================
laneL_credit   1     One cell credit returned by the pipeline in this cycle.
============== ===== =========================================================

Clock, reset, test and status:

============== ===== ====== ==================================================
Signal         Bits  Dir    Meaning
============== ===== ====== ==================================================
clk            1     in     Core clock, 1.0 GHz in operation, 100 MHz in scan
                            shift.
rst_n          1     in     Block reset, active low, may be asserted at any
                            time. Held low for at least 8 ``clk`` cycles.
scan_en        1     in     Scan shift enable. Low in operation.
test_mode      1     in     Scan test mode. Low in operation.
bist_start     1     in     Run the memory self-test after this reset.
                            Sampled while ``rst_n`` is low.
bist_done      1     out    Self-test finished. Held until the next reset.
bist_fail      1     out    Self-test found a fault. Held until the next
                            reset. Valid while ``bist_done`` is high.
ready          1     out    The block accepts traffic and grants credits.
scan_in        12    in     Scan chain inputs.
scan_out       12    out    Scan chain outputs. Low when ``test_mode`` is low.
============== ===== ====== ==================================================

Pins
----

Every MAC, lane and scan pin is on the south edge, in this order from west to
east: MAC 0 to MAC 5, lane 0, lane 1, then ``scan_in`` and ``scan_out``. Inside
a group the inputs come first in the order of the tables above, then the
outputs, and the bits of a bus run from bit 0 in the west. ``clk``, ``rst_n``,
``scan_en``, ``test_mode``, ``bist_start``, ``bist_done``, ``bist_fail`` and
``ready`` are on the west edge, with ``clk`` at mid-height.

Every MAC and lane input is sampled by a flip-flop in the first stage, and
every MAC and lane output comes straight from a flip-flop.

MAC port protocol
-----------------

Beats and credits
~~~~~~~~~~~~~~~~~

A MAC may send a beat only while it holds a credit, and each beat uses one
credit. The block returns a credit for every beat that it has taken off the
port, whether the beat was stored or discarded, at most one credit a cycle.
A MAC that samples ``credit`` high at an edge may send a beat in the next
cycle.

================================ =============================================
Item                             Value
================================ =============================================
Initial credits, ports 1 to 5    8 beats
Initial credits, port 0          12 beats
Longest packet                   96 beats (1,536 bytes)
Beats a cycle                    at most 1
================================ =============================================

Initial credits are granted as one pulse a cycle, beginning within 2 cycles
after ``ready`` rises. A MAC never holds more credits than the initial
grant.

A packet is a sequence of beats that begins with ``start`` and ends with
``end``. A MAC must not send ``start`` inside an open packet. A beat with both
is a one-beat packet. Every beat but the last carries 16 bytes. Idle cycles
may appear between the beats of a packet.

Cells
~~~~~

The block packs a packet into 32-byte cells: beats 0 and 1 of the packet make
the first cell, beats 2 and 3 the second, and so on. A packet with an odd
number of beats ends in a one-beat cell. A cell's length in bytes is the sum
of its beats' valid bytes.

Admission
~~~~~~~~~

Each cell is admitted or refused on its first beat, against the pool counts
of its port (see Admission rules). When the first cell of a packet is refused,
the whole packet is discarded. When a later cell is refused, the rest of the
packet is discarded and the block queues a closing cell for the packet: a
one-byte cell with ``end`` and ``error`` set, ``start`` clear and undefined
data. Every packet whose first cell was admitted therefore leaves on a lane
as cells that begin with ``start`` and finish with ``end``.

Discarded beats still return their credits.

Pause
~~~~~

``macN_pause[p]`` asks the MAC to start no new packet of priority p. A
``start`` beat of priority p may be sampled by the block at edge j only if
the MAC sampled ``macN_pause[p]`` low at edge j - 2, so the MAC has one cycle
to react. It finishes a packet in progress. The block raises a pause bit
within 5 cycles of the edge that samples, at the pins, the beat whose cell
crosses a threshold (it takes 2 cycles in this design).

Reset and ready
~~~~~~~~~~~~~~~

``ready`` is low while the block is in reset, while the memory self-test
runs, and for a few cycles after. While ``ready`` is low the MAC must hold
its credit count at zero and every beat it sends is discarded without a
credit. After ``ready`` rises, each port discards beats until it sees a beat
with ``start``, and returns a credit for each of them.

Lane protocol
-------------

The block sends a cell on lane L only while it holds a credit for that lane.
The pipeline returns one credit a pulse and grants at most 32 credits for each
lane. While ``ready`` is low the pipeline holds its credit counts at zero,
discards any packet left open on a lane, and grants its credits again after
``ready`` rises. Lane credit counters reset to zero.

The block sends at most two cells a cycle, at most one of each port. Cells
of one port leave in the order in which they were read from its queues, and
two cells of one port never leave in the same cycle. Across the two lanes the
order of a port's cells is the order of their departure cycles. The pipeline
must keep that order when it drains its lane buffers, because the cells carry
no sequence number. Cells of one queue leave in the order they arrived.

When only one lane has a credit, the block may send one cell on it. Which
port wins a lane is decided by the arbiters below and is not otherwise
fixed.

Every cell fills the 32 bytes of ``laneL_data``, whatever its length. In a
cell other than a closing cell:

- the bytes of each beat past the beat's valid bytes leave as the MAC sent
  them with that beat;
- bytes 16 to 31 of a one-beat cell repeat a whole beat that the same port
  has taken off its pins, stored or discarded (a record beat with the status
  and read data that the block wrote into it). Until the port has stored as
  many beats as its initial credits since the reset, before the cell's own
  beat, they may instead hold any value.

Admission rules
---------------

Each port has 256 cells. Its counters are:

================ =============================================================
Counter          Meaning
================ =============================================================
occ[q]           Cells held by queue q (0 to 7) of the port, queued or waiting
                 to be written.
hr[q]            Of those, cells charged to the headroom pool.
total            Cells held by the port, the sum of occ[q].
shared_used      Cells charged to the shared pool.
hr_used          Cells charged to the headroom pool, the sum of hr[q].
================ =============================================================

With the port's shared pool size S and headroom pool size H (register
``POOL``), an ordinary cell of queue q is admitted when ``total < S + H`` and
either pool has room:

- if ``shared_used < S``, it is charged to the shared pool;
- else if ``hr_used < H``, it is charged to headroom (``hr[q]`` and
  ``hr_used`` count it);
- otherwise it is refused.

A closing cell is always admitted and is charged to the shared pool, which
may then exceed S by one. Because S + H is at most 255, one cell of the 256
is always left for a closing cell, and a new packet cannot start until the
count is below S + H again. No more than one closing cell can be outstanding
beyond S + H for a port, since a port carries one packet at a time.

When a cell of queue q leaves its queue, it is taken from headroom if
``hr[q] > 0`` and from the shared pool otherwise.

The counters are updated in the cycle after a cell's first beat is sampled,
and the next beat's admission reads the new values. An admission and a
departure of the same queue in one cycle are both counted.

Pause rules
~~~~~~~~~~~

Queue pause for queue q is set while ``occ[q] >= XOFF[q]`` or ``hr[q] > 0``,
and cleared once ``occ[q] < XON[q]`` and ``hr[q] = 0``. Between the two it
keeps its value.

Port pause is set while ``total >= PORT_XOFF`` and cleared once
``total < PORT_XON``. While port pause is set, all eight pause bits of the
port are high. ``macN_pause[p]`` is the OR of queue pause for p and port
pause.

Pause state is recomputed every cycle from the counters and thresholds, so a
threshold write takes effect on pause within 2 cycles of the write.

Losslessness
~~~~~~~~~~~~

The headroom pool is at least 52 cells and ``PORT_XOFF`` is at most S, so
when port pause rises at least 52 cells remain. Let edge e sample the beat
that sets port pause. The pause pin rises at e + 2 and the MAC samples it at
e + 3, so beats sampled at e + 1 to e + 4 may still start packets, and the
packet started last may run to its end. The worst case is three one-beat
packets followed by a new packet of 48 cells, 51 cells in all. No cell is
refused at any load from MACs that obey pause and send packets of 96 beats
or fewer.

Arbitration
-----------

Both levels use deficit-weighted round robin with a quantum in bytes for
each requester. Each decision takes an eligible requester by its deficit
and the round-robin pointer, as below, charges the cell's length to its
deficit, and moves the pointer past it. Quanta are at least 32 bytes.

Queue level: each port picks one of its eight queues for each read slot. A
queue is eligible when it holds a cell that is not already being read. A
decision takes the first eligible queue at or after the pointer whose
deficit is above zero. When no eligible queue has deficit left, every
eligible queue is credited its quantum and the decision is made with the
new deficits in the same slot. Deficits of queues that are not eligible
are left unchanged.

Port level: each cycle the lane unit picks up to two ports, one decision
after the other, the second leaving out the port of the first. The first
cell goes to the lowest numbered lane with a credit and the second to the
other lane.

- A port is eligible when a cell of it waits for a lane, and backlogged
  while it holds a cell that is queued, being read or waiting for a lane. A
  port reads at most one cell every two cycles, so a backlogged port is not
  always eligible.
- A port's rank is 0 while its deficit is zero or below, and otherwise 1
  plus its deficit divided by 256 bytes and rounded down, from 1 to 8.
- A decision takes an eligible port of the highest rank, the first at or
  after the pointer.
- A refill is made in every cycle in which a decision takes a port with no
  deficit left. It credits every backlogged port its quantum, the first
  winner of that cycle included, and the cycle's charges are made to the
  credited deficits.
- A port's deficit returns to zero when it is no longer backlogged. It
  never rises above 2047 bytes, where a refill stops, and never falls below
  -2048 bytes.

Over a long backlog the bytes sent by each requester are in proportion to
its quantum. At the queue level, and at the port level among ports that
their reads do not hold back, this holds whatever the cycles in which the
lanes take cells. At the port level, while at least one lane has a credit
in every cycle, a port whose quantum asks for more than one cell every two
cycles sends one cell every two cycles, and the other backlogged ports
share the rest of the cells that the lanes take in proportion to their
quanta. Cycles in which neither lane has a credit can cost such a port read
slots, most at STAGE_DEPTH 2. The exact order of decisions is not part of
the interface.

At the queue level, deficits are zero after reset, never fall below -31
bytes and never exceed the quantum of the queue's last refill. So while two
queues of a port stay eligible, and every refill of either since the reset
has used its present quantum, the bytes that each sends in any run of
consecutive decisions are within its quantum plus 31 bytes of its quantum
times the number of refills in that run.

Configuration
-------------

Record packets
~~~~~~~~~~~~~~

The block is configured by packets on MAC port 0 with EtherType 0x88B5 (bytes
12 and 13 of the packet are 0x88 and 0xB5). Beat 0 carries the Ethernet
header. Every later beat with at least 8 valid bytes carries one record in
bytes 0 to 7:

======== ======================================================================
Byte     Field
======== ======================================================================
0        Opcode: 0x01 write, 0x02 read, any other value no operation.
1        Status, written by the block: 0x01 done, 0x03 address error.
         Left as sent for a record with no operation.
2 to 3   Register address, little-endian.
4 to 7   Data, little-endian. A read replaces it with the register value.
======== ======================================================================

Bytes 8 to 15 are not changed. The packet is then admitted, queued and sent
like any other port 0 packet, so the pipeline receives the read data. A record
packet that is refused is discarded with its writes still applied. Packets
with this EtherType on ports 1 to 5 are ordinary traffic.

A record's write reaches its register within 4 cycles of the edge that
samples its beat at the pins. A record's read returns the register's value at
one cycle within that window. Traffic in those cycles may see either value,
and the order is free.

Writes are clamped as follows, where S is the port's shared pool size after
the write of ``POOL`` and before a threshold write:

============== =========================================================
Register       Stored value
============== =========================================================
POOL           H' = min(max(H, 52), 200), S' = min(max(S, 2), 255 - H')
PORT_THRESH    XOFF' = min(max(XOFF, 2), S), XON' = min(max(XON, 1), XOFF' - 1)
Q_THRESH       as ``PORT_THRESH``
quanta         Q' = max(Q, 32)
============== =========================================================

XOFF and XON are always written together by one record. A write of ``POOL``
also lowers ``PORT_THRESH`` to fit the new pool, as XOFF' = min(XOFF, S') and
XON' = min(XON, XOFF' - 1), so that port pause can always rise before the
pools run out. Queue thresholds are left as stored and may then exceed S,
which port pause covers.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide. Addresses are byte addresses and low bits that
do not select a register must be zero. Unused bits read as zero. A write to
a read-only or unmapped address changes nothing and returns status 0x03, as
does a read of an unmapped address, which returns zero.

Port N (0 to 5) registers lie at 0x0N00 + offset:

====== ============= ==== ================================= ==================
Offset Name          Type Fields                            Reset
====== ============= ==== ================================= ==================
0x00   POOL          RW   [8:0] S, [24:16] H                S 191, H 64
0x04   PORT_THRESH   RW   [8:0] XOFF, [24:16] XON           XOFF 191, XON 160
0x08   PORT_QUANTUM  RW   [10:0] port quantum in bytes      256
0x0C   PORT_OCC      RO   [8:0] total, [24:16] hr_used      0
0x10   Q_THRESH q    RW   [8:0] XOFF, [24:16] XON           XOFF 64, XON 32
+4q
0x30   Q_QUANTUM q   RW   [10:0] queue quantum in bytes     256
+4q
0x50   Q_OCC q       RO   [8:0] occ[q], [24:16] hr[q]       0
+4q
0x70   RX_PACKETS    RO   packets whose first cell was      0
                          admitted, modulo 2^32
0x74   DROP_PACKETS  RO   packets with a refused cell,      0
                          modulo 2^32
0x78   PAUSE         RO   [7:0] macN_pause, [8] port pause  0
====== ============= ==== ================================= ==================

Lane and block registers:

======= ============== ==== ============================================ =====
Address Name           Type Fields                                       Reset
======= ============== ==== ============================================ =====
0x0600  LANE0_CELLS    RO   cells sent on lane 0, modulo 2^32            0
0x0604  LANE1_CELLS    RO   cells sent on lane 1, modulo 2^32            0
0x0608  LANE0_CREDITS  RO   [5:0] lane 0 credits held. A credit counts   0
                            from the edge after the one that samples
                            ``lane0_credit``, a cell from the edge that
                            drives ``lane0_valid``.
0x060C  LANE1_CREDITS  RO   [5:0] lane 1 credits held, counted as for    0
                            lane 0
0x0700  ID             RO   0x1BA0_0100                                  const
0x0704  STATUS         RO   [0] bist_done, [1] bist_fail,                 
                            [7:4] staging entries a port                 
======= ============== ==== ============================================ =====

Every register returns to its reset value when ``rst_n`` is asserted.

Events that meet on one resource
--------------------------------

============================================ =================================
Events in one cycle                          Outcome
============================================ =================================
Admission and departure on one queue         Both counted. The admission
                                             compare and the departure's
                                             choice of pool both see the
                                             counters of the previous edge.
Enqueue into a queue whose last cell is      The departing cell leaves and
being read                                   the new cell becomes the head.
Enqueue into an empty queue                  The cell can be read from the
                                             read slot after its write slot.
Record write and admission on the same       Either value may be used for
port's thresholds                            cells sampled within 4 cycles of
                                             the record's beat. Each
                                             admission uses S and H of one
                                             value.
Record read and traffic on the same counter  The value of one cycle in the
                                             window. The order is free.
One port wins both lanes' arbitration        Not possible. At most one cell a
                                             port a cycle.
A lane credit and a cell sent on that lane   Both counted.
``rst_n`` during a packet on a port          The block forgets the packet.
                                             After ``ready`` rises it
                                             discards beats up to the next
                                             ``start``.
``rst_n`` or self-test and beats offered     Beats are discarded without a
                                             credit while ``ready`` is low.
============================================ =================================

Memory self-test
----------------

When ``bist_start`` is high in the cycle before the block leaves reset, a
March C- test runs on all twelve memories in parallel at the core clock, before
any credit is granted. It takes 2,560 operations a memory plus a few cycles.
``bist_done`` then rises, ``bist_fail`` shows whether any memory read back a
wrong value, and ``ready`` rises. Both flags hold until the next reset. The
memories' contents are undefined after the test, which does not matter because
no cell is in use.

Scan
----

In scan test, ``test_mode`` is high. ``scan_en`` high shifts the twelve
chains from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. Chains are
stitched after placement, their order is set after the clock tree, and their
lengths differ by at most 5%. The output
at ``scan_out[i]`` may be the inverted chain data because the scan flip-flops
have inverting outputs; the chain description handed over with the netlist
gives the polarity of each chain.
