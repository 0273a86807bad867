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

Routing only what the ECO changed (tests T1 and T2, run E4)
-----------------------------------------------------------

E1 to E3 showed that the router has no incremental mode: on a routed
database its first pass covers the whole die at the cost of a full route.
The stage now freezes, for its route, every net that keeps its wires
(``flow/eco_freeze.tcl``): the wire is detached from its net and copied as
special wiring, which the router takes as fixed shapes and does not route,
and the net's guides are set aside. Only the nets without wires are routed:
those on new or resized cells, and, from this version on, the nets of every
cell in the same row within 0.5 um of one, whose pin access a new neighbour
can take (the DRT-1231 stops of E1 to E3), rather than one net per stop.
Afterwards the copies are deleted, and wires and guides go back unchanged.

On R5's routed database, outside the flow: freezing 117,544 nets as
2,474,753 fixed shapes took 43 s and giving them back 6 s; the total wire
length and the guide count (1,214,300) were the same afterwards, less the
one net that the test released.

T1 stripped the nets of every 400th cell (1,059 nets) of R5's route, froze
the rest and ran the router with 3 threads. It stopped at the start of its
first pass::

  [ERROR DRT-0218] Guide is not connected to design for net mac1_data[17]

mac1_data[17] was a frozen net: the router reads the guides of special nets
too, and finds no pin of its own joining them. Setting the guides aside,
as above, is the fix. T2 ran the same test with it: pin access took 15:18
with 3 threads (45:48 of CPU), and the first pass reached 10% in 2:20 with
no violations, at 15.6 GB. T2 was stopped there so that R10, routing beside
it, would not swap; the router's memory within a pass does not shrink with
fewer nets to route.

E4: the ECO on R10's route
--------------------------

E4 ran the stage on R10's routed database (P5's placement, C7's tree, R8's
global route), with 12 threads and jemalloc. The stage's own extraction took
58 s. On it, at SS and FF, before repair::

  worst slack max -35.89
  worst slack min -27.31
  tns max -905.52

The worst setup endpoints are lane 1's data registers (-35.9 ps) and port
4's ingress write data (-33.4 ps); the worst hold endpoints are scan inputs
of port 3's free map (-24.8 ps) and port 5's ingress data (-15.2 ps). The
repair::

  [INFO RSZ-0034] Found 45 slew violations.
  [INFO RSZ-0038] Inserted 81 buffers in 45 nets.
      final | ... |    0.049 |        0.0 |        0.0 |      0 | u_port\[4\].u_data.u_ram/addr_in[2]
  [INFO RSZ-0051] Resized 33 instances: 10 up, 0 up match, 0 down, 23 VT
  [INFO RSZ-0046] Found 253 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 251 hold buffers.
  eco: 364 new or resized instances
  eco: 729 nets to route again
  eco: 1513 nets of neighbouring cells lose their wires too
  eco: 115664 routed nets frozen as 2402003 fixed shapes

The route with frozen nets found an access point for every pin, and no
DRT-1231 stop came. Pin access took 2:55, the first pass 6:46 (5,941
violations, peak 42.7 GB: the memory within a pass stays that of a full
route), the second 7:21 (831), and the router was down to 2 markers after
its ninth pass, about 17 minutes after pin access began. From there to its
64th pass it moved between 2 and 6 markers, which took about 17 minutes
more. The stage then
stopped as the router wrote its marker file::

  [INFO DRT-0200] Skipping iteration 64
  [ERROR ODB-0269] Unable to open $reports/5_3_eco_drc.rpt to write markers

``tee`` had been given the route command in braces, so ``$reports`` was never
substituted; E1 to E3 had stopped before that point. No database was
written. The command is now built as a list, and the ECO's route stops after
32 passes, leaving its markers to sign-off's DRC.

E4 was run again with the fix (commit 7185c31, from the stage's own
script, since the extraction was already written). The repair and the
route repeated the first attempt's figures, and the router ended its 32nd
pass with 2 markers, 23:17 after it started (03:57:47 of CPU, peak
43.1 GB). OpenROAD then crashed while writing the route back to the
database::

  [INFO DRT-0198] Complete detail routing.
  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
   4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool)

The router writes an access point for each pin it has seen, and some of
those pins now belong to special nets; the cause was not traced further.
The notes on closing that come with the ``signoff`` command describe the same
freezing working only in a scratch session read from a DEF ("from the .odb
it crashes"), whose routed nets are then spliced into the database. That is the next change to the stage; E4 wrote no database, so
the sign-off run S3 below is on R10's route without the timing ECO.

E5: the route in a session of its own
-------------------------------------

The stage is now three sessions (commits ba28dbf and eb672a8):

- ``flow/eco.tcl`` repairs and legalizes as before, strips the same nets and
  writes the repaired database, a DEF of it, every net's guides as a list
  (layer, via layer, box and congestion flag, which a DEF does not hold) and
  the names of the nets without wires.
- ``flow/eco_route.tcl`` reads the LEFs and that DEF, puts the guides back,
  freezes every routed net as before (``flow/eco_freeze.tcl``) and routes.
  It writes each routed net's wire as a list of operations, with layers,
  vias and pins by name (``flow/eco_splice.tcl``).
- ``flow/eco_join.tcl`` reads the repaired database, builds each of those
  wires again from its list with the wire encoder, checks that the new wire
  reads back as the same list, and stops on any signal net left without a
  wire.

The replay was first tried on R10's final database outside the flow: every
one of its 117,571 routed nets was written as a list, its wire destroyed and
built again from the list, and read back as the same list with the same
encoded length (71 s). The first E5 attempt stopped on reading the guides,
since Tcl cannot call ``odb::Rect`` with four integers; the box is now made
empty and then set, and the route and join sessions were run again by hand
on the repair's outputs (the repair session is not affected by the fix).

On R10's route, at 8 threads for the repair and 12 with jemalloc for the
route, the repair gave E4's figures exactly: setup -35.89 ps (TNS -905.52)
and hold -27.31 ps before; 81 slew buffers on 45 nets, 33 cells resized, 2
split-load buffers and a clone for setup, 251 hold buffers; 364 new or
resized cells, 729 of their nets and 1,513 nets of neighbouring cells
stripped, 2,242 nets to route. The route session's lines::

  eco route: 1208740 guides read
  eco: 115664 routed nets frozen as 2402003 fixed shapes
  #stdCellPinNoAp        = 0
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 4883 violations.
  [INFO DRT-0267] cpu time = 01:38:10, elapsed time = 00:09:22, memory = 8568.89 (MB), peak = 38670.29 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 100% with 773 violations.
  ...
  [INFO DRT-0267] cpu time = 04:25:27, elapsed time = 00:26:23, memory = 9266.62 (MB), peak = 39061.26 (MB)
  eco route: detailed route passed at attempt 1
  router violations: 2
  eco route: 2242 nets written
  eco join: 2242 nets get their new wires, 0 of them replace an old wire

============================= ========== ================================
Session                       Time       Note
============================= ========== ================================
Extraction                    75 s
Repair, legalization, DEF     293 s
Route (DEF, guides, freeze,   1,870 s    pin access 3:36, 32 passes;
pin access, detailed route)              peak 39.1 GB
Join and write                129 s
============================= ========== ================================

The stage took 39 minutes, and wrote ``5_3_eco.odb``. The router's first two
passes still work over the whole die (9 minutes each), since it has no way
to skip regions without unrouted nets; the later passes take seconds. No
pin lost its access point, so the retry loop was not used. The two markers
that remain are left to sign-off's DRC (run S4).

S4 on E5's database
~~~~~~~~~~~~~~~~~~~

The whole sign-off run S4 (``runs/signoff_s4.rst``) on E5's final database
found the ECO's timing nearly closed (setup -22 ps on 7 endpoints, hold
-20.9 ps on 5, one pin 3.9 ps over the slew limit), but failed DRC and LVS::

  FAIL  lvs          6 of 7 items passed
        fail shorts: 1 shorts: _014712_ to _058152_
  FAIL  drc          3 of 6 items passed
        fail rule/M2.S.6: 95 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 165 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
        fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' ...

Sign-off's routing check, which reads every wire, failed the same way over
the whole die: 665 corner spacing, 78 end-of-line keep-out, 16 end-of-line
spacing and 2 metal spacing markers, among others (``runs/signoff_s4.rst``).
The short is one of the router's two markers, between a repaired net and a
frozen one. Of the 266 spacing markers (in the 148 of 736 windows that the
deck ran on), a script that read the final database found a repaired net's
wire within 30 nm of 258; the other 8 sit by a repaired net's via, which the
script did not test. The router's own report named none of them, so it
does not seem to check these rules between its wires and special wiring
(read from the markers, not traced in the router); freezing the untouched
nets as special wires then cannot give a clean route. The stage now routes the whole repaired design
in the DEF session (E6), and the ECO's margins were raised for S4's misses
(setup and hold 20 ps, slew and capacitance 10%).

E6: the whole design routed in the DEF session
----------------------------------------------

E6 ran the new route and join sessions on E5's repair outputs (5 ps
margins), by hand, beside the end of S4 (about 10 GB of sign-off and 9 to
11 GB of swap in use). Nothing is frozen: the router starts from every net's
wires in the DEF and its guides. The first attempt stopped 10 minutes in::

  [ERROR DRT-1231] Pin u_lanes.after_last\[1\]$_SDFFE_PP0P_/SE does not have access point
  eco route: attempt 1 stopped on u_lanes.after_last\[1\]$_SDFFE_PP0P_/SE, net scan_enable_buf_net_0_581 loses its wires

The second attempt routed clean::

  #stdCellPinNoAp        = 0
      Completing 100% with 9210 violations.     (pass 0, 25:12)
      Completing 100% with 995 violations.      (pass 1, 26:01)
      Completing 100% with 710 violations.      (pass 2, 7:54)
      Completing 100% with 10 violations.       (pass 3, 6:29)
      ...
      Completing 100% with 0 violations.        (pass 6, 3:05)
  [INFO DRT-0267] cpu time = 12:33:08, elapsed time = 01:09:17, memory = 7091.89 (MB), peak = 43091.11 (MB)
  eco route: detailed route passed at attempt 2
  router violations: 0
  eco route: 117906 nets written, 2242 of them repaired
  eco join: 117906 nets get their new wires, 115664 of them replace an old wire

The route session took 5,048 s and the join 228 s. The first two passes
work over the whole die as in a whole route (R10: 30 and 37 minutes from
guides alone), so the ECO costs most of a second detailed route; the
frozen route of E5 took 31 minutes. The sign-off checks of the layout on
E6's final database are run S5 below.

S5 ran sign-off's layout checks on E6's final database (fill, final views
and GDS from ``flow/finish.tcl`` and the GDS rule of ``flow/flow.mk``, by
hand; ``signoff run --only drc,lvs,antenna``)::

  N/A   antenna      the kit has no antenna rules
  PASS  lvs          7 of 7 items passed, 394 s
  PASS  drc          3 of 3 items passed, 1185 s

The shorts and spacing misses of E5 are gone from the DRC sample; sign-off's
routing check, which took 2 h 54 min in S4, was not run on E6. E6's timing
was not signed off: its repair is E5's (5 ps margins), and the stage's margins have since
been raised (see S4 above).

E7: the ECO on the new tree's route
-----------------------------------

E7 ran the stage's sessions at commit 5cc007e (hold margin 5 ps, setup 20
ps, slew and capacitance 10%) on R14's route of C13's tree
(``runs/clock_tree_own.rst``), by hand in the scratch build folder, with the
machine to itself. The repair read setup -1.78 ps and hold -6.07 ps and
changed 146 cells (103 slew buffers on 60 nets, 15 resized, 29 hold
buffers); 860 nets were routed again::

  #stdCellPinNoAp        = 0
      Completing 100% with 3521 violations.    (pass 0, 4:19)
      Completing 100% with 175 violations.     (pass 1, 4:03)
      ...
      Completing 100% with 0 violations.
  [INFO DRT-0267] cpu time = 01:34:53, elapsed time = 00:08:58, memory = 3796.65 (MB), peak = 21129.82 (MB)
  eco route: detailed route passed at attempt 1
  router violations: 0
  eco route: 117101 nets written, 860 of them repaired
  eco join: 117101 nets get their new wires, 116241 of them replace an old wire

The route session took 795 s and the join 184 s; no pin lost its access
point. On this design the ECO's whole-design route costs 13 minutes, against
1 h 24 min on R10's (E6). Its database has not been finished or signed off.

E8: the ECO with placement estimates under the extraction
---------------------------------------------------------

S6 (``runs/signoff_s6.rst``) found hold 27.5 ps short at FF on SRAM write
data and 8 pins over the slew limit, after an ECO whose repair had met hold
with 5 ps of margin on its own reading. A scratch session on S6's extraction
showed why: read alone, the extraction stays on every net that the repair
changes. Slew repair put a buffer behind ``u_port[4].u_ingress.wr_data[190]``,
whose output net kept 21.8 fF of extracted load (3.8 fF once routed), so the
path to the SRAM read +5.8 ps; and new nets had no wire at all. With
``estimate_parasitics -placement`` before ``read_spef``, unchanged nets keep
the extraction (the same -6.07 ps worst hold before repair) and every net
the repair touches is estimated again: the same session read -25.7 ps at
that SRAM input right after slew repair. ``flow/eco.tcl`` now does this
(commit 5e78348).

E8 ran that ECO on S6's route: a clone of commit 68ee8e7 with only
``flow/eco.tcl`` of 5e78348, its build folder made of S6's files up to the
detailed route (the stages' stamps carried over, so that ``make gds`` ran the
ECO, fill and GDS only), then ``signoff run --only slack,electrical``, beside
the hand-off run and R16. The repair read setup -4.92 ps and hold -6.07 ps,
found 60 nets over the slew limit with its margin (105 buffers), resized 11
cells and added 7 for setup, and found 36 hold endpoints, from -27.0 ps at
``u_port[4].u_data.u_ram/wd_in[190]``, which 7 hold buffers brought to
+5.0 ps (S6's ECO: 103, 16 and 30 cells). 924 nets were routed again::

  eco: 159 new or resized instances
  eco: 924 nets to route
      Completing 100% with 3962 violations.    (pass 0)
      ...
      Completing 100% with 0 violations.
  [INFO DRT-0267] cpu time = 01:29:03, elapsed time = 00:10:06, memory = 3460.28 (MB), peak = 21149.48 (MB)
  eco route: detailed route passed at attempt 1
  eco join: 117117 nets get their new wires, 116193 of them replace an old wire

Stage times: repair 225 s, route 893 s, join 176 s, fill and final views
243 s, GDS 24 s. Sign-off's slack and electrical checks on the result::

  FAIL  electrical   19 of 20 items passed, 1899 s
        fail pending/*: nothing fails under the pending row iba:electrical: remove the row
  OPEN  slack        51 of 54 items passed, 1901 s
        fail hold/func/FF: -0.001389 ns (at least 0), scan_in[7] to u_port[5].u_admission.occ[57]$_SDFFE_PP0P_/SI;
          2 of 46750 endpoints miss, by 0.001934 ns in all

================================ ============== ==============
Sign-off figure                  S6             E8
================================ ============== ==============
Setup, worst at SS               +14.9 ps       +12.5 ps
Hold, worst at SS                +5.2 ps        +4.8 ps
Hold, worst at TT                -9.1 ps        +3.0 ps
Hold, worst at FF                -27.5 ps (8)   -1.4 ps (2)
Pins over the slew limit         8, worst 434.0 0, worst 319.1 ps
================================ ============== ==============

The two hold misses left are scan inputs: ``scan_in[7]`` to
``u_port[5].u_admission.occ[57]`` (-1.4 ps) and ``scan_in[5]`` to
``u_port[3].u_ingress.in_data[58]`` (-0.5 ps), through the input buffer and
a wire buffer, at least 6.4 ps below what the repair read (it met +5.0 ps
at every endpoint). The worst slew at SS is 0.9 ps under the limit. E8's
database was not run through the other checks, so it is not a sign-off of
its own.

Cause of the last misses, read in a scratch session on E8's repaired
database and S6's extraction: the port budgets count from the register
nearest the mean clock arrival, which the constraints pick when they are
read, and the ECO session read them before its extraction. They picked
``u_port[2].u_ingress.entry[228]``, whose arrival at FF on the extraction is
280.7 ps; read again on the extraction, they pick
``u_port[4].u_admission.hr[4]`` at 274.3 ps (sign-off's reference in S6:
274.0 ps). The path from ``scan_in[7]`` read +5.3 ps the first way and -1.0
ps the second (sign-off: -1.4 ps); the second reading replaced the first one's
port delays, for setup too. ``flow/eco.tcl`` now reads the constraints again
after the extraction. E9 ran only the repair session of that commit
(6eec9d7) on S6's route, in a scratch build folder: it found 41 hold
endpoints against E8's 36 (TNS -100.4 ps against -94.8 ps) and met +5.0 ps
with 6 hold buffers, with the same slew and setup repair as E8 (105 buffers,
11 resized, 7 inserted); 949 nets to route. Its route and a sign-off of it
were not run.

S7 (``signoff_s7.rst``), the first whole run of this ECO (commits 5e78348 and
6eec9d7), met hold at every corner (+4.9 ps at FF) and left no pin over a
limit; setup missed by 6.7 ps at SS on 4 endpoints.

E10: a second ECO round on S7's files
-------------------------------------

S7's ECO read setup +20.4 ps after its repair, and sign-off read -6.7 ps on
the same database. A scratch session that repeated the ECO's repair on S7's
route (the committed ``flow/eco.tcl`` with reports added after repair) read
the worst failing path, ``u_port[4].u_scheduler.positive[1]`` to
``u_port[4].u_data.u_ram/addr_in[2]``, at +21.95 ps; S7's extraction of the
final database read it at -6.71 ps. Stage by stage, 18 ps of the 28.6 ps
difference lie on one net: the repair sized ``place13375`` from BUFx10 to
BUFx12 (SLVT) and put a new buffer in front of 29 of its 58 loads, and the
session estimated the remaining net ``net13375`` (30 pins) from placement,
at 10.2 ps of wire delay to ``_129916_/B``, where the routed wire takes 22.3
ps and its slower slew adds 6 ps in the AND gate. The rest, 1 to 4 ps a
stage, lies on nets ahead of it that the ECO routed again (``_072668_`` and
``_072686_`` are among its 1,109 nets). Placement estimates are optimistic
on this block's routed paths as a whole: S7's final database reads +19.8 ps
of worst setup slack on estimates and -6.7 ps extracted. The repair estimates
only the nets it changes, but those are on the paths it repairs, and its
20 ps of margin did not cover them here.

E10 ran the committed ECO scripts, unchanged, a second time, with S7's ECO
database (``5_3_eco.odb``) as their input: extraction, repair, route in the
DEF session and join, then fill and final views, in a scratch build folder
(8 threads for the route rather than the flow's 12, beside S7's sign-off
run), and ``signoff run --only slack,electrical`` in a clone of 9cb40a3 on
its final database. The second round read exactly sign-off's figures on the
first round's route::

  worst slack max -6.71
  worst slack min 4.94
  [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
  [INFO RSZ-0040] Inserted 5 buffers.
  [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: 16 new or resized instances
  eco: 105 nets to route
  eco route: detailed route passed at attempt 1
  router violations: 0

Stage times: extraction 52 s, repair 210 s, route 926 s (router 10 min 22 s,
20.7 GB peak with 8 threads), join 163 s, fill and final views 204 s.
Sign-off's slack and electrical checks on the result::

  PASS  electrical   19 of 19 items passed, 1750 s
  FAIL  slack        54 of 55 items passed, 1752 s
        fail pending/*: nothing fails under the pending row iba:slack: remove the row
  figures: period_ns=1 setup_slack_ns=0.006568 hold_slack_ns=0.005295

================================ ============== ==============
Sign-off figure                  S7             E10
================================ ============== ==============
Setup, worst at SS               -6.7 ps (4)    +6.6 ps
Hold, worst at SS                +18.2 ps       +18.0 ps
Hold, worst at TT                +12.0 ps       +12.0 ps
Hold, worst at FF                +4.9 ps        +5.3 ps
Pins over the slew limit         0, worst 314.3 0, worst 286.5 ps
================================ ============== ==============

Every slack item passes; the check fails only because the pending row
describes S7's miss. The worst setup path is now
``u_lanes.positive[2]`` to ``u_lanes.lane1_data[216]``. E10's database was
not run through the other checks (routing, DRC, LVS, IR and the rest), so it
is not a sign-off of its own, and its route ran at another thread count than
the flow's. The second round's own repair again read its changed nets on
estimates: its setup repair ended at +20.7 ps in its session (hold +5.3 ps,
which sign-off also reads), and sign-off read +6.6 ps.

E11: the flow's second round on S7's files
------------------------------------------

Commit 6470d9b puts the second round into the flow (``make eco2``, the
default ``ECO=2``): the same scripts in ``build/iba/eco2/``, whose
``5_2_route.odb`` links to the first round's result, with the route at the
flow's 12 threads. E11 ran ``make gds`` with that ``flow/flow.mk`` in S7's
clone, after S7's final files had been copied aside: the stamps of every
earlier stage matched, so only the second round, fill, final views and GDS
ran. Its repair did exactly what E10's did (16 cells, 105 nets); the route
took 699 s (router 7 min 38 s, 21.1 GB peak, 0 router violations), fill and
final views 210 s, GDS 22 s. ``signoff run --only slack,electrical`` on the
result gave E10's figures (setup +6.568 ps, hold +5.295 ps)::

  PASS  electrical   19 of 19 items passed, 1765 s
  FAIL  slack        54 of 55 items passed, 1768 s
        fail pending/*: nothing fails under the pending row iba:slack: remove the row
  figures: period_ns=1 setup_slack_ns=0.006568 hold_slack_ns=0.005295

Every slack item passes. The stages before the ECO repeat exactly at their
thread counts (S7's clock figures equal R16's), so ``make signoff`` from an
empty build folder at 6470d9b is expected to reach this database; the
pending row for slack is removed so that such a run judges setup without
it. E11's database has not been through the routing, deck, IR and other
checks.

S8 (``signoff_s8.rst``), ``make signoff`` from an empty build folder at
4ffb4a3, is the first whole run with both rounds. Its detailed route differed
slightly from S7's, and its first round left setup at -10.91 ps on the
extraction of its route (the same path to port 4's data SRAM); the second
round repaired it with 12 cells resized and 7 buffers, and sign-off read
+13.3 ps for setup and +5.1 ps for hold at FF (SIGNOFF PASS). The second
round took 1,093 s.

E12: the second round of S9 and RSZ-0074
----------------------------------------

S9's second round stopped in its setup repair, at its first move, with::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_port\[5\].u_queue.queue_ready\[1\]$_SDFF_PP0_/QN' and net '_006383_'
  at grid (280155, 81225): found route to 1 pins, expected 2

The net has three pins: the register's QN, the first round's hold buffer
``hold23628`` in the same global-route cell (570 nm square) as QN, and the
buffer ``place16077`` 8 um to the west, which lies on the failing path (-1.5 ps
at SS, to ``positive[5]`` of port 5's scheduler). Its guides, from the first
round's incremental global route, run from the driver's cell to the buffer's
and cover the cells of all three pins.
The buffer removal move estimates the driver's net without the buffer, and the
rebuffering move rebuilds it; both build the net as a buffered tree from the
global routes, and the tree builder did not reach one of the two loads. The
same stop came with a full global route ahead of the repair (same net), and with
no routes in the session at all the buffer removal move crashed inside the
global router (signal 11 in ``getPinGridPositions``). The cause inside
OpenROAD was not traced further.

Runs on a copy of S9's second-round inputs (``eco2/5_2_route.odb`` and its
extraction), repair session only, 3 threads:

===== =============================================== =====================================
Case  Setup repair                                    Result
===== =============================================== =====================================
T1    without rebuffering (``-skip_buffering``)       RSZ-0074 again (buffer removal move)
T2    no incremental global route, full route after   signal 11 in the buffer removal move
T4    without rebuffering and buffer removal          setup +21.088 ps, hold +5.001 ps
E12   flow/eco.tcl of this commit                     RSZ-0074, then as T4: setup +21.088,
                                                      hold +5.001, 15 cells, 124 nets to route
===== =============================================== =====================================

T4 and E12 resized 13 instances (6 up, 7 threshold voltage), swapped pins on 6,
cloned 1 and added 2 hold buffers; slew repair mended its one net. The repair
now runs in a session of its own (``flow/eco.tcl``); a session that stops on
RSZ-0074 is followed by one without those two moves, in either round, and any
other stop ends the stage. E12's route and join were not run: those scripts are
unchanged, and the next whole run uses them.

E13 to E15: later clocks for the data SRAMs
-------------------------------------------

In S10 (``signoff_s10.rst``) the second ECO round ended its setup repair at
-0.59 ps on its session's reading, on port 5's data SRAM address. The worst
path runs from ``u_port[5].u_queue.queue_ready[5]``, clocked at 395.5 ps at SS
on the first round's extraction, to ``addr_in[6]``, whose SRAM is clocked at
365.0 ps (late arrivals, OpenSTA on S10's first-round database and its
extraction). On that extraction the registers' mean clock arrival is
393.6 ps and the six data SRAMs are clocked 17 to 36 ps before it (357.4 to
376.4 ps), although the tree balanced them to the mean on placement
estimates; the link SRAMs are within 14 ps of it. The data SRAMs' inputs
have the least setup slack of the design (11.8 to 22.0 ps, -6.9 ps at
port 5), and their outputs at least 220 ps.

Each of E13 to E15 is the first round's repair session on S10's detailed
route (``5_2_route.odb`` and its extraction), 4 threads, with BUFx2 delays
put on the clock of each data SRAM whose inputs' worst setup slack was under
the 20 ps margin and whose outputs' over 150 ps (all six), ahead of the
repair:

===== ================================== =========== ======= ======== ========== ========
Run   Delays                             Setup after Hold    Hold     Cells new  Nets to
                                         the repair  before  buffers  or resized route
===== ================================== =========== ======= ======== ========== ========
S10   none (the flow)                    +9.42 ps    -5.46   31       309        1,702
E13   1 to 4 at the SRAM's clock pin     +22.49 ps   -44.51  386      1,989      8,209
E14   one at the SRAM's clock pin        +22.49 ps   -29.72  162      1,333      6,261
E15   one ahead of the SRAM's clock      +19.98 ps   -9.22   136      341        1,993
      buffer
===== ================================== =========== ======= ======== ========== ========

A BUFx2 driving the SRAM's clock pin (about 25 fF) added 40 to 55 ps; ahead
of the SRAM's BUFx12 clock buffer it added 14 to 16 ps, and port 5's inputs
went from -44.5 to -30.6 ps before the repair. E15 met the margin within
0.02 ps, for 105 more hold buffers than S10's first round, mostly at the
data SRAMs' write data. None of them was routed or signed off, and none is
in the flow of S10.

E16: the ECO of commit e0f2fc6 on S10's route, to sign-off's slack
------------------------------------------------------------------

E16 ran ``make gds`` in a clone of commit e0f2fc6 whose build folder held
S10's files up to the detailed route (the stamps' paths rewritten for the
clone, so no earlier stage ran), then ``signoff run --only slack,electrical``
on its final database. The ECO's route ran at the flow's 12 threads, beside
S10's sign-off run.

- First round: as E15, one delay ahead of each data SRAM's clock buffer,
  repair to +19.98 ps, 136 hold buffers, 341 cells, 1,993 nets; the route
  stopped on S10's three pins and passed at the fourth attempt, 0 router
  violations.
- Second round: the first round's route read +3.73 ps on its extraction
  (S10: -6.94 ps). Three data SRAMs (ports 1, 3, 5) were still under the
  margin and got a second delay; the repair ended at +22.0 ps (4 cells
  resized, 4 slew buffers, 148 hold buffers, 242 cells, 1,167 nets). The
  route released the first round's three pins from its start and passed at
  its first attempt, 0 router violations.

Sign-off on the result::

  PASS  electrical   19 of 19 items passed, 1756 s
  FAIL  slack        51 of 54 items passed, 1759 s
        fail hold/func/FF: -0.000201 ns (at least 0), u_port[1].u_ingress.wr_data[125]$_DFF_P_/QN
             to u_port[1].u_data.u_ram/wd_in[125]; 1 of 46908 endpoints miss, by 0.000201 ns in all
        (the same endpoint in shift and capture)
  figures: period_ns=1 setup_slack_ns=0.015766 hold_slack_ns=-0.000201

Setup at SS is +15.8 ps in every mode (S10: -6.8 ps); hold at SS +15.1 ps
and at TT +10.2 ps. The one miss, 0.2 ps at FF, is at the write data of
port 1's data SRAM, whose clock the second round delayed and whose hold it
repaired on placement estimates. The flow since this record moves SRAM
clocks in the first round only, so that the second round reads their
effect on the extraction; E17 below is the second round's repair on E16's
first-round result with that rule. E16's database was not through the other
sign-off checks, and it is not a sign-off of its own.

E17: the second round without a clock move
------------------------------------------

E17 is the second round's repair of commit df7475a (no clock move in the
second round) on E16's first-round result and its extraction, 8 threads:
it read +3.73 ps, as E16's second round did, and ended at +19.40 ps (margin
20 ps; one endpoint under it, port 5's data SRAM address) with 20 cells
resized, 4 slew buffers, pins swapped on 12 cells and 3 hold buffers: 30
cells and 233 nets to route, against E16's 242 and 1,167. Its route and join
ran with the flow's scripts of that commit (12 threads), and its final
database was written by ``flow/finish.tcl`` and streamed as the flow does,
by hand in E16's build folder, then ``signoff run --only
slack,electrical``:

::

  PASS  electrical   19 of 19 items passed, 1705 s
  PASS  slack        54 of 54 items passed, 1708 s
  figures: period_ns=1 setup_slack_ns=0.01568 hold_slack_ns=0.004929

Setup +15.7 ps at SS and hold +4.9 ps at FF: every slack and electrical item
passes on S10's route with the ECO of commit df7475a. E17's database is
assembled by hand from E16's first round and was not through sign-off's
other checks; it is not a sign-off, and the third attempt is to reach it
with ``make signoff`` from an empty build folder.
