First full pass: routing, GDS and sign-off
==========================================

Runs R4 (global route), R5 (detailed route) and S1 (the whole sign-off run)
take C3's clock tree database to GDS. The timing ECO stage was written and
tried on R4's database during R5, but it was not run on the routed database,
so the final database of S1 was built with ``make signoff ECO=0`` from the
detailed route alone.

R4: global route
----------------

The stage ran unchanged in 944 s with no overflow. As in R2, the routed
wires of the gated clock branches moved hold far from the placement
estimate, and hold is not repaired at this stage::

  worst slack max -131.24
  worst slack min -149.87
  ...
  worst slack max -44.16
  worst slack min -90.89

The worst setup endpoint after the stage is the head of scan chain 0
(``u_bist.start_delay[0]/SI`` from ``scan_in[0]``), which is timed at 1 GHz in
the flow SDC only.

R5: detailed route
------------------

R3 had been stopped at 33 GB. With about 16,000 fewer instances the router's
memory followed the same course, so it depends on the die and its grid
rather than on the cell count. R5 was run with 8 threads on an otherwise idle
machine and finished clean::

  [INFO DRT-0199]   Number of violations = 46114.
  [INFO DRT-0199]   Number of violations = 6353.
  [INFO DRT-0199]   Number of violations = 4779.
  [INFO DRT-0199]   Number of violations = 220.
  [INFO DRT-0199]   Number of violations = 21.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 15:48:14, elapsed time = 02:05:33, memory = 42785.83 (MB), peak = 47593.04 (MB)

The stage took 8,009 s. The peak of 47.6 GB left 60 MB of the machine's
memory free, so the detailed route must run alone. The signal wires total
1,277,665 um with 1,365,632 vias, nothing above M7. M2 end-of-line keep-out
was the largest group of markers after the first pass (15,132 of 46,114).

Extracted timing
----------------

The ECO's extraction step (``flow/eco_extract.tcl``, 76 s) was run by hand on
R5's database, and OpenSTA read the SPEF at both corners. Its figures match
sign-off's to within 0.1 ps:

============================ ============= ============= =============
Figure                       R4 estimate   R5 extracted  S1 sign-off
============================ ============= ============= =============
Setup WNS at SS              -44.16 ps     -46.83 ps     -46.83 ps
Setup TNS at SS              -157.88 ps    -2,217 ps     -2,217 ps
Hold WNS at SS               --            -100.74 ps    -100.74 ps
Hold WNS at FF               -90.89 ps     -108.70 ps    -108.70 ps
Hold endpoints at SS, FF     --            721, 1,831    705, 1,513
============================ ============= ============= =============

The hold misses are the ones that R1 and R2 showed at global route, so the
placement estimate of the gated clock branches is what is wrong, not the
global route. The worst paths end on registers behind the ingress clock gates
of port 4 and in the staging of port 1.

S1: sign-off
------------

``make signoff ECO=0 SIGNOFF_FLAGS=--record`` filled the routed database,
wrote the GDS and started every check. Results as printed before the run
was stopped:

=========== ======= ==================================================
Check       Result  Figure or note
=========== ======= ==================================================
lock        pass
design      pass
bench       pass    14 of 14 items
coverage    pass
mutants     open    25 of 30 (bar 26), listed in ``signoff/pending``
gatesim     pass    22 runs on both netlists
size        pass
structure   pass
equiv       pass
rtl         pass
crossings   pass
placement   pass
macros      pass
grid        pass
antenna     n/a     the kit has no antenna rules
lvs         pass    metal and vias traced to the cells' pins; ASAP7 has
                    no LVS deck
drc         pass    148 of the 736 windows; 104,907 markers in 16 rules
                    that stock blocks also break, not judged
power       pass    131 mW on the fill window (44.5 to 1078.5 ns)
ir          pass    VDD 1.65%, VSS 1.80% worst-case static drop
parasitics  pass
corners     pass
slack       fail    hold -100.7 ps (SS) to -108.7 ps (FF), setup -46.8 ps
electrical  fail    415 pins over the 320 ps slew limit at SS
=========== ======= ==================================================

The IR report excerpt at peak load (``build/signoff/iba/ir/VDD.log`` and
``VSS.log``)::

  Net                : VDD
  Worstcase voltage: 6.88e-01 V
  Average IR drop  : 4.51e-03 V
  Worstcase IR drop: 1.16e-02 V
  Percentage drop  : 1.65 %

  Net                : VSS
  Worstcase IR drop: 1.26e-02 V
  Percentage drop  : 1.80 %

The SRAM power is only what their Liberty gives, so power and drop are
estimates.

What is open
------------

- The timing ECO (``make eco``) on R5's database, then a new sign-off run.
  Its repair step on R4's estimates needed 1,431 hold buffers for 1,604
  endpoints. It also runs the detailed route again, which needs the whole
  machine.
- The slew misses on the scan enable buffers are left to the same ECO.
- S1 did not end. It was stopped after 2 h 20 min, during the timing audit
  of shift mode at SS, which had run for over 25 minutes. Routing, clocks,
  sdc, constrained, exceptions, levels, goals, faults and record gave no
  result, ``runs/signoff.csv`` was not written, and the own checks that
  ``make signoff`` runs afterwards did not run on the final database.

.. image:: layout_s1_final.png
