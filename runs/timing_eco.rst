Timing ECO on the routed database
=================================

Runs E1, E2 and E3 are the first runs of the ECO stage (``make eco``: ``flow/eco_extract.tcl``
then ``flow/eco.tcl``) on R5's routed database. E1 was stopped by the router
and then left, so that the whole sign-off run S2 could end in the same
session; the figures below are from the stage's logs.

Repair
------

The stage read its own extraction of R5 at SS and FF (the same figures as
sign-off's, see ``first_full_pass.rst``) and repaired slew, setup and hold in
that order. A slew pass was added ahead of setup for this run, since S1 had
failed electrical on the scan enable buffers. The tool's lines::

  worst slack max -46.83
  worst slack min -108.70
  [INFO RSZ-0034] Found 191 slew violations.
  [INFO RSZ-0038] Inserted 141 buffers in 191 nets.
       0* |  ... |  -46.831 |     -558.2 |    -2092.7 |    100 | u_lanes.lane1_data\[124\]$_DFF_P_/D
    final |  ... |    0.035 |        0.0 |        0.0 |      0 | u_lanes.lane1_data\[238\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 27 instances: 8 up, 0 up match, 0 down, 19 VT
  [INFO RSZ-0046] Found 2572 endpoints with hold violations.
        0 |  ... | -108.705 | -37322.559 | u_port[4].u_ingress.entry[197]$_DFF_P_/SI
    final |  ... |   5.010 |   0.000 | u_port[1].u_staging.g_entry[1].cell_q[129]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 565 hold buffers.

Hold repair took 565 buffers for 2,572 endpoints (0.6% of area), against
1,431 for 1,604 endpoints on R4's global-route estimate. Setup was met by
resizing 27 cells. Slacks after repair are on extracted wires for the nets
left alone and on estimates for the new ones.

Legalization with the unchanged cells locked moved 2,251 instances (new or
with a new master; the repair summaries above add up to 746, and the
difference was not traced), at most 31 um, with no failure. 4,376 nets lost
their wires.

Detailed route
--------------

The router's pin access found an access point for every pin
(``#stdCellPinNoAp = 0``), but its first pass works over the whole die, with
the same time and memory as R5's first pass, and stopped at 20%::

    Completing 20% with 0 violations.
    elapsed time = 00:04:52, memory = 42353.65 (MB).
  [ERROR DRT-1231] Pin u_port\[1\].u_ingress.entry\[725\]$_DFF_P_/SE does not have access point

The pin is a scan enable of an ingress FIFO register; whether its net was
among those that the repair changed was not checked. The stage now catches this error: the log of
each attempt is kept (``5_3_eco_drt_N.log`` in the reports folder), the named
pin's net loses its wires, and the route starts again, up to five attempts,
ending with an error on a pin named twice. E2 ran that loop once.

E2: the retry
-------------

E2 ran the stage again beside the sign-off run S2. Its repair repeated E1's
figures exactly (8 threads), and its route stopped on the same pin. The retry
then did what it was written for::

  eco: attempt 1 stopped on u_port\[1\].u_ingress.entry\[725\]$_DFF_P_/SE, net net5675 loses its wires

``net5675`` has the same name in R5's database, so the ECO had not touched
it. The second attempt passed the point where the first had stopped::

    Completing 30% with 3485 violations.
    Completing 40% with 3485 violations.

At that point the router (38 GB) and sign-off's routing check filled memory
and swap. The router had been marked as the process to stop first, and the
kernel stopped it (make reported error 137), so S2 went on. E2 wrote no
database.

E3: a second pin
-----------------

E3 ran the stage alone after S2. The first attempt stopped as before, and
the second went through 70% of the first pass, then stopped on another
scan enable pin of an ingress FIFO register whose net the ECO had not
touched::

    Completing 60% with 5596 violations.
  [ERROR DRT-1231] Pin u_port\[4\].u_ingress.entry\[303\]$_DFF_P_/SE does not have access point
  eco: attempt 2 stopped on u_port\[4\].u_ingress.entry\[303\]$_DFF_P_/SE, net net5479 loses its wires

The third attempt was stopped at its start, so that the session could end
between runs; E3 wrote no database. Each attempt costs the router's pin
access and most of a first pass (about 35 minutes at 45 GB), so a pin at a
time does not converge in reasonable time. Both pins so far are scan
enables of ingress FIFO registers; the next run should strip, before the
first attempt, the nets of every pin next to a new or moved cell, or every
scan enable net of those registers, rather than wait for the router to name
them one by one.

Cost
----

Since the first pass covers the whole die, the ECO's route costs at least
R5's first pass (38 minutes, 43 GB) and needs the whole machine, so it cannot
run beside a sign-off run. The next run of the stage must have the
machine to itself, followed by a sign-off run on its database.
