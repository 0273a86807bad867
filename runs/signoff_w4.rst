Run W4: the port arbiter's second repair, whole run
===================================================

W4 lays out the port arbiter of commit 2bd1c58, which ranks eligible ports
by deficit level and refills with every grant to a port with no deficit
left, together with W3's repairs (POOL limit loaded with the write, SRAM
check derates). Its flow is W3's with the ECO hand-over text held once in
``flow/eco_handover.tcl`` (commit 1338924) and, from its second start, a
second setup repair at global route (commit 2b6c6f6). The machine is W3's
kind (Debian 13, OpenROAD 26Q2, 15 cores). Beside W4 it ran W3's sign-off
run (8 threads), the bench builds of the arbiter's repair and sign-off's
bench, mutant and coverage checks on the new RTL (4 threads).

First start: stopped at the global route's guard
------------------------------------------------

The first start was ``make gds`` in a clone of commit 339c727 with an
empty build folder. Synthesis gave 33,067 um2 of chip area against W3's
33,178. The tree stage ended at setup -1.55 ps, TNS -3.31 ps and hold
+3.30 ps on estimates, with 2,939 hold buffers (W3: +0.26, -1.72 and
3,090). Global route then stopped on its guard::

    worst slack max -150.58
    [INFO RSZ-0046] Found 1140 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1354 hold buffers.
    setup after the repair 12.70 ps, after its legalization -31.56 ps
    Error: route_global.tcl, 51 legalizing the repair cost 44.3 ps of setup

Before its repair the stage read -150.58 ps (W3: -36.67 ps), worst on
port 3's free map. The repair met +12.70 ps (setup margin 20 ps) and added
1,354 hold buffers (W3: 919). Legalizing the repair's cells moved them by
up to 9.1 um, and the guard, set for W1R's case (+3.3 to -1448.9 ps), read
a 44.3 ps loss against its 30 ps.

The stopped database (``5_1_grt_failed.odb``), read with the stage's
global routes and the flow's SDC, has its twelve worst endpoints in port
3's free map. The worst, at -31.56 ps, runs from ``g_word[7].word[28]``
through the free-bit search chain (ten AO32x1 in a row) to
``g_word[5].word[7]``:

- an AOI211x1 drives 11.9 fF at 195 ps of slew (77.6 ps of cell delay and
  13.1 ps of wire);
- a BUFx6f (``place14214``) drives 16 loads, 39.2 fF, and the wire to the
  path's NAND2 takes 69.6 ps, reaching it at 212.6 ps of slew;
- the launch clock arrives at 412.3 ps and the capture clock at 355.4 ps,
  57 ps apart inside one free map (21.6 ps of it given back as clock
  reconvergence pessimism).

Both wires grew once the repair's cells had been legalized around them.
The stage now repairs setup once more on the legalized routes when the
first legalization costs more than the guard, legalizes that repair's
cells in turn, and reads the guard on the second result against the first
repair's. A legalization within the guard leaves the stage as it was.

Second start: port registers off the mean after global route
------------------------------------------------------------

The build folder of the first start was moved under the working
checkout's build link, and the stamps' paths were rewritten from the clone
to the checkout (their checksums were unchanged, ``md5sum -c`` passed on
each). The rewrite made the stamps newer than the stages' outputs, so make
started again from synthesis and cleaned its results; the second start is
therefore a whole run of commit 2b6c6f6's flow from synthesis, in the
working checkout. Synthesis gave the same cell counts, and the tree stage
the same figures, as the first start.

Global route took 1,853 s. The second repair pass did what it was for::

    legalization 1: setup after the repair 12.70 ps, after its legalization -31.56 ps
    legalization 2: setup after the repair 12.70 ps, after its legalization 20.15 ps
    clock slew round 0: 6 sized up, 0 split, 4 repeated, 116559 cells held
    clock slew round 1: 0 sized up, 0 split, 1 repeated, 116569 cells held
    setup before the slew rounds 20.15 ps, after -2.85 ps

The stage ended at setup -2.85 ps (lane 1's data) and hold -19.23 ps at
FF, on port 4's input registers (``in_data``). The detailed route took
2,184 s and ended with 0 violations; its extraction read -58.97 ps of
setup and -24.34 ps of hold (W3: -57.96 and -5.71), and the first ECO
round's repair ran (409 s).

The hold miss led to the clock arrivals. On port 4's path at FF the clock
passes ``clkbuf_route_1``, a repeater of the slew rounds, between
``clkbuf_port`` and the subtree, 33 ps, and arrives at 314.7 ps against
276.0 ps at port 0's ``in_data[69]``. Clock arrival at every register,
read at SS on placement estimates after the tree stage and on the stage's
global routes, against the mean of 22,430 registers, in ps off the mean
(worst of each group):

====================== ============ ============ ============ ============
Registers              W4 tree      W4 global    W3 tree      W3 global
====================== ============ ============ ============ ============
Mean arrival           356.2        383.2        371.0        398.4
Lane 0                 -5.9, +7.7   -10.0, +31.2 -3.9, +15.0  -7.6, +20.5
Lane 1                 -8.0, +29.4  -9.7, +54.5  -3.6, +15.0  -8.1, +20.5
Port 4 inputs          -5.5, +7.6   -13.7, +31.3 -9.0, +16.2  -9.3, +20.1
Port 5 inputs          -5.6, +4.3   -14.0, +24.6 -3.7, +4.2   +1.2, +19.0
====================== ============ ============ ============ ============

Sign-off holds port registers within 50 ps of the mean, and W3 read 25.1
ps there at sign-off with one repeater at global route. Lane 1 at +54.5 ps
would fail it. The run was stopped in the first ECO round's route, and the
rounds no longer repeat an upper-level driver (commit 780103b); the
tree stage runs again because ``clock_common.tcl`` joined its stamp.

Third start
-----------

Started from the tree stage at commit 780103b. The tree stage gave the
same figures as before (setup -1.55 ps, hold +3.30 ps). Global route took
1,864 s; the second repair pass ran as in the second start, and the slew
rounds, now without repeaters, cost nothing::

    legalization 2: setup after the repair 12.70 ps, after its legalization 20.15 ps
    clock slew round 0: 6 sized up, 0 split, 116559 cells held
    setup before the slew rounds 20.15 ps, after 20.15 ps

The stage ended at setup +20.15 ps, TNS 0 and hold -5.57 ps. Four upper
level drivers stay over the rounds' 58 ps bound at SS on global routes
(``clkbuf_long_12`` 70.6 ps, ``clkbuf_port`` 66.2 ps, port 4's write gate
60.7 ps, ``clkbuf_hooks`` 58.2 ps); the clock-path slew check judges them
on the final extraction. Port registers off the mean arrival at SS on the
stage's global routes (mean 381.4 ps), worst of each group: lane 0 +13.9
ps, lane 1 +37.2 ps, port 4's inputs +14.1 ps, port 5's +7.4 ps, the other
ports' inputs within -9.9 and +8.2 ps.

Detailed route and end of the run
---------------------------------

The next session ran ``make route`` on the third start's global route. The
detailed route took 2,402 s at 12 threads and ended with 0 router
violations. Its extraction (``flow/eco_extract.tcl``) was read by a private
script that loads it the way the first ECO round does (placement estimates
underneath, the flow's SDC read again), before any repair::

    worst slack max -27.96
    worst slack min -12.02
    tns max -545.84

The second start's detailed route read -58.97 ps and -24.34 ps there. Port
registers off the mean arrival at SS on the extraction (mean 372.6 ps),
worst of each group: lane 1 +36.3 ps, lane 0 +15.4 ps, port 4's inputs
+15.2 ps, port 0's -20.9 ps; every group is within sign-off's 50 ps.

The run ends here. The port arbiter was changed again in commit f8ddd93
(ranks of 256 bytes in place of the 1024-byte level), so W4's netlist is
not the RTL's, and W5 lays the new RTL out from synthesis.

Not run or not checked
----------------------

- The ECO rounds, GDS and sign-off of the third start: W4 has no sign-off
  run.
- The port registers' arrival was read by a private script on global
  route estimates and on the detailed route's extraction; sign-off's port
  skew on the final extraction is the judge.
