Run W1: first whole run of release 1.3, stopped in the detailed route
=====================================================================

W1 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
924f2b4 with an empty build folder. Its flow is C31's tree (write
registers' target +30 ps, drivers built to the clock-path limit less 4 ps),
the spare cells, and the global route's clock-slew rounds with splitting of
leaf drivers (five rounds, a driver still over is reported and left to the
sign-off clock-path slew check). Beside it the machine ran the tree stage
of C34 (4 threads) and short OpenROAD sessions of 2 to 4 threads.

W1 was stopped at 12:10 UTC, 20 minutes into the detailed route,
because its global route had read setup -1523.24 ps after the slew rounds
(below). No detailed route, extraction, ECO, sign-off run or own check of
W1 exists.

Stages
------

=========================== ======= ==========================================
Stage                       Seconds Result
=========================== ======= ==========================================
synthesis                   205
floorplan to pins           124
global placement            293
detailed placement          181     with scan stitching
spare cells                 126     93 groups, 1,209 cells and 93 ties
clock tree                  1,193   setup -0.33 ps, hold +3.16 ps, 2,476 hold
                                    buffers (C31's figures)
mirroring                   112
global route                2,975   see below
=========================== ======= ==========================================

The tree stage gave C31's figures to the hundredth of a picosecond and the
same hold buffer count; W1's placement is that of the committed flow, not
S11's placement that C31 started from.

Global route
------------

The repair on the global routes read setup -77.14 ps and hold -43.26 ps
before it, as C31's did, ended setup at +20.08 ps, and inserted 2,814 hold
buffers (1,765 endpoints). The slew rounds then sized 8, 6, 2, 1 and 0
drivers, split 0, 5, 1, 1 and 0 leaf drivers and repeated 4, 3, 0, 0 and 1
drivers, and left one driver over the limit less 2 ps
(``clkbuf_gate95_1_1``, 78.7 ps at SS), written to ``5_1_clock_slew.rpt``.
The stage's final timing then read::

  worst slack max -1523.24
  worst slack min -21.07
  tns max -53753.11

The worst path runs from port 3's data SRAM read data (``rd_out[97]``)
through a wire of 1894 ps to ``bist_fail``, and the data SRAMs' address
inputs of port 2 read -1.3 ns. The read data net's pins lie in a box of 39
by 107 um; its 178 guides spread over 160 by 198 um, to the die's east
edge. The first round's legalization, of the whole die, had moved cells by
2,649 um in all and by up to 36.2 um (HPWL +1%), because each BUFx24 set
down by sizing or as a repeater pushed its neighbours aside, and the nets of
the moved cells were routed again in the incremental route around the
congestion at the SRAM pins.

Cause and fix (commits after 924f2b4): the rounds legalized every cell.
The stage now locks every cell but the new and resized tree cells around
each round's legalization (as the tool notes for ECO legalization advise),
and stops if the rounds cost more than 30 ps of setup. Moving the rounds
ahead of the repair was tried on W1's tree database: the rounds converged
(round 0 sized 8 drivers and repeated 4, round 1 split 1, round 2 changed
nothing; setup -77.14 ps before and after them), and then ``repair_design``
stopped with "inconsistent parasitics state" (EST-0104), so the rounds
follow the repair again.

Hold buffers by class
---------------------

``scripts/clock/hold_classes.tcl`` on W1's tree stage and global route
databases, with the class of the write registers' inputs corrected (the
script had counted them as other register inputs). The script counts 2,840
buffers new at global route, where the hold repair reported 2,814:

=============================== ========= ============= =========
Class                           Tree      Global route  Total
                                stage     added
=============================== ========= ============= =========
data SRAM write data            791       517           1,308
scan inputs                     278       452           730
write register inputs           58        987           1,045
other register inputs           1,260     668           1,928
link SRAM pins                  72        98            170
other data SRAM pins            17        118           135
total                           2,476     2,840         5,316
=============================== ========= ============= =========

S11 (record of S11's hold buffers, counted again with the corrected
script) had no write register input class to speak of: 0 at the tree stage,
2 at global route and on the final database. The offset takes 327 buffers
off the write data at the tree stage and 181 at global route against S11,
and adds 1,043 on the write registers' inputs; W1 carried 5,316 hold
buffers after global route against S11's 3,933.

W1R: the global route again on W1's tree
----------------------------------------

W1's clone was moved to the fixed commits and ``make signoff`` resumed in
its build folder, which starts again at the global route (the stage's
inputs had changed; synthesis to the tree stage were W1's).

- At 2f10546 (rounds ahead of the repair), the rounds converged in three
  (8 sized and 4 repeated, then 1 split, then none; setup -77.14 ps before
  and after), and ``repair_design`` stopped with EST-0104.
- At a3ef867 (rounds after the repair, every other cell locked), the rounds
  ran and cost 28.4 ps of setup (+3.28 to -25.16 ps), and ``check_placement``
  stopped the stage on 2,535 overlaps and 93 cells off their rows that the
  repair had left (DPL-0033).
- At 744625a (the repair's cells legalized over the whole die and their nets
  routed incrementally, as release 1.2's flow did, then the rounds with the
  other cells locked), the rounds sized 10, 0, 1 and 0 drivers, split 0, 2,
  1 and 0 and repeated 6, 1, 0 and 0, leaving no driver over; but setup read
  -1448.94 ps before the rounds and -1427.88 ps after them (hold -34.55 ps).
  The run was stopped in the detailed route.

So the detours come from the repair's legalization and the incremental
route that follows it, not from the rounds: the first round of W1 did the
same legalization. Release 1.2's flow ran the same step on S11's tree
(clock nets on M4 to M7 with no rule): its legalization moved cells by 887
um in all and at most 3.8 um, after 1,065 hold buffers, and setup read
-5.62 ps after it. W1R's moved them by 2,618 um and at most 36.2 um, after
2,814 hold buffers.

A fresh global route of W1R's global route database (its repaired, legalized
and resized cells, all nets routed again from scratch with 50 congestion
iterations, 12 threads, in a session of its own) read setup -422.37 ps
(``bist_fail`` of port 4 from its data SRAM's read data), hold -52.57 ps,
and left overflow of one or two tracks on vertical edges at the data SRAMs'
pins (write data ``ram_wdata`` of port 4, read data of port 2). So the die
after 5,290 hold buffers (2,476 at the tree stage and 2,814 at global route)
no longer routes cleanly at the SRAM pins, where the write data's hold
buffers stand; the incremental route made it worse (-1448.94 ps). Fewer
hold buffers at global route, from a tree that moves less between its
estimate and its routes and from the write registers' offset (about 1,000
of them), are the way out, not the route.
