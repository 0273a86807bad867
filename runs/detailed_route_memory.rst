Detailed route: memory
======================

Run R3 started ``flow/route_detail.tcl`` on R2's global route, with 8
threads. Pin access took 7.5 minutes and track assignment under one. The
first pass of the router then grew to 33 GB in under seven minutes::

  [INFO DRT-0194] Start detail routing.
      Completing 10% with 0 violations.
      elapsed time = 00:02:14, memory = 15474.50 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:04:32, memory = 28651.59 (MB).
      Completing 30% with 9369 violations.
      elapsed time = 00:06:42, memory = 33194.85 (MB).

The machine has 48 GB for every job on it, and 10 GB were left. The run was
stopped at 30% of the first pass so that it could not take the memory of
other jobs. No detailed route, fill, final database or GDS exists yet.

Cause and next step
-------------------

The database holds about 140,000 instances and 133,552 nets, of which about
21,000 are hold buffers, nearly all on the scan inputs. The closing notes give
19 GB for a flat block of 59,000 cells, so this size was expected to be
heavy, but not to grow this fast. We have not yet found out whether the
memory follows the thread count or the design.

- Rerun ``make route`` when the machine is otherwise idle, and watch the
  memory over the first pass.
- If it still grows past about 35 GB, run the detailed route with fewer
  threads and compare the memory at 30% with the figures above.
- Fewer hold buffers also shrink the router's work. Most of them repair SI
  pins whose launching and capturing registers sit on different leaves, and a
  chain order that follows the clock tree's leaves would remove much of that
  skew.

Finish and GDS steps, tried ahead
---------------------------------

So that the later steps are not first run on the routed database, we ran
``flow/finish.tcl`` and the GDS step of ``flow/flow.mk`` on a copy of R2's
global-route database, which has no wires. The first attempt stopped at fill::

  [ERROR DPL-0050] No fillers found for SLVTN.

Rows that hold SLVT cells need SLVT fillers, so the finish script now places
the plain fillers of both threshold voltages. The second attempt placed
973,099 fillers, passed ``check_placement`` and both supply checks, and wrote
the database, DEF and netlist. KLayout then streamed the GDS in 19 s with both
SRAMs left empty as intended::

  [WARNING] LEF Cell 'fakeram7_256x256' ignored. Matches GDS_ALLOW_EMPTY.
  [WARNING] LEF Cell 'fakeram7_256x32' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

Neither the fill nor the GDS of a routed database has been checked by
``drc`` or ``lvs``.

Memory against thread count (run M1)
------------------------------------

M1 started ``flow/route_detail.tcl`` with 12 threads on R7's global route
(about 122,000 instances, 3,171 hold buffers), beside a placement run and
other jobs, and was stopped at 30% of the first pass. Pin access took 5:47
against R3's 7:30. The memory at 30% of the first pass was nearly the same as
R3's with 8 threads:

======================== =========== ===========
At 30% of the first pass R3          M1
======================== =========== ===========
Threads                  8           12
Instances                about 140k  about 122k
Violations               9,369       9,890
Memory                   33.2 GB     34.2 GB
======================== =========== ===========

So the memory follows the state of the route over the die rather than the
thread count, and the thread count can be raised to the machine's cores
without raising the peak; R5 peaked at 47.6 GB with 8 threads. M1's time to
30% (about 8.5 minutes) is not comparable with R3's 6:42, because other jobs
shared the cores. The thread count of the flow's stages stays at 8 until a
whole route at 12 or 14 threads has been timed on an otherwise idle machine.

Whole first pass at 12 threads (run R9)
---------------------------------------

R9 routes R8's global route (P5's placement) with 12 threads. Its first pass
ended beside the CI dry run, and can be set against R5's with 8 threads:

=============================== ================= =================
First pass                      R5, 8 threads     R9, 12 threads
=============================== ================= =================
Pin access                      6:59              5:05
Elapsed                         37:54             24:44
CPU time                        4:49:40           4:21:31
Memory at the end               42.9 GB           42.1 GB
Peak                            44.3 GB           44.7 GB
Violations                      46,114            47,629
=============================== ================= =================

The first pass took two thirds of the time with the same memory. In the
second pass R9 reached 46.4 GB of resident memory on the 48 GB machine and
began to swap, so the peak of R5's second pass (47.6 GB) is the design's, not
the thread count's, and about 40 GB cannot be kept by choosing threads. The
stage therefore needs the machine to itself whatever its thread count.

R9 was stopped at 90% of its second pass (5,446 violations), after 92
minutes in all, so that the session could end between runs; swapping had
slowed the second pass to about 50 minutes. No routed database of P5's
placement exists yet.

Allocator and a whole route at 12 threads (runs M2 and R10)
-----------------------------------------------------------

R9 showed the router's resident memory rising over each pass and never
falling. M2 tested whether that memory is held by the C library's allocator
after the router has freed it. It started ``flow/route_detail.tcl`` on R8's
global route, the database that R9 routed, with 12 threads:

- With ``MALLOC_ARENA_MAX=2`` pin access had done 10,000 of R9's 70,000
  groups after 11 minutes, against 5:05 for the whole of R9's pin access. The
  allocator's locks serialise the threads, so that try was stopped.
- With jemalloc (Debian's libjemalloc2, preloaded, ``background_thread``),
  the memory falls back between the router's batches of work:

=============================== ================= =================
First pass, same route          R9, C library     M2/R10, jemalloc
=============================== ================= =================
Pin access                      5:05              3:17
Memory at 30%                   33.0 GB           9.6 GB
Memory at 50%                   36.5 GB           6.0 GB
Memory at 100%                  42.9 GB           3.7 GB
Peak                            44.7 GB           42.2 GB
Elapsed                         24:44             30:23
CPU time                        4:21:31           5:45:19
Violations after the pass       47,629            47,629
=============================== ================= =================

The route is the same (the same violation counts at every step), so the
allocator changes the time and the memory only. Within each pass the
memory now rises to about 42 GB and falls back to a few GB several times,
which fits work held for a whole batch of the router's workers rather than
for each thread, and would explain why M1 found the peak independent of the
thread count; the router's source was not read to confirm it. What jemalloc
removes is the growth from one batch to the next, which had taken R5 to
47.6 GB and R9 into swap in their second passes. It costs about a fifth more
CPU time.

R10 is M2 run to its end. A test of the ECO's route (``timing_eco.rst``)
ran beside it with 3 threads, twice, for about 40 minutes of its second and
third passes; nothing
else did:

====================== ============ ============ ==============
Pass                   R5, 8 thr.   R10, 12 thr. R10 violations
                                                 after the pass
====================== ============ ============ ==============
Pin access             6:59         3:17         --
First                  37:54        30:23        47,629
Second                 44:54        36:48        7,823
Third                  28:04        22:08        5,602
Fourth                 12:29        10:04        245
Later passes           2:07 (3)     7:50 (4)     14, 10, 10, 0
Router after pin acc.  2:05:33      1:47:20      0
Peak                   47.6 GB      42.5 GB      --
====================== ============ ============ ==============

(the count of passes in brackets).
The routing stages now run with 12 threads and jemalloc
(``ROUTE_THREADS`` and ``ROUTE_ENV`` in ``flow/flow.mk``); the make rule
fails if the library is missing, since the loader only warns. A peak of
42.5 GB on the 48 GB machine still needs the machine to itself, and is above
the 40 GB aimed at: no thread count lowers it, since it is set by the
router's batch, not by the threads.
