Placement: staging on the lane side
===================================

Run P5 holds the staging registers of the six ports on the lane side, as the
plan places them, and repeats the clock tree and global route stages of C6
and R7 on the result (runs C7 and R8).

Cause
-----

In S2 the worst setup path ran from port 0's staging to lane 1's data
register (-46.8 ps), and lane output setup missed by 19.6 ps. The placer had
put the staging registers beside the data SRAMs (centroids at y of 135 to
145 um) and lane 1's data registers at y of about 119 um, so every lane 1
output drove about 120 um down to its pin. The staging registers and their
gated clock trees also filled the channels between the SRAMs, where the
global router detoured the clock (run R7).

Fix
---

``flow/place_regions.tcl``, sourced by ``flow/place_global.tcl`` before global
placement, puts the 3,252 staging registers (1,184 um2) in a region of twelve
stripes of eight rows, from the first lane pin to the east core edge (x of
191.2 to 312.8 um, y of 30.2 to 79.9 um), with free stripes of the same
height between them. The stripes hold 40% register area. Only registers can
join the region's group, since the flat netlist names no combinational cell
by its unit.

A solid region over the same area was tried first. Global and detailed
placement keep every other cell out of a region whatever its type, so the
staging and lane multiplexers and the lane output buffers were pushed out of
it, and the lane outputs doubled back (-88.3 ps, TNS -1,431 ps at placement).
The lane unit is left out of the region for the same reason.

Results at placement
--------------------

================================= ============== ============== ==============
At SS, placement estimates        P4 (no region) solid region   P5 (stripes)
================================= ============== ============== ==============
Worst setup slack                 +17.27 ps      -88.30 ps      -1.58 ps
TNS                               0              -1,431.15 ps   -5.60 ps
Slew and capacitance violators    12             38             0
SRAM read to staging              +611.6 ps      +440.9 ps      +454.2 ps
Staging to lane unit              +21.4 ps       -82.1 ps       +85.5 ps
Lane registers to lane pins       +17.3 ps       -88.3 ps       +114.8 ps
Global route overflow             0              not finished   0
Global route wire length          1.297 m        --             1.325 m
================================= ============== ============== ==============

The new worst path runs inside port 0, from its queue's ready flags to its
data SRAM's address (-1.58 ps). The SRAM read data is now the one long wire,
as planned, with about 450 ps to spare. The solid region's global route was
stopped at its ninth extra iteration while still removing overflow.

The picture ``layout_p5_placed.png`` shows the stripes (olive) east of the
ports' ingress, above the lane unit (pink).

Clock tree and global route
---------------------------

C7 and R8 repeat the stages of C6 and R7 on P5. With the staging and its
clock trees out of the channels, the clock arrivals on the global routes
follow the placement estimate, and hold on the global routes is close to met.
Arrivals are the late arrival of every register and SRAM clock pin at SS:

========================================== ============== ==============
At SS                                      C6 and R7      C7 and R8
========================================== ============== ==============
Hold endpoints after the tree              2,618          3,350
Hold buffers                               3,171          4,144
Clock range, placement estimates           464 to 568 ps  543 to 605 ps
Clock skew, placement estimates            104 ps         63 ps
Clock skew, global routes                  186 ps         73 ps
Clock, 1st to 99th percentile, global      110 ps         38 ps
Setup WNS at global route, before repair   -115.73 ps     -48.22 ps
Hold WNS at global route                   -113.89 ps     -20.87 ps
Setup WNS after the stage                  -26.81 ps      -5.67 ps
Setup TNS after the stage                  -592.74 ps     -14.91 ps
Hold WNS after the stage                   -126.03 ps     -14.58 ps
Global route stage                         about 14 min   475 s
========================================== ============== ==============

The latest registers on the global routes are those of port 1's ingress
write gate (up to 635.5 ps against a mean of 588.8 ps), whose registers lie
in two groups, by the ingress and by the SRAM. The write gates also set the
insertion: in C7's balance port 4's write gate came 144.4 ps late before any
delay, and the free tree was delayed by six BUFx12 at its root (free
registers at 529.6 ps, midpoint of early and late, against 396.2 ps before).

Not run: detailed route, extraction and sign-off on P5's placement.
