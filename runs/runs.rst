Runs
====

Every run of the flow that decided something. Timing is at SS (setup) and at
SS and FF (hold), from the flow's own reports at the stage reached, with
estimated parasitics before routing and extracted ones from R5 on. Cell area counts standard cells and taps.
Utilization counts cells, taps and macros over the 68,433 um2 core (60,130 um2
for P1 and P2). R3 was stopped at 30% of the router's first pass, and its DRC
figure is the router's count of markers at that point. R5's DRC figure is the
router's final count, and S1's, S2's, S3's, W2's and W3's are sign-off's drc check (W2's in the 148 of 736 windows that it ran on). S3
ran only some of sign-off's checks (``signoff_s3.rst``), and S5 only DRC, LVS and
antenna. E6's figures are E5's repair, which it routed again.

===== ============== ========= ========== ========= ========== ===== ========== ===========
Run   Stage reached  WNS (ps)  TNS (ps)   Hold WNS  Overflow   DRC   Cell area  Utilization
                                          (ps)                       (um2)
===== ============== ========= ========== ========= ========== ===== ========== ===========
P1    placement      -23.48    -630.44    not run   not run    --    16,645     59.1%
P2    placement      -2.11     -2.83      not run   not run    --    16,725     59.2%
P3    placement      +17.27    0          not run   not run    --    16,773     52.1%
C1    clock tree     -55.43    -565.0     -199.09   not run    --    stopped    --
C2    clock tree     -1.45     -2.87      -30.27    not run    --    19,113     55.5%
R1    global route   -31.51    -31.5      -132.94   0          --    stopped    --
R2    global route   -29.55    -238.77    -90.26    0          --    19,151     55.6%
R3    detailed route not timed not timed  not timed 0          9,369 19,151     55.6%
C3    clock tree     -2.16     -2.16      -16.02    not run    --    18,085     54.0%
R4    global route   -44.16    -157.88    -90.89    0          --    18,119     54.0%
R5    detailed route -46.83    -2,217     -108.70   0          0     18,119     54.0%
S1    sign-off       -46.83    -2,217     -108.70   0          0     18,119     54.0%
E1    ECO, stopped   +0.04 est 0 est      +5.0 est  --         --    --         --
S2    sign-off       -46.83    -2,217     -108.70   0          0     18,119     54.0%
E2    ECO, stopped   +0.04 est 0 est      +5.0 est  --         --    --         --
E3    ECO, stopped   +0.04 est 0 est      +5.0 est  --         --    --         --
P4    placement      +17.27    0          not run   not run    --    16,609     52%
C4    clock tree     stopped   --         --        not run    --    --         --
C6    clock tree     +2.30     0          -11.11    not run    --    17,821     54%
R6    global route   stopped   --         -113.89   0          --    --         --
R7    global route   -26.81    -592.74    -126.03   0          --    17,852     54%
M1    detailed route stopped   --         --        0          9,890 --         --
P5    placement      -1.58     -5.60      not run   not run    --    16,592     52%
C7    clock tree     +0.38     0          +2.25     not run    --    17,914     54%
R8    global route   -5.67     -14.91     -14.58    0          --    17,919     54%
R9    detailed route stopped   --         --        0          5,446 --         --
R10   detailed route -35.89    -905.52    -27.31    0          0     17,924     54%
E4    ECO, crashed   +0.05 est 0 est      +5.0 est  --         2     --         --
S3    sign-off, part -35.89    -905.5     -27.31    0          pass  17,924     54%
E5    ECO            +0.05 est 0 est      +5.0 est  --         2     --         --
S4    sign-off       -22.0     -86.9      -20.9     --         fail  --         --
E6    ECO route      +0.05 est 0 est      +5.0 est  --         0     --         --
S5    sign-off, part --        --         --        --         pass  --         --
C12   clock tree     +0.23     0          +3.10     not run    --    17,582     53.3%
R11   global route   -5.51     -11.27     -37.49    0          --    17,589     53.3%
C13   clock tree     -1.06     --         +3.07     not run    --    17,691     53.4%
R12   global route   +9.47     0          -2.55     0          --    17,752     53.5%
C14   clock tree     +0.89     --         +1.88     not run    --    --         --
R13   global route   +2.71     0          -10.49    0          --    17,797     53.6%
R14   detailed route -1.78     -1.90      -6.07     0          0     17,752     53.5%
E7    ECO            +20.1 est 0 est      +5.0 est  --         0     --         --
C15   global route   -3.18     -3.18      -22.76    0          --    17,705     53.4%
C16   global route   +15.46    0          -36.08    0          --    17,660     53.4%
C17   global route   +5.76     0          -1.78     0          --    17,675     53.4%
C18   clock tree     stopped   --         --        not run    --    --         --
R15   detailed route -13.02    -15.37     -5.70     0          0     17,675     53.4%
C19   global route   -0.94     -0.94      -2.42     0          --    17,698     53.4%
R16   detailed route -18.59    -121.48    -1.85     0          0     17,698     53.4%
E8    ECO, sign-off  +12.5     0          -1.4      --         0     --         --
E9    ECO repair     +21.2 est 0 est      +5.0 est  --         --    --         --
S6    sign-off       +14.9     0          -27.5     --         pass  17,541     53.5%
S7    sign-off       -6.71     -13.79     +4.94     0          pass  17,491     53.5%
REL1  release        -6.71     -13.79     +4.94     0          pass  17,491     53.5%
E10   ECO, sign-off  +6.57     0          +5.30     --         0     --         --
E11   ECO, sign-off  +6.57     0          +5.30     --         0     --         --
S8    sign-off       +13.32    0          +5.09     0          pass  17,492     53.5%
REL11 release        +13.32    0          +5.09     0          pass  17,492     53.5%
C24   clock tree     -2.34     -2.90      +3.53     not run    --    17,505     53.1%
C25   clock tree     -1.55     -3.70      -0.33     not run    --    17,530     53.2%
S9    sign-off       -1.52     -1.52      +2.33     0          pass  17,354     53.3%
E12   ECO repair     +21.1 est 0 est      +5.0 est  --         --    --         --
S10   sign-off       -6.79     -13.4      +5.07     0          pass  17,372     53.3%
E13   ECO repair     +22.5 est 0 est      +5.0 est  --         --    --         --
E14   ECO repair     +22.5 est 0 est      +5.0 est  --         --    --         --
E15   ECO repair     +20.0 est 0 est      +5.0 est  --         --    --         --
E16   ECO, sign-off  +15.77    0          -0.20     --         0     --         --
E17   ECO, sign-off  +15.68    0          +4.93     --         0     --         --
C28   global route   -20.93    -56.17     -6.95     0          --    17,603     53.3%
S11   sign-off       +13.61    0          +5.20     0          pass  17,375     53.3%
REL12 release        +13.61    0          +5.20     0          pass  17,375     53.3%
RPA   detailed route -23.88    -88.17     -1.25     0          0     --         --
RPB   detailed route -23.88    -88.17     -1.25     0          0     --         --
C29   clock tree     stopped   --         --        not run    --    --         --
C30   clock tree     stopped   --         --        not run    --    --         --
C31   clock tree     -0.33     -0.55      +3.16     not run    --    --         53.4%
C31   global route   stopped   --         -43.26    --         --    --         --
C32   clock tree     -2.75     -32.76     +0.35     not run    --    --         --
C32   global route   -52.61    -1,072.6   -44.77    --         --    --         --
C33   clock tree     +0.07     --         +3.11     not run    --    --         --
C33   global route   +17.49    --         -70.61    --         --    --         --
W1    clock tree     -0.33     -0.55      +3.16     not run    --    --         53.4%
W1    global route   -1,523.24 -53,753.11 -21.07    --         --    --         53.7%
C35   clock tree     -0.22     -0.22      +3.22     not run    --    --         53.4%
C35   global route   -19.23    -43.21     +0.18     --         --    --         53.6%
W2    clock tree     +0.26     0          -1.72     not run    --    --         53.6%
W2    global route   +10.01    0          +1.91     0          --    --         53.8%
W2    detailed route -16.66    -181.51    -2.58     0          0     --         --
W2    sign-off       -4.93     -8.78      +2.30     0          160   17,966     53.8%
C36   clock tree     +0.26     0          -1.72     not run    --    --         53.6%
C36   global route   -15.06    -24.61     -0.36     0          --    --         53.8%
W3    clock tree     +0.26     0          -1.72     not run    --    --         53.6%
W3    global route   -15.06    -24.61     -0.36     0          --    --         53.8%
W3    detailed route -57.96    -1,781     -5.71     0          0     --         --
W3    split ECO      +6.38     0          +5.09     0          --    --         --
W3    sign-off       +6.38     0          +5.09     0          0     17,795     53.9%
W4    clock tree     -1.55     -3.31      +3.30     not run    --    --         54%
W4    global route   stopped   --         --        0          --    --         --
W4    global route   -2.85     -6.81      -19.23    0          --    --         --
W4    detailed route -58.97    --         -24.34    0          0     --         --
W4    global route   +20.15    0          -5.57     0          --    --         --
W4    detailed route -27.96    -545.84    -12.02    0          0     --         --
W5    clock tree     stopped   --         --        not run    --    --         --
W5    clock tree     -0.46     -0.50      +3.41     not run    --    --         --
W5    global route   -13.43    -18.43     -2.57     0          --    --         --
W5    detailed route -15.71    -62.74     -10.92    0          0     --         --
W5    first ECO      +4.61     0          +4.76     0          0     --         --
W5    split ECO      +6.08     0          +5.04     0          0     --         --
W5    sign-off       +6.08     0          +5.04     0          0     17,718     53.8%
W6    detailed route -15.71    -62.74     -10.92    0          0     --         --
W6    first ECO      -7.33     -12.98     -9.28     0          0     --         --
W6    split ECO      +5.62     0          +3.90     0          0     --         --
W6    sign-off       +5.62     0          +3.90     0          0     17,777     53.9%
===== ============== ========= ========== ========= ========== ===== ========== ===========

Records:

- ``place_reset_registers.rst``: P1 and P2, the merged reset register.
- ``outline_freeze.rst``: P3, the outline at RTL freeze.
- ``clock_tree_srams.rst``: C1 and C2, the SRAM clock pins on the register tree.
- ``global_route_hold.rst``: R1 and R2, hold on the routed clock wires.
- ``detailed_route_memory.rst``: R3, the router's memory.
- ``signoff_netlist.rst``: S0, the sign-off netlist checks on R2's netlist.
- ``clock_tree_scan_order.rst``: C3, the scan order along the tree's leaves.
- ``first_full_pass.rst``: R4, R5 and S1, routing, GDS and the whole sign-off
  run without the timing ECO.
- ``timing_eco.rst``: E1, E2 and E3, the timing ECO on the routed database, both
  stopped in its detailed route (est: after repair, on estimates for the new
  nets).
- ``signoff_s2.rst``: S2, the first whole sign-off run that ended, on S1's
  database; the clock slew at port 4's ingress.
- ``clock_tree_gates.rst``: P4, C4 to C6, R6 and R7, one tree through the
  clock gates and a buffer tree for scan enable, judged at global route.
- ``detailed_route_memory.rst``: also M1, the router's memory at 12 threads.
- ``staging_region.rst``: P5, C7 and R8, the staging registers on the lane
  side.
- ``ir_peak_s2.rst``: the static drop of S2 at the peak window, with its map.
- ``detailed_route_memory.rst``: also M2 and R10, the allocator and a whole
  route of R8 with 12 threads.
- ``timing_eco.rst``: also T1, T2 and E4, the ECO's route with the nets it
  did not change frozen (E4's DRC figure is the router's count of markers).
- ``timing_eco.rst``: also E5, the ECO's route in a session read from DEF
  and its wires joined to the repaired database (DRC: the router's markers).
- ``signoff_s10.rst``: S10, ``make signoff`` from an empty build folder with
  the flow of commit 9612683 and both ECO rounds, SIGNOFF FAIL on setup
  (-6.8 ps at SS), with its stage times, power table (``power_s10.rst``)
  and the layout and clock pictures of its final database.
- ``timing_eco.rst``: also E13 to E15, the first ECO round's repair on
  S10's route with the data SRAMs' clocks delayed ahead of it, and E16 and
  E17, both rounds on S10's route with sign-off's slack and electrical
  checks (their DRC figure is the router's).
- ``timing_eco.rst``: also E12, the repair of S9's second round after
  RSZ-0074, without buffer removal and rebuffering.
- ``timing_eco.rst``: also E10 and E11, a second round of the ECO on S7's
  ECO database, by hand and then by the flow of commit 6470d9b, with
  sign-off's slack and electrical checks (their DRC figure is the router's).
- ``signoff_s7.rst``: S7, ``make signoff`` from an empty build folder at
  commit 9cb40a3, with its stage times and the layout and clock pictures of
  its final database; ``release_1_0.rst``: REL1, the release run of release
  1.0 on S7's database; ``ir_peak_s7.rst``: S7's drop at peak load.
- ``signoff_s8.rst``: S8, ``make signoff`` from an empty build folder at
  commit 4ffb4a3 with both ECO rounds, SIGNOFF PASS, with its stage times and
  the layout and clock pictures of its final database; ``release_1_1.rst``:
  REL11, the release run of release 1.1 on S8's database, and the hand-off
  views of S8 with their checks; ``ir_peak_s8.rst``: S8's drop at peak load.
- ``signoff_s6.rst``: S6, the first ``make signoff`` from an empty build
  folder (commit 68ee8e7), with its stage times, and the layout and clock
  pictures of its final database.
- ``clock_tree_own.rst``: also C15 to C19, R15 and R16 (the tree and global
  route stages of each C run together; R15 and R16 are the detailed routes of
  C17 and C19, their timing the ECO repair session's reading of the
  extraction).
- ``timing_eco.rst``: also E7, the ECO on R14, and E8, the ECO of commit
  5e78348 on S6's route with sign-off's slack and electrical checks (its DRC
  figure is the router's), and E9, the repair session of 6eec9d7 alone.
- ``timing_eco.rst``: also E6 and S5, the ECO's route of the whole design in
  the DEF session, and DRC and LVS on it; ``signoff_s4.rst``: S4, the whole
  sign-off run on E5's database.
- ``clock_tree_own.rst``: C8 to C14 and R11 to R14 (R14's timing is the ECO
  repair session's reading of its extraction before repair), the project's own clock
  tree and repair with margins on global routes (C8 to C11 are experiments
  outside the flow, not in the table).
- ``signoff_s3.rst``: S3, the timing, layout and deck checks of sign-off on
  R10's final database without the ECO, and the own checks, with its layout
  and clock pictures.
- ``power_s8.rst``: the power of S8 by group (free and gated registers,
  tree, gates, logic, hold buffers, SRAMs) and by unit, generated by ``make
  power-table`` from sign-off's per-instance power and S8's netlist.
- ``clock_tree_gated.rst``: C20 to C25, the clock trees for the gated
  control registers, each the clock tree stage alone on one placement of the
  gated RTL (C24 and C25 in the table; C20 to C23 were stopped or left
  behind before repair). Their cell area is the stage's design area less
  the SRAMs.
- ``signoff_s9.rst``: S9, the gated design with C25's tree, first ECO round
  only, and its sign-off run; ``power_s9.rst``: its power by group.
- ``repeatability.rst``: stages of S8 run again alone, the first stage that
  differs between runs of one commit, and the ECO route's markers.
- ``clock_tree_gated.rst``: also C26 to C28, changes for the late queue
  heads at the clock tree stage (C28 also to global route, its figures in
  the table).
- ``signoff_s11.rst``: S11, the third attempt at release 1.2, both ECO
  rounds with the data SRAMs' clock delays; ``power_s11.rst`` its power by
  group and ``ir_peak_s11.rst`` its drop at peak load.
- ``repeatability.rst``: also S10 against S11, stage by stage, and the clock
  tree stage's mirroring run again.
- ``release_1_2.rst``: REL12, the release run of release 1.2 on S11's
  database, and the hand-off views, pin order, grid and drop at peak from
  it.
- ``repeatability.rst``: also RPA and RPB, two runs of the tree stage with
  mirroring in its own session, global route and detailed route from S11's
  placement (WNS, TNS and hold are their global routes' after repair).
- ``clock_slew_s11.rst``: the clock-path slew of S11 at every tree pin;
  ``hold_classes_s11.rst``: S11's hold buffers by class and the figures
  behind the write register offset.
- ``clock_tree_1_3.rst``: C29 to C35, the tree designs of release 1.3 from
  S11's placement with spare cells (C31, C32 and C33 global routes: before or
  during their repair, where they stopped) and from W1's (C34, C35), and the
  global route sessions on C31's tree.
- ``whole_run_w1.rst``: W1, the first whole run of release 1.3 (commit
  924f2b4), stopped in the detailed route after its global route's slew
  rounds left long detours; its hold buffers by class at the tree stage and
  global route.
- ``signoff_w4.rst``: W4, the whole run of the port arbiter's second
  repair; its first start stopped at the global route's guard, and its
  second was stopped in the first ECO round once its global route had put
  lane 1's registers 54.5 ps after the mean clock arrival; the third was
  ended after its detailed route, when the port arbiter changed again.
- ``signoff_w5.rst``: W5, the whole run of the port arbiter by deficit rank
  (commit f8ddd93); its first start stopped in the tree stage on an
  upper-level driver over the clock-path slew bound, its second was ended
  in the first ECO round with the session, its third, from an empty build
  folder on a new machine, reached the GDS with the same figures, and its
  fourth, again from an empty build folder on another machine, reached
  the GDS and its whole sign-off run: SIGNOFF PASS with 28 passed, the same figures as the third start to the GDS.
- ``signoff_w6.rst``: W6, W5's RTL and constraints with the first ECO
  round's clock-path slew repair on the extraction (flow at commit
  4e4aaef), from an empty build folder to the GDS and its whole sign-off
  run: SIGNOFF PASS with 28 passed, and the project's clock-path slew check
  passes (59.18 ps at SS, 0 pins over 60 ps); its second start, from an
  empty build folder in a fresh clone, reached the GDS with the same
  figures at every stage and the same final DEF, and was ended with the
  session before its sign-off run.
- ``signoff_w3.rst``: W3, the third whole run of release 1.3, flow to GDS
  with a third ECO round and the split ECO, and its whole sign-off run:
  every check passed, and the verdict failed only on a pending row with
  nothing under it.
- ``signoff_w2.rst``: W2, the second whole run of release 1.3 (commit
  f9a7a64, with the port arbiter and POOL repairs and the SRAM check
  derates), sign-off failed on setup (-4.9 ps) and on DRC at the
  double-width clock wires; C36, the tree stage and global route of HEAD's
  flow (clock nets at the default width) from W2's placement.