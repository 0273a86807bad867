Clock tree of release 1.3
=========================

The tree designs of release 1.3 (plan, *Clock tree*) were run from S11's
detailed placement with the spare cells added by ``flow/spares.tcl``
(``3_4_spares.odb``, byte for byte the same in three runs), at 8 threads,
each in a folder of its own with a copy of the flow. None reached the
detailed route in this record.

C29: balance on global routes
-----------------------------

C29 balanced the tree on global routes, as the plan's review asked (R5).
Its first global route of the tree stage, timing driven, had not ended
after 20 minutes, since it read the slack of every net in its maze routing.
Without the timing, the router spent 30 minutes taking the double-width rule
off clock nets one at a time to clear overflow along the data SRAMs' pin
columns. With five rounds and the overflow allowed, the route took about 10
minutes; the slew sizing left 23 one-level ICGx8DC gates with eight leaves
at up to 66 ps, and once those gates were split, the twins' loads ran up
the trunk until the pin buffer read 143 ps. The repair after the tree then
stopped on an inconsistent parasitics state (EST-0104). The tree stage went
back to placement estimates, with clock wires at the mean of M5 to M7.

C30 and C31: placement estimates
--------------------------------

C30 split the one-level gates with more than four leaves and put each twin
in the register tree as a point of its own: the 30 twins gave the register
tree a fifth level, whose root drove four buffers across the die at 85.8
ps. C31 feeds each twin from the register tree buffer nearest to it at the
level that feeds its first gate (on the first gate's own net, port 5's
queue head twins were 42 to 48 ps late), and builds every driver to the
limit less 4 ps (with 8 ps and six rounds, sizing and repeaters left two
upper buffers over).

========================================= ============== ==============
Tree stage                                S11            C31
========================================= ============== ==============
one-level gates (ICGx8DC)                 170 (58)       200 (64), 30 split
drivers sized up for slew                 none           24, then 9 split or repeated
free registers at SS, estimate (ps)       364.2          365.6
free subtrees before balance (ps)         302.6 to 372.2 282.2 to 370.9
delay cells: subtrees, hooks, leaves      79, 49, 125    120, 142, 12
hold buffers                              2,868          2,476
setup, hold after repair (ps)             -0.88, +3.65   -0.33, +3.16
stage time (s)                            713            1,548
========================================= ============== ==============

Hold buffers of C31's tree stage by class against S11's: write data 791
(1,118), scan inputs 278 (256), write registers' inputs 0 (0), other
register inputs 1,318 (1,380), link SRAM 72 (103), other data SRAM pins 17
(11). The write register offset of 30 ps took 327 buffers off the write
data at this stage.

On C31's legalized tree the pin buffer reaches the free root's buffer and
the hook root at 133 ps, through three trunk buffers over 163.5 um, and the
subtrees below the root start at 303 to 322 ps. The trunk and the long-wire
repeaters take a third of the insertion.

C31's global route stopped. Before its repair, setup read -77.1 ps and hold
-43.3 ps (S11: -47.8 and -12.4 ps); the hold repair, with the stage's
10 ps of margin, found 1,765 endpoints, the worst on the write registers'
inputs (``u_port[4].u_ingress.wr_start``), and added 2,814 buffers where
S11's added 1,065. The offset moved the write data's shortfall onto the
write registers' inputs, as the review's R1 expected, and more than the
tree stage saved. On the global routes, 15 tree drivers were over the
limit less 2 ps, seven of them still over after one sizing step, and the
stage stopped there.

C32: a shorter trunk
--------------------

C32 is C31 with trunk buffers up to 90 um apart and repeaters only on tree
wires over 100 um, to take delay out of the trunk. At the tree stage the
free registers read 351.8 ps (C31: 365.6 ps) and the stage added 2,529
hold buffers (setup -2.75 ps, hold +0.35 ps). At global route, setup read
-198.7 ps before repair (C31: -77.1 ps), and the repair ended at -52.6 ps
on port 5's data SRAM address with 1,478 endpoints failing; the run was
stopped in the hold repair that followed (2,126 endpoints). The longer
clock wires were estimated far faster at the tree stage than on their
routes, which set the registers' arrivals apart.

C33: no offset
--------------

C33 is C31 with the write registers' target at 0 and the drivers built to
the limit less 8 ps, with up to 14 rounds of sizing (seven were needed).
Its tree stage ended at setup +0.07 ps and hold +3.11 ps with 3,056 hold
buffers, 580 more than C31's, which is what the offset saved there. At
global route, setup read -199.1 ps and hold -70.6 ps before repair, and
the setup repair started from -119.3 ps at port 3's free map words, the
same endpoints as C31's worst (-77.1 ps), and ended with four endpoints
inside its 20 ps margin. The hold repair then found 2,901 endpoints, the
worst -70.6 ps at the scan input of an ingress entry register of port 2
(``u_port[2].u_ingress.entry[458]/SI``), a shift path between leaves, and
was stopped after 36 minutes.

C31's tree on global routes
---------------------------

C31's tree stage database was routed globally in a session of its own
(five rounds, overflow allowed, not timing driven) and every register and
SRAM clock pin timed at SS on placement estimates and on the global routes,
with the clock targets of the run (write registers +30 ps):

============================= ============= =============
At SS (ps)                    Estimate      Global routes
============================= ============= =============
base (mean of registers)      363.1         371.5
insertion (every flip-flop)   365.2         374.0
skew of the deviations        42.7          46.2
registers' deviation          -16.1 to 26.6 -18.0 to 28.2
write registers' deviation    -11.5 to 11.6 -6.2 to 16.7
data SRAMs' deviation         0.7 to 3.0    -5.2 to 10.0
============================= ============= =============

Pin by pin the global routes were 0.1 to 20.2 ps later (mean 8.8, standard
deviation 3.8), most in the ingress (10.6 on average). S11's tree read
66.9 ps of skew at its global route (record of the gated clock trees, C28),
so this tree takes the skew under 50 ps there; the mean stays about 24 ps
over 350 ps.

Hold at global route against the tree stage's estimate (C31's tree)
--------------------------------------------------------------------

C31's tree stage database (``4_1_cts.odb``) was read in three sessions of
its own at 4 threads, each routing it globally as the global route stage
does (25% layer adjustment, 50 congestion iterations, no repair), to find
where the hold at global route goes. Scripts and logs stayed on the machine.

On the tree stage's placement estimate, after its repair with 5 ps of
margin, 1,566 hold endpoints lay under 12 ps: 303 under 5 ps, 816 from 5 to
10 ps and 447 from 10 to 12 ps. On the global routes, hold read -43.3 ps
and setup -77.1 ps, and 1,765 endpoints lay under the stage's 10 ps of hold
margin. By class, with the number of them that had 10 ps or more on the
estimate:

=============================== ========= ================ ============ ============
Class (endpoint)                Endpoints 10 ps or more on Launch clock Capture
                                          the estimate     (mean shift) clock
=============================== ========= ================ ============ ============
register data inputs            670       433              +17.8 ps     +29.7 ps
data SRAM inputs                429       251              +17.4 ps     not read
scan inputs                     326       145              +18.4 ps     +25.2 ps
registers behind input ports    312       13               +9.4 ps      +11.5 ps
link SRAM inputs                28        15               +12.1 ps     not read
=============================== ========= ================ ============ ============

The shifts are the paths' start and the capture flip-flop's minimum clock
arrival over both corners, global routes less estimate. The data paths
moved by 0 to 3 ps on average; the clocks moved apart. The worst: port 4's
write registers (``wr_length``, ``wr_start``, ``wr_queue``) were clocked at
313.4 ps against 254.5 on the estimate, while their launching registers
(``read_index``) moved by +10.5 ps, so 55 ps of hold went.

Net by net at SS (largest wire delay from driver to sink):

=============== ===== ================= ================= ===================
Clock nets      Count Estimate (mean)   Global routes     Largest increase
=============== ===== ================= ================= ===================
leaf nets       1,701 1.2 ps            2.4 ps            +7.7 ps
upper levels    837   2.3 ps            3.1 ps            +28.0 ps
=============== ===== ================= ================= ===================

The largest increases are on long nets of the upper levels: the second
level of gate 177 (eight sinks over 88 um, 8.8 to 36.8 ps), gates 98 and 96
(87 um, +25 and +24 ps), the hook net (131 um, 9.3 to 31.7 ps) and a free
subtree net (74 um, 8.0 to 26.6 ps). Their guides lie on M5 and M6, as
planned, so the layers are the ones estimated; the estimate falls short on
the long wires of the upper levels by a factor of three to four, and each
subtree's sinks move with the long wires above them. The cause inside the
estimate (length of the route against the estimate's tree, or the
resistance under the double-width rule) was not traced further. C32, whose
trunk and repeater spans were longer, read -199 ps before the global
route's repair, which fits: shorter upper wires are the next tree design.

C34: upper levels within 60 um
------------------------------

C34 is W1's flow with the first two buffer levels above the leaves of every
tree grouped within 60 um (half-perimeter) as well as by eight, to shorten
the upper-level wires that the global routes time slowest, run from W1's
placement with spares at 4 threads. Its tree stage could not bring
``clkbuf_hook_1_3`` under the limit less 4 ps in ten rounds (58.2 ps); for
the measurement the stage was let go on past that (a scratch copy only).

==================================== =============== ===============
Figure                               W1 (C31's tree) C34
==================================== =============== ===============
free tree levels                     4               5
free registers at SS (estimate)      365.6 ps        376.2 ps
tree stage hold buffers              2,476           2,690
hold endpoints under 10 ps, estimate 1,119           885
setup before repair, global routes   -77.14 ps       -297.87 ps
hold before repair, global routes    -43.26 ps       -42.33 ps
hold endpoints under 10 ps, routes   1,765           1,616
upper-level nets, largest increase   +28.0 ps        +28.6 ps
==================================== =============== ===============

The long upper nets moved up to the gates' outputs (``entry_clk`` of port
2's ingress entries, 70 to 101 um, +22 to +29 ps) and the hook net stayed
(131 um, +26.6 ps); the mean rose by a level. C34 is not taken further.

By wire length, the global routes' wire delay over the estimate's on C31's
tree is 1.30 for upper-level nets under 40 um, 1.36 from 40 to 60 um and
1.46 above, and 2.28 and 1.95 for leaf nets under 20 um and from 20 to 40
um. The leaves route on the signal layers (gate 28's leaf net: M2 and M3
with some M1 and M4 in its guides), which the estimate, set to M5 to M7 for
every clock net, does not see. The few upper nets at three to eight times
their estimate make the shifts that cost hold. Their wire capacitance on
the global routes is 1.5 to 2.2 times the estimate's (hook net 22.6 to 34.2
fF, gate 177's second level 17.1 to 25.6 fF, gate 98's 17.6 to 32.6 fF, a
free subtree net 6.4 to 14.2 fF; a leaf net 8.9 to 9.7 fF), so these nets,
all under the double-width rule, take routes 1.5 to 2.2 times the
estimate's length, on M5 more than M6 and M7.

The double-width rule at global route
-------------------------------------

Further sessions routed C31's tree stage database globally (as above, 3 or
4 threads) with one change each to the rule or the clock layers:

=================================== ======= ======= ======= ======= ======= =======
On the global routes                As      Rule    Double  Rule on Rule on Clock
                                    built   removed width   the     the 49, on M6
                                                    only    49 long double  and M7
                                                            nets    width   only
                                                                    on the
                                                                    rest
=================================== ======= ======= ======= ======= ======= =======
setup before repair (ps)            -77.14  -38.61  -40.65  -95.76  -100.20 stopped
hold before repair (ps)             -43.26  -23.67  -21.49  -14.45  -21.21  stopped
hold endpoints under 10 ps          1,765   1,983   1,699   1,309   1,696   stopped
upper nets, largest increase (ps)   +28.0   +13.1   +7.2    +17.5   +15.1   stopped
upper nets, mean wire delay (ps)    3.12    3.15    2.88    3.11    2.91    stopped
gate 177's second level (ps)        36.8    13.6    13.3    18.6    11.5
gate 98's second level (ps)         31.7    9.9     8.2     8.0     6.7
hook net (ps)                       31.7    17.5    15.0    9.8     15.6
=================================== ======= ======= ======= ======= ======= =======

The rule is on 838 nets as built; "double width only" gives the same nets
M6 and M7 at 64 nm with the default spacing; the fourth keeps the double
width and spacing on 49 nets (pin, trunk, hooks, long-wire repeaters) and
takes it off the rest; the fifth gives the rest double width only. With the clock nets held to M6 and M7, the router
began to drop the rule net by net to relieve congestion (GRT-0273, 31 nets
in the first 20 minutes), and the session was stopped.

So at this utilization the double spacing on M6 and M7 sends the upper
levels round on M5 and costs the delay that unbalances the tree on the
routes. Double width alone gives the tree closest to its estimate (worst
upper net +7.2 ps) and the rule on the long nets alone the fewest hold
endpoints; each figure is one route, and the counts of hold endpoints do
not fall in the order of the wire delays, so they carry the noise of one
route. Setup before repair moves by tens of picoseconds between these
routes and is not a figure of the tree alone.

C35: no offset, double width only
---------------------------------

C35 is the committed flow with two changes drawn from the sessions above:
the write registers' target at 0 (no offset) and the rule on the upper
levels at double width on M6 and M7 with the default spacing. It ran from
W1's placement with spares at 12 threads (scratch copy; the committed table
and rule are unchanged), and its tree stage database was routed globally
and timed as above, with no repair.

====================================== =============== ===============
Figure                                 W1 (C31's tree) C35
====================================== =============== ===============
tree stage: setup, hold                -0.33, +3.16 ps -0.22, +3.22 ps
tree stage hold buffers                2,476           3,014
free registers at SS (estimate)        365.6 ps        365.6 ps
hold endpoints under 10 ps, estimate   1,119           999
setup before repair, global routes     -77.14 ps       -37.43 ps
hold before repair, global routes      -43.26 ps       -17.11 ps
hold endpoints under 10 ps, routes     1,765           1,128
upper nets, largest increase           +28.0 ps        +5.8 ps
leaf nets, largest increase            +7.7 ps         +8.2 ps
====================================== =============== ===============

Without the offset the tree stage adds 538 hold buffers (the write data's
shortfall comes back), and on the global routes 637 fewer endpoints fall
under the 10 ps margin, the worst hold is 26 ps better, and no upper net
moves by more than 5.8 ps from its estimate.

C35's global route stage (the committed stage, 12 threads, 949 s): the
repair added 1,181 hold buffers (W1: 2,814; S11: 1,065) and ended setup at
+3.22 ps; legalizing the repair's cells and routing their nets again cost
22.5 ps (-19.23 ps, under the stage's 30 ps guard; worst the data SRAMs'
address inputs of ports 1, 4 and 0); the slew rounds added one repeater and
then changed nothing, with no driver over the limit less 2 ps; the stage
ended at setup -19.23 ps and hold +0.18 ps.

Hold buffers of C35 by class, tree stage / added at global route (W1's in
brackets): write data 1,365 / 432 (791 / 517), scan inputs 278 / 282 (278 /
452), write registers' inputs 8 / 33 (58 / 987), other register inputs
1,272 / 340 (1,260 / 668), link SRAM 74 / 39 (72 / 98), other data SRAM
pins 17 / 81 (17 / 118); 3,014 / 1,207, 4,221 after global route (W1
5,316, S11 3,933).

C35's detailed route (12 threads, jemalloc, as the flow runs it) was
stopped at the end of the session at 90% of its second pass, with 16,979
violations (first pass 49,599; R9's first pass on P5's placement 47,629).

C35's table target and rule are the committed flow's since this record;
it is the design of the next whole run.

Findings
--------

- The tree of C31 meets the skew on global routes (46.2 ps at SS) and
  misses the mean (374.0 ps). The clock estimate of the tree stage agrees
  with the global routes within 20.2 ps at every pin, so the setup of -77.1
  ps before the global route's repair (S11: -47.8 ps) lies in the data
  paths' routes; C31's repair closed it with its 20 ps of margin.
- The write register offset saves about 580 hold buffers at the tree stage
  and costs more at global route, where the stage's 10 ps of hold margin
  falls on the write registers' inputs (C31: 2,814 buffers added there).
- Sizing, splitting and repeaters meet the slew limit on placement
  estimates, but the global routes read 15 drivers over the limit less 2
  ps (C31). Global route now sizes and adds repeaters in rounds of its
  own: on C31's tree database again (same repair, 2,814 hold buffers),
  three rounds sized 8, 6 and 1 drivers and repeated 4, 8 and 1, and the
  stage still stopped on two gate leaf drivers at 89.9 and 72.4 ps
  (``clkbuf_gate95_0_7``, ``clkbuf_gate171_1_0``), 41 minutes in. More
  rounds, or a larger margin at the tree stage, are the next step.
- C32 and C33 read about -199 ps before the global route's repair, C32
  with longer trunk spans and C33 with the drivers built to the limit less
  8 ps and no offset; their cause was not traced.
- The double-width, double-spacing rule on M6 and M7 doubles the worst
  upper-level wire delays at global route (+28.0 against +13.1 ps without
  it, +7.2 ps with double width alone) on C31's tree.
- The hold lost at global route comes from the clock, not the data: on
  C31's tree the long upper-level wires are three to four times slower on
  the global routes than on the tree stage's estimate (up to +28 ps a net
  at SS), and a subtree's registers move with them (port 4's write
  registers +59 ps against +10.5 for their launching registers). 1,765
  endpoints fall under the 10 ps margin there, 857 of them with 10 ps or
  more on the estimate.

Picture
-------

.. image:: clock_c31_cts.png

The cells of C31's tree on its tree stage database (``4_1_cts.odb``),
drawn by ``scripts/picture/draw_map.py`` in its clock view: tree buffers
blue, hook tree red, hook delays orange, SRAM clock buffers purple, clock
gates green (split gates included), the port buffer black, SRAMs dark
grey, other logic light grey.
