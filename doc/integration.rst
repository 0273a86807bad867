Srirangam-IBA integration notes
===============================

The switch carries twelve copies of ``iba``, one for each group of six 100GbE
ports. Each copy abuts its six MACs on the south edge and sends cells across
the channel to the forwarding pipeline on two lanes. These notes give what
the top level must do around a copy.

Reset and ready
---------------

A copy can be reset alone while its MACs and the pipeline run on.

- Hold ``rst_n`` low for at least 8 ``clk`` cycles. Both edges are
  synchronized inside, so ``rst_n`` may come from any source in the ``clk``
  domain or from an asynchronous one.
- ``ready`` is low from the fourth ``clk`` edge that samples ``rst_n`` low.
  While it is low, every MAC holds its credit count at zero and the
  pipeline holds both lane credit counts at zero and discards any packet
  left open on a lane.
- After ``ready`` rises, the block grants each MAC its initial credits (8,
  or 12 on port 0) as one pulse a cycle, and the pipeline grants its lane
  credits again (up to 32 a lane). Each port discards beats until the next
  ``start`` and returns their credits, so a MAC that was mid-packet resumes
  at its next packet.
- Drive ``bist_start`` high during reset to run the memory self-test after
  it. ``ready`` then rises about 2,600 cycles later, after ``bist_done``.
  The block reads ``bist_start`` through the same depth of registers as
  ``rst_n``, so it must be steady for the last few cycles before ``rst_n``
  rises.
- Time both pins as asynchronous inputs, for example with a false path to
  each. The timing models give them a pin and its capacitance but no setup
  or hold arc, because each feeds a synchronizer stage and the block keeps
  its own wire from the pin to that stage within 500 ps, ignoring clock
  latency.

Pin order
---------

All MAC, lane and scan pins are on the south edge on M5, in the order of the
interface note (Srirangam-IBA interface, section Pins): MAC 0 to MAC 5, lane
0, lane 1, ``scan_in``, ``scan_out``, inputs before outputs inside a group,
each bus from bit 0 in the west. The clock, reset, test and status pins are
on the west edge on M4, with ``clk`` at mid-height. The Srirangam-IBA pin
order table lists every pin with its edge, layer, centre and width as read
from the final layout, and ``make pin-order-check`` compares the layout with
the interface note, pin by pin.

A neighbour abuts the pin order as follows:

- Each south pin is an M5 shape 0.024 um wide and 0.192 um deep, from the
  die's south edge (y = 0) up, on an M5 track between the M5 power straps.
  Pins are at least three tracks (0.144 um) apart. A neighbour meets each
  pin at its x on M5 and keeps the block's order from west to east.
- Each MAC group takes about 31.3 um of the edge, MAC 0 from x = 2.172 um,
  with MAC 5 ending at 191.004 um. Lane 0 and lane 1 take about 58 um each,
  from 191.196 to 307.596 um, and the scan pins the last 5 um, to
  312.732 um. The group table of the pin order table gives the exact first
  and last pin of each group.
- The west pins are M4 shapes 0.024 um wide and 0.192 um deep from x = 0,
  2.16 um apart: ``clk`` at y = 112.332 um, then ``rst_n``, ``scan_en``,
  ``test_mode``, ``bist_start``, ``bist_done``, ``bist_fail`` and ``ready``
  going south to 97.212 um.

The LEF that the build writes with the other hand-off views carries the same
pins.

Power grid and bumps
--------------------

The grid runs from M1 rails and M2 followpins through M5, M6 and M7 straps to
M8 and M9 meshes, which carry power only. The Srirangam-IBA grid description
gives each layer's straps (width, spacing, pitch, offset, direction), the
vias between layers and the bump map, as read from the final layout and
checked against the flow's settings and the sign-off feed points. Signals
use M1 to M7 only.

The top level feeds the grid through bumps alone:

- Bumps sit on a 50 um grid in the block's coordinates, 6 columns by 5 rows,
  with the south-west bump at (32.464, 12.320) um. VDD and VSS alternate in
  both directions with VDD at the south-west corner, 15 bumps a rail. The
  map moves with each copy of the block.
- Each bump lands on a 16 um square pad centred on it. The pad joins the M9
  straps of its rail under it, with feed points every 2 um along each
  strap's centre line (12 or 16 a bump). It also covers M9 straps of the
  other rail, to which it must not connect. The landing straps of each bump
  are in the bump map of the grid description.
- The M9 straps run north to south, 1.6 um wide, VSS at x = 4.66 um and VDD
  at x = 9.66 um, then every 10 um. M8 runs east to west on the same
  pattern in y. Over the block, M8 and M9 carry power only.

Sign-off fed the grid at exactly these feed points, 228 a rail, and nowhere
else.

Power and IR
------------

The figures below are from sign-off run S11, ``make signoff`` from an empty
build folder and the database of release 1.2; the run record IR drop at peak
load, run S11 has the drop map and the worst instances.

- Power is 121.5 mW at TT on the peak workload's fill window (all six ports
  writing back-to-back while both lanes drain). The twelve SRAMs draw
  71.4 mW of it: their Liberty views give 37.2 mW, and 34.2 mW is the plan's
  estimate of 4.5 mW a data SRAM and 1.2 mW a link SRAM, which sign-off adds
  on top. The power figure and the drop are therefore estimates.
- The static drop inside the block is 1.50% on VDD (10.5 mV at 0.7 V) and
  1.27% on VSS (8.9 mV), against 2.4% of the supply at peak power.
- At 1.25 times peak power the drop is 1.87% on VDD and 1.59% on VSS,
  against 3%. Static drop is linear in the currents, so these are the
  figures at peak power scaled by 1.25.

The block was solved with ideal supplies at its bumps. The top level's own
drop from the package to the bumps adds to these figures.

Clock
-----

``clk`` enters on the west edge on M4 at mid-height and is the only clock.
A BUFx24 beside the pin drives a trunk of buffers common to every register,
which feeds the register tree and a branch of its own for the deeper clock
gates and the 12 SRAMs; the branch is delayed to the registers' mean. Of
the 228 clock gates, the 170 that drive one level of leaves hang in the
register tree. A data SRAM whose inputs lack setup slack on the routed
extraction gets one more buffer ahead of its clock pin. The port
budgets count from that mean arrival, not from the pin. A top level must
therefore launch into the MAC and lane inputs, and capture the outputs,
with its own clock delayed by the block's insertion delay. On the routed
database of run S11 (release 1.2, the tree of run C25) the mean insertion
is 373.7 ps at SS, 298.9 ps at TT and 259.7 ps at FF, with a skew of 81.6 ps
at SS, and the port registers lie within 25.3 ps of the mean (the project's
clock check). A top level must
take the figure from the hand-off views of the database it receives.

From release 1.3 on, every mode's SDC limits the clock-path transition to
60 ps (``set_max_transition -clock_path``), and the hand-off SDCs carry the
limit for the top level. The block's own check reads the slew at every pin
of its tree at SS, TT and FF. Release 1.2's tree reached 145.1 ps at SS on
the output nets of its one-level clock gates, so the limit holds only for
databases of release 1.3.

Spare cells
-----------

From release 1.3 on, the block holds 93 groups of spare cells (two SDFHx1,
NAND2, NOR2, NAND3, NOR3, AOI21, OAI21, XOR2, two INVx2 and a BUFx2, all
LVT, with one TIELOx1 whose net holds every input low), 1,209 cells and
173.6 um2, spread over the standard-cell area by its cell density. They are
named ``spare_<group>_<cell>``, their outputs are open, their clocks are
tied low, and they are on no scan chain. ``scripts/spares/spare_list.tcl``
writes their instance, master and location from a database, for a
metal-only change that cuts an input from its tie and wires the cell in.

Scan
----

Twelve chains run from ``scan_in[i]`` to ``scan_out[i]``, each of 1,868
flip-flops, with their pins at the east end of the south edge. They are
stitched after placement, each in a stripe of the core, and reordered after
the clock tree so that flip-flops on one leaf of the tree follow each other.
The chain description written with the netlist gives each chain's order and
polarity (the ASAP7 scan flip-flops have inverting outputs). ``test_mode``
high bypasses the reset synchronizer. ``scan_en`` high opens every clock gate
and shifts at up to 100 MHz. It must change only between shift clocks, since
it reaches all 22,486 scan pins through a buffer tree of four levels.

Memory self-test
----------------

Holding ``bist_start`` high during reset runs the self-test of all twelve
SRAMs once reset ends. ``ready`` stays low until ``bist_done`` rises, about
2,600 cycles later, and ``bist_fail`` then reports the result. The test
passed in simulation of the final netlist of run S11 (2,566 cycles).

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/handoff/``:

=================================== ==========================================
File                                Contents
=================================== ==========================================
``iba.gds``                         layout, SRAMs as empty cells
``iba.lef``                         abstract, M1 to M7 blocked over the block,
                                    VDD and VSS straps on M8 and M9 as pins
``iba_slow.lib``, ``iba_fast.lib``  timing models at SS and FF, each written in
                                    a session with only its corner loaded
``iba_nominal.spef``                parasitics from the platform's single
                                    extraction corner
``iba.v``, ``iba_pg.v``             final netlist, without and with supply pins
``iba_<mode>_<corner>.sdc``         stand-alone constraints for each mode
                                    (func, shift, capture) and model corner
=================================== ==========================================

The views of release 1.2 were built from the final database of run S11
(``make handoff``, then ``make handoff-check`` and ``make handoff-faults``)
after S11's sign-off run had ended, in S11's clone, with the hand-off
scripts of S11's commit, which the release commit keeps.

Timing models and constraints
-----------------------------

The models are written from the functional SDC without its driving cells and
port loads, so that neither is counted twice, and ``write_timing_model`` leaves
out the 5% derates and the clock uncertainty (30 ps setup, 8 ps hold). They are
nominal, and the top level applies its own margins (figures below).

The models give ``rst_n`` and ``bist_start`` a pin and its capacitance but
no setup or hold arc. Both feed synchronizer stages, and the only
requirement on them is the block's own bound of 500 ps from the pin to that
stage, ignoring clock latency (Reset and ready). ``write_timing_model``
would turn that bound into a single-cycle setup against ``clk`` at the
capturing register (-234.6 ps on ``rst_n`` at SS on S7's database), a
requirement the block does not have.

The SDCs source nothing and give each port budget as a number from the clock
edge at the port. It is the budget plus the arrival at the register nearest
the mean arrival for an input, and minus it for an output, using the late
arrival for ``-max`` and the early one for ``-min``. The numbers hold for the
database they were written from only. ``flow/handoff_sdc.tcl`` writes them.
With ``scan_en`` held at 1 on a clock gate's SE pin, OpenSTA passes no rising
edge through the gate, and the 18,688 registers behind the 228 gates lose
their clock. The shift files therefore take the arrival from the functional
mode, and hold the 2,439 pins that ``scan_en`` reaches (scan flip-flops and
the first buffers of branches without a gate) rather than the port, leaving
the gates' SE pins free. A tool that passes the clock through a gate held open
may hold the port instead.

``make handoff-check`` compares each view with the block, and
``make handoff-faults`` shows each check failing on a broken copy (15 cases,
run on S11's views). On S11's database every check passes:

- The LEF matches the final DEF in layer and rectangle for all 1,458 signal
  ports, blocks M1 to M7 over the die, and has supply pins on all 22 M8 and
  31 M9 straps of each net.
- The models match OpenSTA on the hand-off netlist and SPEF at their own
  corner: 1,684 setup, 1,684 hold and 2,396 clock-to-output arcs, setup and
  hold within 0.01 ps and clock-to-output within 4.4 ps. ``rst_n`` and
  ``bist_start`` have no arc, and reach their first stage at least 345.2 ps
  inside the 500 ps bound at SS (338.4 ps with the SDC's derates) and
  421.6 ps at FF. Against the block with the SDC's derates and clock
  uncertainty, the SS model's setup constraints are 51 to 60 ps, its hold
  constraints 30 to 38 ps and its clock-to-output delays 28 to 39 ps smaller
  (FF: 44 to 50, 23 to 29 and 18 to 24 ps).
- Each of the six SDCs, read alone with the netlist and SPEF, gives S11's
  sign-off slack at every endpoint to 0.01 ps (setup +13.6 ps and hold
  +16.9 ps at SS, hold +5.2 ps at FF; shift clocks both edges at all 22,430
  register and SRAM clock pins).
- There is no TT model or SDC.

The pin order (``build/iba/pin_order.txt``), the bump map
(``build/iba/bumps.txt``) and the scan chain description
(``build/iba/scan_chains.txt``) are written by the flow beside the database.

Open items
----------

Release 1.2 is signed off: sign-off passes every check on run S11's
database, with setup +13.6 ps at SS, hold +5.2 ps at FF and no pin over a
limit. The clock insertion is 373.7 ps and the skew 81.6 ps at SS against the
plan's about 300 ps and under 50 ps (the project's clock check); clock slew
and port skew pass sign-off. The top level takes the insertion from the
hand-off views. Release 1.1 (run S8, 393.1 ps and 54.5 ps) remains buildable
from its commit.
