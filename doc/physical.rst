Srirangam-IBA physical design
=============================

``iba`` is laid out flat in ASAP7 on a core of 310.608 x 220.32 um, with the
twelve SRAMs in a band along the north edge and the logic below and between
them. The flow is a sequence of OpenROAD scripts in ``flow/``, one for each
stage, driven by ``flow/flow.mk``. Each stage writes its database to
``build/iba`` and reruns only when its own scripts or the database before it
change. These notes give the sizes that the scripts use and where each one
comes from. The figures of each run are in ``runs/``.

Outline
-------

The outline was set at RTL freeze from the placed netlist, so that standard
cells, taps and macros fill 52% of the core:

- Cells and taps took 16,725 um2 and the macros 18,865 um2, so the core needs
  35,590 / 0.52 = 68,442 um2, or 309.6 x 221.1 um at 1.4:1.
- The core height is a multiple of 2.16 um, where the 0.27 um rows meet the
  M4 tracks of the SRAM pins. We use 816 rows (220.32 um) and 5,752 sites
  (310.608 um), a ratio of 1.41:1.
- The die adds 2.16 um on each side and is 314.928 x 224.64 um.

``scripts/check_floorplan.tcl`` holds the placed utilization to 52% within one
point, as part of ``make flow-check``.

Macro band
----------

The data SRAMs stand in one row under the north edge, ports 0 to 5 from west
to east, and each link SRAM stands directly below its data SRAM, flush with
its pin edge. Port 2k is mirrored (FN) and port 2k+1 is not (N), so both pin
edges of a pair face the channel between them. Pairs stand back to back, 0.54
um apart.

============================= ============ =====================================
Item                          Value        Derivation
============================= ============ =====================================
Data SRAM                     33.25 x 84   ``fakeram7_256x256``
Link SRAM                     8.36 x 42    ``fakeram7_256x32``
Channel between a pair        36.68 um     (310.608 - 6 x 33.25 - 2 x 0.54) / 3
Data SRAM row                 y = 138.24   top row of the core on the 2.16 grid
Link SRAM row                 y = 95.04    one link height and 1.2 um below
Keep-out around each SRAM     2.16 x 1.08  pin access and SRAM hold buffers
Rows below the band           92.9 um      ingress, admission and lanes
============================= ============ =====================================

Every SRAM pin is on the vertical M4 edge that faces its channel, and the
clock pin is at the top of that edge.

Power grid and bumps
--------------------

The grid is built by ``flow/pdn.tcl`` over the whole core. M1 rails and M2
followpins feed the rows, and the SRAMs' M4 supply bars are joined by the M5
straps that cross them.

====== ========= ============== ========= =====================================
Layer  Width     VDD to VSS     Pitch     Use
====== ========= ============== ========= =====================================
M5     0.12 um   0.072 um       5.4 um    rows, SRAM pins, pin band
M6     0.288 um  0.096 um       5.4 um    joins M5 to M7
M7     0.544 um  4.856 um       10.8 um   joins M6 to M8
M8     1.6 um    3.4 um         10.0 um   mesh, power only
M9     1.6 um    3.4 um         10.0 um   mesh, bumps
====== ========= ============== ========= =====================================

The M5 pitch leaves 91.5% of the south edge's M5 tracks free for pins. The
V6 and V8 arrays are given a cut pitch (0.078 and 0.114 um), because the
default arrays break the via spacing rules.

Bumps sit on a 50 um grid centred on the die, VDD and VSS alternating in both
directions, which gives 6 x 5 bumps (15 a rail). ``flow/bump_map.tcl`` writes
each bump's 16 um pad and its feed points, every 2 um along each M9 strap of
its rail under the pad, to ``build/iba/bumps.txt``. ``flow/bump_sources.tcl``
turns them into ``signoff/bumps.toml``, so that the drop analysis feeds the
grid at the bumps alone.

Clock tree
----------

``flow/cts.tcl`` builds the tree itself rather than with OpenROAD's tree
builder, whose binary tree had seven buffer levels below its root (run C8 in
``runs/clock_tree_own.rst``). Target latencies by clock group come from
``constraints/clock_targets.csv`` (release 1.3 plan). Clock wires are
estimated with the mean resistance and capacitance of M5 to M7.

- A BUFx24 beside the ``clk`` pin drives a trunk of BUFx24s at most 60 um
  apart, which ends halfway between the root buffer at the centre of the
  free registers and the root of the hook tree at the centre of the hooks,
  and feeds both. The trunk is common to every register (run C17).
- Each tree is built by splitting its sinks at the median along the longer
  side of their box: leaves of at most 24 pins within 30 um, each driven by a
  BUFx12f at its centre, then BUFx16fs over groups of eight, until the root
  drives at most four buffers (the free registers: four levels) or a clock
  gate at most eight (one or two levels). All clock buffers and the clock
  gates are SLVT.
- The clock gates are moved to the centre of their registers and sized to
  ICGx4, or ICGx8DC for a one-level gate with more than three leaves. A
  one-level gate with more than four leaves is split in two on the same
  enable, each half at the centre of its leaves, the second fed from the
  nearest register tree buffer of the same level. Each SRAM clock pin gets
  a BUFx12 beside it. The SRAMs and the gates with one level of their own
  hang on the register tree; the other gates and the SRAMs hang on a small
  tree of BUFx24s (the hook tree).
- Any tree wire longer than 70 um from its driver to a sink gets a BUFx24
  halfway.
- Every tree driver is sized to the clock-path slew limit less 4 ps at SS,
  split, or given a repeater, before and after the balance.
- The constraints are read again with the tree built. The free tree's
  subtrees two levels below its root are delayed to within about 10 ps of
  the latest. Each hook is then delayed until its registers' mean arrival at
  SS is at its group's target, within 12 ps; a hook that is late with no
  delay of its own moves one level up the hook tree, and if hooks are still
  late the free tree is delayed at its root. If the mean is then below 290
  ps, delay buffers go in front of the pin buffer. Last, every leaf whose
  registers' deviation is more than 15 ps early gets a BUFx2 for each 20 ps
  (runs C15 to C19).
- Scan chains are reordered along the leaves, with the leaves of the write
  registers together.

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the mean arrival at the registers. Setup and hold
are then repaired at SS and FF together, with 5 ps of hold margin. The
legalized database is written, and mirroring runs in a session of its own
(``flow/cts_mirror.tcl``).

Routing
-------

Signals and the leaves of the clock tree route on M2 to M7; the clock nets that drive tree cells route on M5 to M7 at the default width and spacing, because the kit forbids M6 and M7 wires of an even multiple of the minimum width (the release 1.3 plan's rule is left out, see the plan's section *Changes after the first whole run*). M8 and M9 carry the supply
meshes only. Global routing keeps the platform's 25% reduction on each
signal layer and stops on any overflow, keeping the congested database for
inspection. Slew, setup (with 20 ps of margin) and hold (with 10 ps, at SS
and FF) are repaired once more on the global routes; with the tree of run
C13 the hold repair took 658 buffers, where with the old trees it made no
progress (runs R1, R6 and R12). The timing ECO (``flow/eco.tcl``) then
repairs slew, setup and hold on the detailed route's extraction, read over
placement estimates so that every net it changes is estimated again, with 20
ps of setup margin and 5 ps of hold margin, and routes the whole repaired design again in a session read from
DEF (``flow/eco_route.tcl``), whose wires are replayed into the repaired
database (``flow/eco_join.tcl``). Before it repairs, the first round reads every clock net at SS on the
extraction (``flow/eco_clock_slew.tcl``): a net over the clock-path slew
limit less 2 ps gets the next larger driver, or, where its driver is at its
largest size, a twin of that driver beside it (with the delay buffers that
feed the driver alone) that takes the half of its loads farther away; the
rounds after it read the new tree on their extraction. The same scripts run a second time on the
first round's route, since the nets that a round changes are read on
placement estimates, and a third time, which repairs only if its extraction
misses setup or hold at either corner and otherwise changes nothing. After the ECO, ``flow/finish.tcl`` fills the rows with plain filler
cells (decap cells can break spacing to routed wires) and writes the final
database, DEF and netlist. The GDS is streamed by KLayout with the platform's
layer map, with each cell kept as an instance of its library layout. The
SRAMs have no layout and stay empty.

Spare cells
-----------

``flow/spares.tcl`` places 93 groups of spare cells after detailed placement
(``3_4_spares.odb``), shared among 30 by 30 um bins of the core by their
standard-cell area. A group holds two scan flip-flops (SDFHx1), NAND2, NOR2,
NAND3, NOR3, AOI21, OAI21, XOR2, two INVx2 and a BUFx2, all LVT, with every
input, clock and scan pin tied to the group's TIELOx1 and every output open.
The spares are dont_touch, off ``clk`` and off the scan chains; the later
stages keep them. ``make spare-list`` writes ``doc/spare_cells.csv``
(instance, master, lower-left corner, orientation) from the final database.

A metal-only ECO reads that list and takes, for each new gate, the nearest
spare of the needed function to the pins that it must join (Manhattan
distance from the group's corner to the centre of those pins). In the
routed database it cuts the spare's inputs from the tie, connects its pins
to the nets by incremental global route and detailed route of those nets
only, and leaves every base layer as it is. A spare flip-flop also needs
its clock from the nearest leaf net of its clock group and a place on a
scan chain, or stays off the chains with the reason written down. The ECO
itself is a later release.

Stages
------

========== ======================== ===========================================
Target     Script                   Database
========== ======================== ===========================================
synth      ORFS synthesis           ``orfs/results/asap7/iba/base/1_2_yosys.v``
floorplan  ``floorplan.tcl`` to     ``2_1_floorplan.odb`` to ``2_5_pins.odb``
           ``pins.tcl``
place      ``place_global.tcl`` to  ``3_1_global.odb`` to ``3_3_place.odb``,
           ``place_detail.tcl``,    ``3_4_spares.odb``
           ``spares.tcl``
cts        ``cts.tcl``,             ``4_1_cts_legal.odb``, ``4_1_cts.odb``
           ``cts_mirror.tcl``
route      ``route_global.tcl``,    ``5_1_grt.odb``, ``5_2_route.odb``
           ``route_detail.tcl``
final      ``finish.tcl``           ``6_final.odb``, ``.def``, ``.v``
gds        KLayout                  ``6_final.gds``
signoff    all of the above         then ``signoff run`` and ``own-checks``
========== ======================== ===========================================

``make signoff`` starts from a clean checkout. It regenerates the bump sources,
runs every sign-off check with 8 jobs and then the project's own checks, and
fails if either fails.
