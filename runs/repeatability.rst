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

Not run
-------

A whole ``make eco`` and ``eco2`` with the fresh sessions, the limit of five
attempts, a second stop on the same pin, and the stages before the clock
tree at 8 threads. Run S9 was started before these changes and uses the
earlier flow.
