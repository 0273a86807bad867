Run W5: the port arbiter by deficit rank, whole run
==================================================

W5 lays out the port arbiter of commit f8ddd93, which takes the eligible
port of the highest deficit rank (steps of 256 bytes), together with the
earlier repairs of release 1.3 (refill rule, POOL limit loaded with the
write, SRAM check derates). Its flow is W4's third start's. The run is
``make gds`` in the working checkout, from an empty build folder, on the
machine of W3 and W4 (Debian 13, OpenROAD 26Q2, 15 cores). Beside it ran
the third start of W4's detailed route (12 threads, until W5's placement)
and sign-off's function checks on the new RTL (8 threads).

Synthesis and placement
-----------------------

Synthesis took 197 s and gave 33,132 um2 of chip area (W4: 33,067 um2).
The stages from the floorplan to the spare cells took 606 s. Setup on
placement estimates, before the tree:

============================ ========= ==========
Stage                        W5 (ps)   W4 (ps)
============================ ========= ==========
Detailed placement, WNS      -26.59    -57.16
Detailed placement, TNS      -152.63   -4,315.33
============================ ========= ==========

The new arbiter ranks each port by a registered 8-bit thermometer of its
deficit and compares the ranks pairwise, so its decision logic starts from
registers that settle while the staging heads are formed. Placement gives
no sign that the lane paths got longer.

First start: stopped in the tree stage
--------------------------------------

The tree stage stopped on its own check after ten rounds of clock-path
slew repair::

    clock slew: 0 drivers sized up, 1 over 56.0 ps at the largest size
    clock slew: 1 drivers split or repeated
    Error: cts.tcl, 768 clock slew over 56.0 ps after sizing: {clkbuf_free_2_10 74.392242}

``clkbuf_free_2_10`` drives level-1 buffers of the free register tree,
which are BUFx24s, so the stage does not split it (a twin loads the net
above it) and gives it one repeater a round to its farthest sink. After
seven such rounds it was still over the bound, at 74.4 ps. The first
start's log does not give its slew in the earlier rounds; the second start
read 181.6 ps before any repeater (below).

The stage now splits a driver after all once two repeaters have not
brought it under the bound, and it prints the drivers that are over in
each round.

Second start
------------

Started from the tree stage with that change (``make gds``; the stages
before it were reused). The rounds read::

    clock slew: over {clkbuf_free_2_10 181.582047} {clkbuf_free_2_22 117.791275} ... (5)
    clock slew: over {clkbuf_free_2_10 172.185165} {clkbuf_free_3_2 95.412041} ... (6)
    clock slew: over {clkbuf_free_2_10 159.020096} {clkbuf_free_3_2 69.251869} ... (4)
    clock slew: over {clkbuf_free_3_2 66.866745} {clkbuf_free_3_3 59.472851}
    clock slew: 0 drivers sized up, 0 over 56.0 ps at the largest size

So ``clkbuf_free_2_10`` was at 181.6 ps at its largest size before any
repeater, and the split brought it under the bound in the third round. The
level-3 drivers above it went over as their loads grew, and two rounds of
repeaters and sizing brought them back.

The stage ended at setup -0.46 ps, TNS -0.50 ps and hold +3.41 ps on
estimates, with 3,110 hold buffers (W4: -1.55 ps, +3.30 ps, 2,939).

Global route took 1,376 s and ended at setup -13.43 ps, TNS -18.43 ps and
hold -2.57 ps. Two drivers stay over the global route's 58 ps clock slew
bound (port 1's write gate 65.9 ps, ``clkbuf_port`` 64.0 ps). The detailed
route took 2,171 s and ended with 0 router violations. The first ECO round
read its extraction before repair at setup -15.71 ps, TNS -62.74 ps and
hold -10.92 ps (W4: -27.96 ps, -545.84 ps, -12.02 ps), and its repair took
406 s. The end of the session stopped the run in that round's route.

Not run or not checked
----------------------

- The ECO rounds' routes, GDS and sign-off. The run goes on from the first
  ECO round (``make signoff SIGNOFF_FLAGS=--record``).
- The port registers' arrival has not been read on W5.
