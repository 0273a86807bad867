Sign-off run S8: make signoff from an empty build folder at 4ffb4a3
===================================================================

S8 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
4ffb4a3 with an empty build folder, on this machine: every stage from
synthesis to GDS, both ECO rounds included, then the whole sign-off run with
the own checks beside it. Against S7 (``signoff_s7.rst``) the flow runs the
second ECO round on the extraction of the first round's route (commit
6470d9b, runs E10 and E11 in ``timing_eco.rst``), and ``signoff/pending`` is
empty, so every sign-off item was judged without a pending row. The clone
sat beside the project's checkout, so sign-off's lock check compared the
limits. From placement to the first ECO round, hand-off sessions on S7's
database (2 to 3 threads) ran beside it; after the GDS, S8's own hand-off
views (4 threads) and, 24 minutes into sign-off, the release run R1.1
(``release_1_1.rst``). S8's database is the database of release 1.1.

Stage times
-----------

From the flow's ``logs/runtime.txt`` (seconds):

================================ ======== =========================================
Stage                            Time     Notes
================================ ======== =========================================
Synthesis                        183      106,905 cells
Floorplan, scan, macros, pins    14
Grid                             92
Global placement                 260
Scan stitching                   2
Detailed placement               162
Clock tree                       682      C19's tree, 3,392 hold buffers
Global route and repair          730      1,013 hold buffers, no overflow
Detailed route                   1,531    12 threads, 0 violations, 20.3 GB peak
Extraction for the ECO           51
ECO repair, first round          234      75 slew buffers (43 nets), 62 resized, 14 buffers and 2 clones for setup, 54 hold buffers
ECO route, first round           1,333    1,092 nets, 142 router markers left in the DEF session
ECO join, first round            163
Extraction, second round         49
ECO repair, second round         222      setup -10.91 ps before, 3 slew buffers, 12 resized, 7 buffers, 1 hold buffer
ECO route, second round          654      171 nets, 0 router markers, 21.1 GB peak
ECO join, second round           168
Fill and final views             210
GDS                              22
Sign-off and own checks          6,277    the routing check alone 6,265 s
Whole run                        13,040   3 h 37 min 20 s
================================ ======== =========================================

The second round added 1,093 s to the flow (E11: about 19 minutes). The
detailed route gave 1,255,693 um of wire against S7's 1,255,710 um from the
same global route at the same thread count, so the router does not repeat
exactly here, and the first ECO round then repaired slightly different
paths from S7's (1,092 nets against 1,109).

Verdicts
--------

Seconds are from the start of the sign-off run::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  design       14 of 14 items passed, 65 s
  PASS  bench        14 of 14 items passed, 73 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     5 of 5 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 120 s
  PASS  grid         7 of 7 items passed, 270 s
  PASS  placement    4 of 4 items passed, 288 s
  PASS  gatesim      22 of 22 items passed, 290 s
  PASS  mutants      2 of 2 items passed, 430 s
  PASS  lvs          7 of 7 items passed, 593 s
  PASS  macros       11 of 11 items passed, 1160 s
  PASS  drc          3 of 3 items passed, 1217 s
  PASS  power        3 of 3 items passed, 1296 s
  PASS  rtl          6 of 6 items passed, 1298 s
  PASS  crossings    7 of 7 items passed, 1943 s
  PASS  ir           2 of 2 items passed, 2603 s
  PASS  parasitics   3 of 3 items passed, 2781 s
  PASS  electrical   19 of 19 items passed, 2782 s
  PASS  slack        54 of 54 items passed, 2784 s
  PASS  corners      14 of 14 items passed, 2784 s
  PASS  exceptions   3 of 3 items passed, 5930 s
  PASS  constrained  26 of 26 items passed, 5930 s
  PASS  clocks       15 of 15 items passed, 5931 s
  PASS  sdc          29 of 29 items passed, 5932 s
  PASS  routing      5 of 5 items passed, 6265 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS iba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds S8's figures.

Slack and electrical
~~~~~~~~~~~~~~~~~~~~

From sign-off's report (``report.json`` of the run)::

  setup/func/SS      0.013324 ns (at least 0), u_port[4].u_scheduler.positive[1]$_SDFFE_PP0P_/QN
                       to u_port[4].u_data.u_ram/addr_in[5]
  output_setup/func/SS 0.054681 ns, u_lanes.lane0_data[225]$_DFF_P_/QN to lane0_data[225]
  hold/func/FF       0.005094 ns, u_port[1].u_ingress.wr_data[168]$_DFF_P_/QN to u_port[1].u_data.u_ram/wd_in[168]
  hold/func/TT       0.012046 ns
  slew/func/SS       0 pins over; worst _119713_/C2 0.2935 ns (at most 0.32)
  capacitance/func/SS 0 pins over; worst _118893_/Y 17.3 fF (at most 23.04)

======================== ============== ============== ==============
Sign-off figure          S6             S7             S8
======================== ============== ============== ==============
Setup at SS              +14.9 ps       -6.7 ps        +13.3 ps
Hold at FF               -27.5 ps       +4.9 ps        +5.1 ps
Hold at TT, SS           --             +12.0, +18.2   +12.0, +18.2
Output setup at SS       --             +65.6 ps       +54.7 ps
Pins over a limit        8              0              0
Worst slew at SS         434.0 ps       314.3 ps       293.5 ps
======================== ============== ============== ==============

The setup path of S7's miss (port 4's scheduler to its data SRAM's address)
is still the worst, now at +13.3 ps. The second round read it at -10.91 ps
on the extraction of the first round's route and repaired it to +20.3 ps in
its own session, with 12 cells resized and 7 buffers; sign-off read 7.0 ps
less on the routed result, within the round's margin.

Clock, power and layout
~~~~~~~~~~~~~~~~~~~~~~~

- Clock slew 35.8 ps at TT (at most 60 ps), port skew 25.1 ps at SS (at most
  50 ps); mean arrival 393.2 ps at SS, 317.0 ps at TT, 277.3 ps at FF.
- Power 133.8 mW on the fill window (71.5 mW in the SRAMs); static drop VDD
  1.60% (11.2 mV), VSS 1.35% (9.4 mV) against 2.4% (``ir_peak_s8.rst``).
- Routing: 0 violations, 0 shorts, 0 of 117,475 nets open, nothing above M7;
  1,255,957 um of wire. DRC: 0 violations on 148 of 736 windows, 107,093
  markers in the 16 rules that stock blocks break too. LVS: 0 shorts, 0 of
  117,477 nets open.
- 114,203 placed cells, 53.5% utilization, SLVT 9.55% of standard cells.

``layout_s8_final.png`` and ``clock_s8_final.png`` (made by
``scripts/picture``) show S8's final database; they match S7's pictures, as
only the ECO's few hundred cells differ.

Own checks
----------

From ``build/iba/logs/own_checks.log``, run beside sign-off::

  OWN PASS trace-case 2 chains traced through an inverter and a buffer, as expected
  OWN PASS xprop 75 control bits known for 32 cycles after an 8-cycle reset, with and without BIST
  OWN PASS slvt-share SLVT 9.55% (10906 of 114203 standard cells)
  OWN PASS scan-shift 12 chains, 22416 flops, 1868 to 1868 flops, spread 0.00%, every chain reproduced its pattern
  OWN PASS bist-netlist bist_fail 0, bist_done after 2566 cycles
  OWN FAIL clock-budget SS insertion mean 393.1 ps outside 250..350 ps; SS skew 54.5 ps not under 50 ps,
    latest u_port[1].u_ingress.entry[742]$_DFF_P_/CLK on net clkbuf_gate17_net_0_5
    (SS mean 393.1 skew 54.5 ports ±+23.2; TT mean 317.0 skew 46.9 ports ±+22.3; FF mean 277.3 skew 46.3 ports ±+22.0 ps)

The clock check fails as in S7 (the tree is C19's in both): the mean
insertion is 43 ps over the plan's range at SS and the skew 4.5 ps over 50
ps; at TT and FF the skew is under 50 ps. ``make signoff`` therefore ends
with exit status 2 after sign-off's PASS. The cause and the three tree
designs tried are in ``clock_tree_own.rst``.

Not checked or not traced
-------------------------

- The first ECO round's route again left router markers in its DEF session
  (142; S7: 134), and the stage does not stop on them. The second round's
  route, which routes the nets of the first round's wires again where it
  repairs, ended with 0, and sign-off's routing, DRC and LVS checks found
  nothing on the final database. Why the first session keeps its markers
  was not traced: on S7's files, the objects of one marker (an M3 short
  between VSS and ``scan_enable_buf_net_0_947``) were not found in the wire
  that the session wrote for that net.
- Sign-off's DRC ran on 148 of the die's 736 windows, its default sample.
- Hand-off sessions ran beside S8 from placement on, so its stage times
  are those of a shared machine.
