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
- ``ready`` falls 4 cycles after ``rst_n`` falls. While it is low, every MAC
  holds its credit count at zero and the pipeline holds both lane credit
  counts at zero and discards any packet left open on a lane.
- After ``ready`` rises, the block grants each MAC its initial credits (8,
  or 12 on port 0) as one pulse a cycle, and the pipeline grants its lane
  credits again (up to 32 a lane). Each port discards beats until the next
  ``start`` and returns their credits, so a MAC that was mid-packet resumes
  at its next packet.
- Drive ``bist_start`` high during reset to run the memory self-test after
  it. ``ready`` then rises about 2,600 cycles later, after ``bist_done``.

Pin order
---------

All MAC, lane and scan pins are on the south edge on M5, in the order of the
interface note: MAC 0 to MAC 5, lane 0, lane 1, ``scan_in``, ``scan_out``,
each bus from bit 0 in the west. The clock, reset, test and status pins are
on the west edge on M4, with ``clk`` at mid-height. The pin positions are in
the LEF that the build writes with the other hand-off views.

Power grid and bumps
--------------------

The grid runs from M1 rails and M2 followpins through M5, M6 and M7 straps to
M8 and M9 meshes, which carry power only. Bumps sit over the block at a 50 um
pitch with VDD and VSS alternating in both directions. The build writes the
bump map beside the grid: its origin, the rail of each bump and the landing
pad on M9. The top level must place its bumps on that map. Signals use M1 to
M7 only.

The static drop inside the block is held to 2.4% of the supply at peak power,
which is 3% at 1.25 times peak power. The top level's own drop adds to this.

Scan
----

Twelve chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched
after placement, each in a stripe of the core, and reordered after the clock
tree so that flip-flops on one leaf of the tree follow each other. The chain
description written with the netlist gives
each chain's length and polarity (the ASAP7 scan flip-flops have inverting
outputs). ``test_mode`` high bypasses the reset synchronizer, and ``scan_en``
high shifts at up to 100 MHz.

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
``iba_func.sdc`` and the others     the constraints of the three modes
=================================== ==========================================

The views were first built from the final database of run S2, which has
no timing ECO, so they carry that database's hold and slew misses. In
them, the clock-to-output of ``lane0_valid`` at the smallest load is 617 ps
in the SS model and 370 ps in the FF model, so each model holds its own
corner's delays.

The timing models are written from the functional SDC without its driving
cells, because the model would otherwise count the clock port's driving cell
into every arc. The SDCs source the sign-off helper that counts port budgets
from the mean clock arrival at the registers, so a top level reads the timing
models rather than these files. The pin order (``build/iba/pin_order.txt``),
the bump map (``build/iba/bumps.txt``) and the scan chain description
(``build/iba/scan_chains.txt``) are written by the flow beside the database.
