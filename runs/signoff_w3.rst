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

The whole sign-off run came in the next session: ``make signoff
SIGNOFF_FLAGS=--record`` in the same checkout and build folder, with every
stamp still equal to this record's commit, so make went straight to
sign-off. It took 2 h 23 min (8,552 s), of which the routing check's three
passes were the last 5 minutes after the clocks, SDC and IR checks.

::

   FAIL  routing      5 of 6 items passed, 8552 s
           fail pending/*: nothing fails under the pending row iba:routing: remove the row
   SIGNOFF FAIL iba (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes, and the one failure is the pending row for the routing
check's markers, which had nothing under it: the routing check read 0
violations, 0 opens and 0 shorts on 119,268 signal nets. The row is
removed. Sign-off was not run again after that, so W3 has no SIGNOFF PASS
line. The project's own checks, run beside it, pass except the two clock
checks that have pending rows (below).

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

Whole sign-off run
------------------

=================================== =========================================
Figure (sign-off, W3's final data)  Value
=================================== =========================================
Setup, func (capture)               +6.38 ps at SS, +181.4 (+178.6) ps at TT, +229.4 (+228.5) ps at FF
Hold, func, capture and shift       +16.7 ps at SS, +12.8 ps at TT, +5.1 ps at FF
Slew and capacitance                0 pins over; worst slew 291.6 of 320 ps at SS (place15979/A)
Clock slew at register pins, TT     34.23 ps (at most 60), 0 of 22,424 pins over
Port skew, func                     25.1 ps at SS, 22.5 ps at TT, 23.7 ps at FF (at most 50)
Mean clock arrival                  392.4 ps at SS, 312.0 ps at TT, 269.6 ps at FF
Routing                             0 violations, 0 opens, 0 shorts, 1,314,369 um of wire
DRC, LVS                            pass (110,784 markers in 16 rules that stock blocks break too)
IR drop, static                     VDD 1.51%, VSS 1.67% (at most 2.4%)
Power, sign-off's window at TT      122.34 mW; SRAMs 71.44 mW, standard cells 50.90 mW
Cell area, utilization              17,795 um2, 53.9%
Mutants, coverage                   90% and 90% control; lines and branches 100%
=================================== =========================================

Own checks run beside it (``make own-checks``): trace-case, xprop,
gate-assertions, slvt-share (9.07% SLVT), scan-shift (12 chains, 22,422
flops, every chain reproduced its pattern) and bist-netlist pass. Two fail
and keep their pending rows:

::

   OWN FAIL clock-budget SS insertion 392.4 ps outside 250..350 ps; SS skew 80.7 ps not under 50 ps, deviations -25.8 to +55.0 ps
   OWN FAIL clock-slew worst clkbuf_gate59_1_0/A on net u_port[1].u_ingress.g_entry[1].entry_clk 67.39 ps over 60 ps at SS func; worst SS 67.39 ps (13 over), TT 56.94 ps (0 over), FF 55.26 ps (0 over)

Cell area, 17,795 um2, is over release 1.2's 17,492 um2. The growth has
not been broken down by cause.

W3's RTL is that of commit f9a7a64. The port arbiter was changed after
it (commit 2bd1c58), so W3 is not the layout of the present RTL. The
next whole run, W4, lays out that change.

Not run or not checked
----------------------

- A sign-off run after the routing row's removal, and so a SIGNOFF PASS
  line for W3.
- The power table against sign-off's report, the hand-off views, pin
  order, grid description, spare list and the release run, which follow a
  signed-off run of the present RTL.
- The split ECO's rule is applied to the nets of the worst path of each
  missing endpoint and to the slew nets; paths through the split nets'
  other loads gain a buffer's delay and are only read on the extraction
  afterwards.
