Hold buffers of release 1.2 by class
====================================

``scripts/clock/hold_classes.tcl`` counts the hold buffers of a database by
the class of endpoint they reach, in this order: data SRAM write data
(``wd_in``), scan inputs, other register inputs, link SRAM pins, other data
SRAM pins. Every hold buffer of S11 is named ``hold*`` (HB4xp67 at the tree
stage and in the ECO, BUFx2 at global route), and none was removed by a
later stage.

============================ ======= ======== ======= ====== ======
Class                        CTS     GRT      Final   + GRT  + ECO
============================ ======= ======== ======= ====== ======
data SRAM write data         1,118   1,489    1,679   371    190
scan inputs                  256     522      529     266    7
other register inputs        1,380   1,738    1,739   358    1
link SRAM pins               103     119      121     16     2
other data SRAM pins         11      65       75      54     10
total                        2,868   3,933    4,143   1,065  210
============================ ======= ======== ======= ====== ======

Eleven buffers reach two classes and count in the first. The script first
counted the write registers' inputs as other register inputs, because the
database escapes the brackets of instance names; counted again with the
corrected script, the write registers' inputs hold 0 buffers at the tree
stage and 2 at global route and on the final database, and the other
register inputs 1,380, 1,736 and 1,737. Of the write data's
1,679, 1,530 lie between ``wr_data`` and the self-test multiplexer and 149
after it, on ports 1, 3 and 5. The link SRAM and other data SRAM classes lie
mostly on the self-test's address and write enable paths.

Write register offset
---------------------

On S11's final database with sign-off's extraction, one corner and mode a
session (slacks equal to sign-off's: setup +13.61 ps at SS, hold +5.20 ps
at FF):

===== ============== ============== ================== ================== ================
Port  SRAM clk, SS   write regs, SS wd_in hold at FF,  write regs' D hold worst setup from
      (ps, late)     (ps, late)     no chains (min)    at FF, under 40 ps the write regs, SS
===== ============== ============== ================== ================== ================
0     398.8          402.9          -12.4              228 of 275         194.9
1     398.1          390.6          -52.6              230                253.7
2     403.0          400.2          -33.2              207                241.4
3     385.3          402.9          -37.0              256                257.4
4     391.6          396.5          -24.6              199                211.2
5     391.2          400.1          -31.9              165                83.9
===== ============== ============== ================== ================== ================

The hold slack at ``wd_in`` without the chains is the slack less each
path's chain delay from the timing report; removing the 1,679 buffers in a
session and timing on placement estimates agreed within 2 to 11 ps. The
write registers' own inputs come from the ingress entries through the read
multiplexer, worst 11.5 to 24.6 ps at FF. One BUFx2 (SLVT) into an ICGx4's
clock pin takes 19.0 to 24.9 ps at SS and 12.0 to 15.3 ps at FF, a ratio of
0.60 to 0.65. Port 5's worst setup from the write registers is
``wr_queue[2]`` to the enable of ``u_port[5].u_queue.g_head[0].u_gate``,
the only such endpoint under 100 ps of 3,520.

Not measured: capture mode, TT, and a hold repair after a real offset. In
an OpenSTA session with ``shift.sdc`` the clock stops at every gate whose
SE is held at 1, so shift hold into gated registers was read in func mode.
