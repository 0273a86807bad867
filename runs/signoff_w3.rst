Run W3: the third whole run of release 1.3, flow to GDS
=======================================================

W3 is the flow of this record's commit to GDS (``make gds``), in the working
checkout on a machine of its own kind (Debian 13, OpenROAD 26Q2, 15 cores).
Its RTL and constraints are W2's: the port arbiter's refill by backlog, the
POOL limit loaded with the write and the SRAM check derates. Against W2 the
flow draws every clock net at the default width (commit 99d53a9), runs a
third ECO round that repairs only a miss (commit 5a2828e) and then the split
ECO (``flow/eco_split.tcl``, commits after 5a2828e). The build folder started
as a copy of W2's; every stage ran again, since the stamps held the paths of
W2's clone, and at the end make's stamps equal this commit's inputs for
every stage (``md5sum -c`` on each stamp). The make was stopped once,
one minute into the detailed route, and started again from there; the
detailed route's time below is that of the second start.

Sign-off did not run in whole on W3: the flow ended at 10:14 UTC, five and a half hours into the session, and a
whole sign-off run of this block took over two hours on this machine in W2
without ending. It is the first step of the next run. What was read:

- the flow's own reading of the final database: the extraction of
  ``flow/eco_extract.tcl`` and the flow's SDC at SS and FF;
- sign-off with ``--only slack,clocks,electrical,drc,routing`` (own
  ``--out`` folders) on two earlier final databases, that of the third
  round (before the split ECO) and that of the split ECO's first version.

Timing through the flow
-----------------------

=================================================== ============ ============
Stage                                               Setup (ps)   Hold (ps)
=================================================== ============ ============
Clock tree (estimate)                               +0.26        -1.72
Global route, before its repair                     -36.67       -17.52
Global route, end of stage                          -15.06       -0.36
Detailed route, extraction                          -57.96       -5.71
First ECO round's route, extraction                 -35.77       -2.53
Second ECO round's route, extraction                -34.69       +0.30
Third ECO round's route, extraction                 -9.77        +5.09
Split ECO's route, extraction (final database)      +6.38        +5.09     
=================================================== ============ ============

The tree stage and global route gave C36's databases byte for byte (C36 ran
them at 4 threads from W2's placement, record of W2): 3,090 hold buffers at
the tree, 919 at global route, and 21.7 ps of setup lost in legalizing the
repair, under the stage's 30 ps guard. The detailed route ended with 0
violations after 39 minutes (peak 20.6 GB, 12 threads).

=========================== ==================== ==================== ====================
Figure                      First round          Second round         Third round
=========================== ==================== ==================== ====================
Setup read on extraction    -57.96 ps            -35.77 ps            -34.69 ps
Hold read on extraction     -5.71 ps             -2.53 ps             +0.30 ps
Data SRAM clocks delayed    4 (ports 1, 2, 3, 5) 0                    0
Slew buffers                133 in 77 nets       14 in 11 nets        0 (3 nets)
Setup repair (estimate)     30 resized, 8        12 resized,          49 resized,
                            buffers, +20.5 ps    +20.2 ps             +20.8 ps
Hold buffers                179, +5.0 ps         185, +5.0 ps         8, +5.0 ps
Cells new or resized        390                  274                  55
Nets routed again           2,391                1,615                436
Route attempts              1                    2 (one scan enable   2 (the same pin)
                                                 pin)
=========================== ==================== ==================== ====================

Each round's repair estimated about +20 ps on placement estimates of the
nets it changed, and the extraction of its route read far less. The misses
were on lane 1's data registers until the third round, whose result missed
on port 5's scheduler deficit. On the third round's extraction the path
runs from ``u_port[5].u_queue.queue_ready[4]`` through a BUFx5
(``place14620``) that drives 38 loads (44.4 fF, 95 ps of slew); the next
cell on the path reads 161.8 ps of delay, most of it the wire to it. On the
second round's extraction lane 1's worst path had the same shape: a BUFx8
drove 50 loads, and the cell after it read 151.7 ps, against 73.4 ps on
placement estimates of the same database. The repair sizes cells and
swaps threshold voltages on such paths, which leaves the wire as it is, and
then reads the nets it changed on estimates.

Split ECO
---------

The split ECO (``flow/eco_split.tcl``) runs after the third round on its
extraction. It takes the data nets of every path that misses setup at SS
and every net whose loads break the slew limit, splits each with more than
16 loads into groups of at most 12 by location behind a BUFx4f at each
group's centre, and gives a one-load net over 40 um a repeater halfway.
No other repair runs.

- First version (paths only): net14620 (38 loads, 4 groups) and net14621
  (19 loads, 2 groups); 6 cells new, 52 nets routed again. Estimate +7.00
  ps; the extraction of its route read +6.91 ps setup and +5.09 ps hold.
- Sign-off's electrical check on the third round's database found 16 pins
  at SS over the 320 ps slew limit, up to 341.5 ps, all on net14654, where
  a BUFx10 drives 61 loads of lane 1's select; the flow read 347.05 ps there
  on the first version's database. So the stage also takes slew nets.
- Second version (this commit): net14620, net14621 and net14654 (61 loads,
  8 groups); 14 cells new, 107 nets routed again; estimate +7.00 ps.
  The extraction of its route reads +6.38 ps of setup (port 5's scheduler
  deficit) and +5.09 ps of hold on the flow's SDC, with no pin over the
  slew limit.

Sign-off checks run on W3's databases
-------------------------------------

Each with ``--only slack,clocks,electrical,drc,routing`` and an ``--out``
folder of its own; each was stopped before its clocks and routing checks
reported:

- on the third round's database: drc passes (the pending rows for the
  double-width clock wires then had nothing under them, and are removed);
  slack fails at SS, -9.77 ps on port 5's scheduler deficit (4 endpoints),
  as the flow read it; electrical fails, 16 pins over 320 ps at SS, up to
  341.5 ps, on net14654.
- on the split ECO's first version: drc passes; slack passes in every mode
  and corner (its two pending rows then had nothing under them, and are
  removed); electrical fails on net14654 as before, which the second
  version splits. The routing check's first pass found 88 markers in its
  first strip at 17 um tiles.

Flow stage times
----------------

.. csv-table::
   :header: "Stage", "W3 (s)", "W2 (s)"

   "synthesis", "235", "233"
   "floorplan, scan, macros, grid, pins", "123", "143"
   "global placement", "294", "331"
   "detailed placement and spares", "297", "366"
   "clock tree", "1,401", "1,412"
   "global route", "1,505", "1,306"
   "detailed route", "2,361", "3,424"
   "first ECO round", "2,274", "4,462"
   "second ECO round", "1,774", "2,742"
   "third ECO round", "2,280", "--"
   "split ECO (second version)", "1,792", "--"
   "final, GDS", "307", "355"

Not run or not checked
----------------------

- Sign-off in whole, and so its verdict, the register-pin clock slew and
  port skew of the final database unless given above, the power table
  against sign-off's report and the IR drop of the final database.
- The project's own checks (clock budget, clock-path slew, scan shift,
  BIST netlist and the rest) on W3.
- The hand-off views, pin order, grid description, spare list and the
  release run, which follow a signed-off run.
- The split ECO's rule is applied to the nets of the worst path of each
  missing endpoint and to the slew nets; paths through the split nets'
  other loads gain a buffer's delay and are only read on the extraction
  afterwards.
