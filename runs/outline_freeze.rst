Outline at RTL freeze
=====================

Run P3 fixed the outline from the placed P2 netlist and ran the flow again from
the floorplan through placement and ``make flow-check``.

Derivation
----------

The plan asks for cells, taps and macros to fill 52% of the core, on an outline
of about 1.4:1 with the long side south. P2's placed database gives the areas
(``scripts/check_floorplan.tcl``)::

  ok   utilization 59.2% (cells 16725 um2, macros 18865 um2, core 60130 um2; ...)

- Cells and taps 16,725 um2 plus macros 18,865 um2 give 35,590 um2, so the
  core must be 35,590 / 0.52 = 68,442 um2.
- At 1.4:1 that is 309.6 x 221.1 um.
- The core height must be a multiple of 2.16 um (eight rows), where the rows
  meet the M4 tracks of the SRAM pins. We take 816 rows (220.32 um).
- The width is then 68,442 / 220.32 = 310.6 um, or 5,752 sites (310.608 um).
  The ratio is 1.41:1.

The die adds the 2.16 um margin on each side (314.928 x 224.640 um). The
macro script derives the band from the core. Six data SRAMs of 33.25 um and two
back-to-back gaps of 0.54 um leave three channels of 36.68 um, against 29.80 um on
the first floorplan. The data SRAMs stand at y = 138.24 um and the link SRAMs
at y = 95.04 um, which leaves 92.9 um of rows below the macro band for the
ingress band. The bump map grows from 6 x 4 to 6 x 5 bumps at the same 50 um
pitch and stays centred on the die.

``check_floorplan.tcl`` now holds the placed utilization to 52% within one
point. On P2's database, whose outline is the old one, it fails as it should::

  FAIL utilization 59.2% (cells 16725 um2, macros 18865 um2, core 60130 um2; 52% +/- 1)

Results
-------

============================== ============ ============
Figure                         P2           P3
============================== ============ ============
Core                           289.98 x     310.608 x
                               207.36 um    220.32 um
Channels between SRAM pairs    29.80 um     36.68 um
Placement density target       0.61         0.54
Global placement WNS           +28.44 ps    +27.67 ps
Placed WNS (SS, ideal clock)   -2.11 ps     +17.27 ps
Placed TNS                     -2.83 ps     0
Placed design area             35,589 um2   35,638 um2
Utilization                    59.2%        52.1%
South edge M5 tracks free      91.5%        91.5%
============================== ============ ============

.. image:: layout_p3_placed.png
   :alt: P3 placed, cells coloured by port and unit, SRAMs in grey

Every floorplan and scan check passed on P3, and the func and capture SDCs
were clean on the placed netlist (``check_setup``).
