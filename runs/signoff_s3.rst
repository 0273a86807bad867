Sign-off checks on R10's route (run S3)
=======================================

S3 is a partial sign-off run on the first detailed route of the new
placement and clock tree: R10, which routed R8's global route (P5's
placement with the staging region, C7's tree through the clock gates and the
scan enable tree of P4). The timing ECO is not in it: E4 crashed on the way
out of its route (``timing_eco.rst``), so the final database was built with
``ECO=0``. The stages before the route ran the flow committed at bf88708;
the route, fill and GDS ran the flow of 7185c31, which differs from it in the
routing stages' threads and allocator and in the ECO stage only.

How it was run
--------------

In a clone at 7185c31 whose build folder held the databases of R8's chain
and R10's route, the final database, GDS and picture were made by
``make ECO=0 build/iba/6_final.gds picture`` with the earlier stages marked
as made (``make -o``), and then::

  signoff run signoff/iba.toml -j 10 --only placement,macros,grid,routing,antenna,drc,lvs,equiv,structure,corners,parasitics,slack,clocks,electrical --out build/signoff/s3

A run with ``--only`` is no sign-off (``SIGNOFF PARTIAL``). The run was
stopped after 1 h 28 min, so that the session could end between runs, with
``clocks`` and ``routing`` not finished: sign-off's timing audits run one at
a time, and the one for capture at SS had taken 23 minutes and that for func
at SS had run 7 when it was stopped. Clock slew at TT and port skew were
therefore not judged in S3. The checks left
out are those that the route does not change, and ``power``, ``ir``,
``gatesim``, ``rtl`` and ``crossings``, left out for time; ``exceptions``
alone took 66 minutes in S2. The project's own checks ran on the same final
database (``make own-checks``).

Results
-------

Finished checks, as the command printed them (notes shortened)::

  PASS  structure    6 of 6 items passed, 44 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 69 s
        note: compared only with scan_en = 0, test_mode = 0
  PASS  placement    4 of 4 items passed, 124 s
  PASS  grid         7 of 7 items passed, 1463 s
  PASS  lvs          7 of 7 items passed, 1997 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  macros       11 of 11 items passed, 2805 s
  PASS  drc          3 of 3 items passed, 2857 s
        note: the deck ran on 148 of the die's 736 windows; --seed draws others
        note: 107553 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  parasitics   3 of 3 items passed, 3422 s
  OPEN  electrical   16 of 19 items passed, 3422 s
        fail slew/func/SS: 64 pins over; worst u_port[3].u_ingress.wr_data[75]$_DFF_P_/SI 0.386 ns (at most 0.32), u_port[0].u_admission.hr[14]$_SDFFE_PP0P_/SI 0.377 ns (at most 0.32)
  OPEN  slack        43 of 54 items passed, 3426 s
        fail setup/func/SS: -0.035888 ns (at least 0), u_port[2].u_staging.count[1]$_SDFF_PP0_/QN to u_lanes.lane1_data[143]$_DFF_P_/D; 73 of 46753 endpoints miss, by 0.9055 ns in all
        fail hold/func/SS: -0.024805 ns (at least 0), u_port[3].u_ingress.entry[295]$_DFF_P_/QN to u_port[3].u_freemap.free_map[97]$_SDFF_PP1_/SI; 23 of 46750 endpoints miss, by 0.1779 ns in all
        fail hold/func/TT: -0.023777 ns (at least 0), ... 25 of 46750 endpoints miss, by 0.1615 ns in all
        fail hold/func/FF: -0.027307 ns (at least 0), ... 92 of 46750 endpoints miss, by 0.4624 ns in all
  PASS  corners      14 of 14 items passed, 3426 s

The slew items fail alike in shift and capture, the setup item in capture,
and the hold items in shift and capture, with the same figures. Setup and
hold equal those of the ECO stage's own extraction before its repair (E4),
to the picosecond.

What the figures say
--------------------

- Against S2 (old tree, old placement): hold from -108.7 ps at FF (1,513
  endpoints) to -27.3 ps (92), setup from -46.8 ps (105 endpoints) to -35.9
  ps (73), output setup from -19.6 ps to met, slew misses from 415 pins
  (worst 625 ps, on a scan enable net) to 64 (worst 386 ps, on scan
  inputs). These are without the timing ECO in both runs; E4's repair, on
  the same extraction, met setup and hold on estimates with 364 new or
  resized cells and 81 slew buffers.
- The worst setup path still ends on lane 1's data registers, now from port
  2's staging count, with port 4's ingress write data close behind
  (-33.4 ps).
- DRC (on sign-off's sample of windows), LVS, macros, grid and placement
  pass on the new placement, tree and scan enable tree, as they did on S2.
- The final database holds 124,503 standard cells and taps (fillers left
  out) of 17,924 um2; with the macros they fill 53.8% of the core (read off
  the database by a scratch script, not by a committed one).

Own checks on the final database::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS slvt-share SLVT 8.28% (9663 of 116753 standard cells)
  OWN PASS scan-shift 12 chains, 22416 flops, 1868 to 1868 flops, spread 0.00%, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles
  OWN FAIL clock-budget SS insertion mean 507.7 ps outside 250..350 ps; SS skew 66.9 ps not under 50 ps

Stage times
-----------

None of these runs started from an empty build folder, and they did not
all have the machine to themselves, so their sum is an estimate of a whole
``make signoff``, not a measurement:

============================ =========== ==================================
Stage                        Time        Run, and what shared the machine
============================ =========== ==================================
Synthesis, floorplan to pins about 7 min earlier runs (4 and 3 minutes)
Global placement             8:19        P5
Stitching, detailed place.   4:30        P5
Clock tree                   12:42       C7
Global route                 7:55        R8
Detailed route               1 h 52 min  R10, 3-thread tests for 40 min
Extraction for the ECO       0:58        E4
ECO repair and route         about 35    E4, crashed at its end
Fill, final views, GDS       4:44        S3
Sign-off, all checks         2 h 13 min  S2 (S3's subset: over 57 min)
============================ =========== ==================================

Without the ECO the stages add up to about 2 h 35 min before sign-off and
4 h 50 min with S2's sign-off time; the ECO as in E4 adds about 36 minutes,
so a whole run would take about 5 h 25 min, over the five hours aimed at. The router's 1 h 52 min is the largest part that the flow sets.

Clock arrivals
--------------

The clock budget check times every register and macro clock pin (22,430)
on its own extraction of the final database, one corner at a time. Offsets
from the mean:

====== ========= ======= ======= ======= ======= ======= ===============
Corner Mean (ps) Min     1st pc. Median  99th    Max     Port registers
====== ========= ======= ======= ======= ======= ======= ===============
SS     507.7     -37.6   -27.6   +0.7    +22.5   +29.3   within 17.1
TT     389.7     -29.3   -19.1   -0.2    +18.2   +32.7   within 13.6
FF     322.7     -25.6   -14.4   -0.6    +16.3   +34.2   within 13.4
====== ========= ======= ======= ======= ======= ======= ===============

Against S2's tree (mean 415.7 ps, skew 179.5 ps at SS) the skew fell to 66.9
ps and the spread between the 1st and 99th percentiles to 50 ps; port
registers lie within 30 ps of the mean at every corner. The skew is still
over 50 ps: the latest pins are port 1's ingress write registers behind
their write gate (``clknet_leaf_16`` of ``u_port[1].u_ingress.u_write_gate``),
whose registers lie in two groups, and the earliest port 2's ingress write
data. The insertion is 158 ps over the window of 250 to 350 ps: on C7's
estimates the path to a free register runs through the port buffer and a
BUFx24 (135 ps), six root delays that wait for the gated branches (150 ps)
and seven BUFx12 levels (270 ps).

Layout
------

.. image:: layout_s3_final.png

Coloured by port and unit as in the README's picture: staging (olive) in its
stripes on the lane side, each port's ingress, admission and free map (dark)
under its SRAMs. The clock view draws the tree's cells over grey logic: port
buffer and root delays black, hook buffers red, hook delays orange, SRAM
clock buffers purple, clock gates green, buffers of the gated branches cyan
and of the free tree blue:

.. image:: clock_s3_final.png
