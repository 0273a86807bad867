Repeatability of the flow and the ECO route's markers
=====================================================

Run S8 and a later whole run of the same commit on another machine of the
same kind ended with +13.3 and +7.3 ps of setup slack at SS, and S7 and S8
routed the same global route 17 um and 160 vias apart. Each stage was run
again alone on S8's saved input, with the flow's command, environment and
allocator, and its output compared byte for byte with S8's, then by name
(every instance's master, place and status, every net's pins and guides) and
by database id order where the bytes differed.

Stages run again
----------------

.. csv-table::
   :header: "Stage (threads)", "Input", "Result"

   "detailed route (12, jemalloc)", "S8's global route", "identical to S8's: 9 passes, 1,255,693 um, 1,352,980 vias; 28 min, 20.8 GB"
   "first ECO round: extraction, repair, route, join (8, 8, 12, 8)", "S8's detailed route", "identical but for the SPEF's date line; the 142-marker report is reproduced"
   "global route (8)", "S8's clock tree", "identical"
   "clock tree (4)", "S8's placement", "identical to S8's run at 8 threads"
   "detailed placement (4), twice", "S8's stitched placement", "the two runs differ from each other and from S8; identical by name, 697 ids of ``scan_enable_buf_0_*`` differ"
   "detailed placement with the fix (4), twice", "S8's stitched placement", "identical to each other"

S7 and S8 are identical through scan stitching. From detailed placement on
they differ only in those 697 ids, and the detailed route, which repeats on
an identical database, then splits in its first pass (9,104 against 9,105
markers at 30%).

The cause is in the scan enable tree (``flow/scan_enable.tcl``): the old
buffers were removed in the order of their sorted handles, which are memory
addresses, and the database gave their ids to the new buffers in that order.
They are now removed in the order found. A run of the fixed flow repeats
itself; it does not reproduce S8's database. The spread in timing between
two runs of the old flow was not measured beyond S7 and S8.

ECO route markers
-----------------

The first ECO round's route of S8 ended with 142 markers: 35 shorts, 50
end-of-line keep-outs, 24 metal spacing, 9 end-of-line spacing, 8 cut
spacing, 1 cut short and 15 recheck items on M2 to M4 and V2 to V4. Its
first attempt stopped on a pin without access
(``u_port[3].u_ingress.entry[540]$_DFF_P_/SI``), and the retry in the same
session started from the router's state of that attempt rather than from
the DEF. 132 markers lie on objects that no written wire has, and the other
10 were not found again by a check of the joined database within 1 um. The
same DEF with the stopped pin's net released from the start, in a session of
its own, routed with 0 markers.

Each attempt now runs in a session of its own. After the route every marker
is classified as absent from the written wires or to be checked, and the
join checks the second class again on the joined wires and stops on a marker
that holds (``flow/eco_markers.tcl``). On S8's files: 132 absent, 10
checked, 0 held, and the joined database is byte for byte S8's. ``make
eco-markers-faults`` stops on a missing report, an unparsed line and a cell
moved onto its neighbour. The patched route on S8's DEF stopped once on the
same pin and routed in its second session with 0 markers.

The check of the joined wires depends on its window: whole-die checks of
S8's detailed route, which the router left clean, report 581 items, so a
clean check is weaker evidence than a clean route.

Two whole runs: S10 and S11
---------------------------

S10 and S11 are both ``make signoff`` from an empty build folder in a fresh
clone, 8 threads for each stage and 12 for the routes. Their flows differ
only in the ECO (``flow/eco.tcl`` and ``flow/eco_route.tcl``: S11's first
round delays the data SRAMs' clocks and its route makes up to eight
attempts), so every stage up to the detailed route ran the same files.
Their databases were compared byte for byte (checksums of the ``.odb``
files), then by a DEF of each where they differed:

.. csv-table::
   :header: "Stage", "S10 against S11"

   "synthesis", "identical netlists but for the clone's path in the source attributes"
   "floorplan, scan, macros, grid, pins, global and detailed placement", "identical databases"
   "clock tree", "3 of 108,716 instances mirrored otherwise (three neighbouring cells, ``_164137_`` to ``_164139_``); every placement, net and the stage's figures the same (2,868 hold buffers, -0.88 ps of setup); 38,575 against 38,574 instances mirrored"
   "global route", "setup before repair -37.95 against -47.79 ps; after it -23.88 and -5.62 ps, hold -1.25 and -4.02 ps, 1,250 and 1,065 hold buffers"
   "detailed route", "1,306,861 against 1,307,413 um, 1,375,021 against 1,373,560 vias, 0 violations each; setup on the extraction -44.53 against -6.70 ps"

The first difference is the mirroring at the end of the clock tree stage
(``optimize_mirroring`` after ``detailed_placement`` in ``flow/cts.tcl``).
The clock tree stage alone was run three more times on the identical
placement:

.. csv-table::
   :header: "Run", "Threads", "Instances mirrored", "Result"

   "S10", "8", "38,575", ""
   "S11", "8", "38,574", ""
   "again, 3 threads", "3", "38,576", "S10's three cells, and one more flip-flop of port 3's staging"
   "again, 4 threads, database written before the mirroring", "4", "38,574", "identical to S11's database"
   "mirroring alone in a fresh session on that written database, three times", "1, 1, 8", "38,575", "identical to each other; the placement of S10"
   "mirroring alone in a fresh session on the placed database, five times", "1, 1, 1, 4, 4", "5,683", "identical to each other"

Mirroring in the session that built the tree gives one of several results
for the same database, and not by thread count (S10 and S11 both ran 8
threads); from a written database, in a session of its own, it repeated
every time. Its choices differ only where two orientations give the same
wire length, and which one it takes then depends on the session's history;
the mechanism inside the tool was not traced. Mirroring in a session of its
own, from the legalized database, would make the stage repeat, and is not
in the flow of release 1.2, whose third attempt (S11) had started.

Three mirrored cells moved the global route's setup by 10 ps and the
detailed route's extraction by 38 ps: the routers amplify any difference.
The ECO repairs each run on its own extraction with 20 ps of setup margin
and 5 ps of hold margin, so the spread lands before the repair: S10's first
round read -44.5 ps and S11's -6.7 ps. Their final slacks (S10 -6.8 ps,
S11 +13.6 ps at SS) do not measure the spread, since S11's ECO also moved
the data SRAMs' clocks. The measured spread of one ECO between runs of one
commit remains that of S8 and the clean run of its commit, +13.3 and +7.3
ps, inside the second round's margin of 20 ps.

Mirroring in a session of its own
---------------------------------

Mirroring now runs in a session of its own (``flow/cts_mirror.tcl``) on the
tree stage's legalized database ``4_1_cts_legal.odb``. Runs RPA and RPB
took S11's detailed placement (``3_3_place.odb``) through the tree stage,
mirroring, global route and detailed route of commit b4dcdb0, each in a
build folder of its own, at 8 threads for every stage and 12 for the route
(RPA's route alone, RPB's after it; the tree and global route side by
side). Their databases were compared by checksum:

=========================== ===================================== ========
Stage                       RPA against RPB                       Time (s)
=========================== ===================================== ========
tree, before mirroring      identical                             about 780
mirroring                   identical                             126, 134
global route                identical                             1,216, 1,183
detailed route              identical (1,375,021 vias, 0          2,263, 1,687
                            violations)
=========================== ===================================== ========

The mirrored database is S10's placement, as the fresh sessions above
predicted, and global route and detailed route then gave S10's figures
(setup after the global route's repair -23.88 ps, 1,375,021 vias). The
flow from the tree stage to the detailed route repeats, so the spread of
S10 and S11 is gone from it; the ECO rounds were shown to repeat on one
input before.

Not run
-------

Since this record was first written, S10 and S11 ran whole ``make eco``
and ``eco2`` rounds with the fresh sessions (S10 with five attempts, S11
with eight; S11's first round stopped on two pins and routed at the third
attempt, its second round stopped once and routed at the second), and the
stages before the clock tree at 8 threads (identical in S10 and S11). Not
run: two whole runs of one commit to the end.
