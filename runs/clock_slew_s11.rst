Clock-path slew of release 1.2
==============================

The project's check ``own-clock-slew`` (``scripts/own/clock_slew.sh``) was
run on S11's final database, with the parasitics it extracts itself and with
sign-off's SS, TT and FF extractions (byte for byte the same file, since the
platform's rules hold one corner; the slews agree to 0.01 ps). It reads the
slew at every pin of the tree, from the ``clk`` port through buffers and
clock gates to the clock pins of the flip-flops and SRAMs, in one OpenSTA
session a corner and mode. The three modes gave the same slew at every pin.

At SS (27,393 pins):

============== ====== ====== ====== ====== ====== ====== ======
Pins           Count  Max    p99    Median >60    >90    >100
============== ====== ====== ====== ====== ====== ====== ======
buffer inputs  2,253  145.1  117.6  28.2   257    141    92
buffer outputs 2,253  43.6   34.3   16.8   0      0      0
gate CLK       228    47.9   45.5   27.3   0      0      0
gate GCLK      228    119.5  114.1  35.5   44     21     13
register CLK   22,418 49.0   30.6   18.5   0      0      0
SRAM clk       12     28.9   28.8   25.5   0      0      0
all            27,393 145.1  64.9   19.1   301    162    105
============== ====== ====== ====== ====== ====== ====== ======

The worst pin at TT was 117.8 ps and at FF 106.3 ps, on the same nets. Of
the 301 pins over 60 ps at SS, 299 lie on the output nets of 47 clock gates,
each an ICGx4 that drives up to eight leaf buffers over long wires; the
worst, ``u_port[5].u_queue.g_head[5].head_clk``, spans about 135 um with
41.0 fF, and reads 119.5 ps at the gate and 145.1 ps at its farthest buffer.
The other two are on one BUFx16f's net.

Per pin, the SS slew was 1.06 to 1.49 times the TT slew (median 1.33), and
the FF slew 0.72 to 1.03 times it (median 0.86). Pins whose slew comes from
the wire scale least. This sets the clock-path limit of release 1.3 at 60 ps
(plan, *Clock-path slew limit*).

With a limit of 90 ps the check failed at SS, TT and FF (162, 19 and 12
pins over), and it passed with 150 ps. It took 754 s on three threads: 56 s
of extraction and about 78 s for each of the nine sessions. In
``own-faults`` it rejects mode SDCs without the limit (``missing-limit``)
and a database whose fullest leaf buffer is swapped to HB1xp67
(``weak-buffer``, 337.9 ps on its net).

OpenSTA's own slew report (``report_check_types -max_slew``) with the limit
loaded listed no clock pin, so the limit is checked by this script alone.
