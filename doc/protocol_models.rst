Protocol models
===============

The lossless credit and pause protocol and the linked-list queue pipeline are
checked in two Murphi models, run with rumur. Each model is one port at the
smallest size at which requests still meet, and each rule of the model is one
clock edge of the whole port, with the partners' choices (send, end, pause,
pick, credit return, reset) as rule parameters. ``make model`` builds and runs
both models, then runs each of them again with one rule broken and requires
that run to fail.

Port protocol model
-------------------

``model/murphi/port_protocol.m`` holds one MAC, one port ingress and one lane
with its pipeline. The MAC and the pipeline are never reset. The block can be
reset once in a trace, at any edge, and ``ready`` then stays low for at least
3 cycles.

================================ ========= ===================================
Item                             Model     Block
================================ ========= ===================================
Beat credits and FIFO entries    3         8 (12 on port 0)
Longest packet                   3 beats   96 beats
Cells for ordinary admission     2         S + H
Closing-cell reserve             1         1
Lane credits                     2         32
Priorities                       1         8
================================ ========= ===================================

The ingress follows the plan stage by stage: the input register, admission and
classification in the next cycle, the beat FIFO, the write register loaded in
the cycle before the write slot, and the credit counter with one pulse a cycle.
Admission uses the interface rules with ``total`` against the limit, so
refusals, discarded packets and closing cells come from real fill. The queues
behind the write slot are one FIFO of cells, and the lane sends its head when
it holds a credit and the pick is taken. Pause is a free level from the block.
The MAC may still send a start beat that the block samples up to 3 edges
after the pause pin rose. That is one edge more than the interface note now
allows (see Findings), so the model's MAC is the looser of the two.

These are errors in the model:

- a beat written into a full beat FIFO;
- a credit that takes the MAC above its grant;
- a lane cell sent without a credit, or seen by the pipeline while it sees
  ``ready`` low;
- a lane ``start`` while the pipeline has a packet open, or a cell without
  ``start`` outside a packet;
- a start beat sampled at the pins 4 or more edges after the pause pin rose.

The invariants are:

- MAC credits, beats on the wire and in the input register, FIFO entries,
  the credit counter and the credit pin add up to the grant while ``ready`` is
  high at both partners;
- lane credits held, in flight and used add up to what the pipeline granted;
- ``total`` equals the cells in the FIFO, the write register and the queue;
- ``total`` never exceeds the limit by more than one closing cell.

Two progress properties are checked as "from every state, some later state".
After the one reset is used, the block must still be able to admit a start
beat, and every packet that it admitted must be able to close on the lane
without another reset. A lost credit or a packet that can never close fails
them.

Queue pipeline model
--------------------

``model/murphi/queue_pipeline.m`` holds one port cycle by cycle with two
queues, four cells, S = 2 and H = 1, a beat FIFO of two cells and
``STAGE_DEPTH`` = 2. It contains the phase bit with the write and read slots,
admission with ``occ``, ``hr``, ``total``, ``shared_used`` and ``hr_used``,
the free map with its prefetched cell, the head, tail, count and head
descriptor registers, the data and link SRAMs, the scheduler decision in the
read slot, the staging FIFO with its credit and the free pulse through one
register, and a lane that may pick the staged cell at any later cycle.

The timing is the one stated in the plan:

- a link entry is written in the write slot and read in the read slot, and its
  data is applied to the head one edge later, only if the queue held two or
  more cells when it was read;
- a dequeued cell goes back to the free map at the end of its read slot and its
  charge is released one edge later;
- read data lands in staging two edges after the read slot, a pick frees the
  entry through one register, and the scheduler adds that pulse to its credit
  in the same decision.

Every cell carries a tag with its queue and a sequence number, written into
the data SRAM, and the link entry carries the next cell's sequence number as
its descriptor. The checks are:

- every cell address is owned exactly once: free, prefetched, in the beat
  FIFO, in the write register, or in the list of one queue (the lists are
  walked through the link SRAM);
- each list holds its queue's tags in order, and the head descriptor matches
  the head cell;
- the lane receives every queue's cells in order with no gap or repeat;
- ``occ[q]`` equals the cells of the queue held, plus a departure not yet
  charged, and ``total``, ``shared_used + hr_used`` and ``hr_used`` agree;
- an admitted cell always finds a prefetched cell, and no cell is freed twice;
- staging never overflows, and its credit plus entries in use equals
  ``STAGE_DEPTH``;
- from every state the port can drain to empty.

Data and link entries of free cells are undefined, so reading a freed entry is
an error, and idle registers are undefined to keep the state count down.

Results
-------

Runs use 2 threads.

=================== ========= ======== =====================================
Model               States    Time     Result
=================== ========= ======== =====================================
port_protocol       293,852   48 s     no error
queue_pipeline      2,358,528 185 s    no error
=================== ========= ======== =====================================

``make model`` takes about 4.5 minutes in all. The broken variants below each
fail within a second. They are run every time so that each check is seen to
fail.

======================================= ======================================
Edit                                    Failure
======================================= ======================================
``ready`` low for 1 cycle               beat credits not conserved
Discarded beats before the first        beat credits not conserved
``start`` return no credit
Start beats allowed only up to 2 edges  start beat too late after pause
after pause rises
Head updated from a one-cell queue      read of an undefined link entry
Departure never taken from headroom     ``shared_used`` underflows
Staging credit always given one back    staging credit out of range
======================================= ======================================

Findings
--------

Pause margin one cycle short. The losslessness argument in the interface note
lets a MAC deliver the beats of 4 cycles after the beat that sets port pause.
With the MAC rule as written (no new packet from the second edge after it
samples pause), a start beat can arrive 5 cycles after that beat:

============ ===================================================
Edge         Event
============ ===================================================
e            crossing beat sampled at the pins
e + 1        counters updated
e + 2        pause flip-flop set
e + 3        MAC samples pause high
e + 4        MAC sends a start beat, allowed as the first edge
             after sampling
e + 5        input register samples that start beat
============ ===================================================

The worst case is then four one-beat packets and a packet of 48 cells, 52
cells, which still fits the smallest headroom of 52 cells with no spare. The
interface note states the MAC's rule by the block's sampling edge: a start
beat of priority p may be sampled at edge j only if the MAC sampled
``macN_pause[p]`` low at edge j - 2. Starts are then possible up to e + 4,
the worst case is 51 cells, and one cell of headroom is spare. The model keeps the
looser 5-cycle MAC, which checks the protocol's credits and closure under
more MAC behaviours than the interface allows.

Ready-low length. With one register on each side of the port, ``ready`` must
stay low for at least 2 cycles. With 1 cycle, a start beat that the MAC sends
at the edge where ``ready`` falls reaches admission after ``ready`` is high
again, is taken as a new packet, and uses a credit that the block has already
granted afresh, so the MAC ends above its grant. The 8-cycle minimum covers
this.

Prefetched cell after reset. The first admission failed until the free map's
prefetched cell was loaded in reset. The model now starts with cell 0
prefetched, and the RTL must do the same before ``ready`` rises.

Decisions
---------

- The MAC keeps sending the rest of an open packet after ``ready`` rises, so
  the discard-until-``start`` rule is exercised.
- The pipeline sees ``ready`` one edge late, drops any open packet and its
  credit state while it sees ``ready`` low, and grants again after.
- A closing entry holds its credit until it is loaded into the write register,
  as stored beats do.
- The scheduler must read when a queue is eligible and staging has a credit.
  Which queue it takes is free, in place of DWRR.
- Sequence numbers are kept modulo 4, which is enough to see a lost, repeated
  or swapped cell with at most four cells a queue.

Not modelled
------------

- DWRR deficits and quanta, and the port-level arbitration between ports.
- Port 0's 4-cycle delay and configuration records.
- Queue pause and thresholds. Pause in the port model is a free level, so the
  link between counters and pause is not checked.
- Payload, byte counts and the pairing of beats into cells inside the queue
  model, where the beat FIFO arrives as whole cells within the credit limit.
- More than one reset in a trace, BIST, and the reset synchronizer delay,
  which is equal for both edges.
- Sizes above those in the tables, so the full-size credit and FIFO depths and
  the throughput figures are left to the testbench.
