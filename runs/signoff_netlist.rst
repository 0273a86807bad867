Sign-off logic checks on the routed netlist
===========================================

Run S0 ran the netlist checks of ``signoff`` (size, structure, equiv,
crossings and gatesim) on R2's global-route database, while its detailed route
was still running. Detailed routing and fill change no connection, so the
netlist is the one that the final database will carry.

Net and instance with one name
------------------------------

The first attempt could not read the netlist at all::

  ERROR: Cannot add cell `\scan_out_gate_0' because a signal with the same name
  was already created

Scan stitching names each chain's output AND gate and the net that it drives
both ``scan_out_gate_N``. Verilog keeps one namespace for both. The finish
stage now renames any net that shares its name with an instance by adding
``_net``, which touched the 12 scan output nets. S0 then ran on a copy of R2's
database with the same rename.

BIST start request
------------------

``crossings`` found one unlisted crossing in func mode::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: bist_start
  (asynchronous) to u_bist.start_delay[0] (clk)

The func SDC bounds ``bist_start`` as an asynchronous input, and the RTL
samples it through three flip-flops (``start_delay``) during reset, as the
plan's ready sequence describes. The pin is now listed in ``signoff/iba.toml``
as a synchroniser of three stages, and the check passed on a second run.

Results
-------

========== ============= ====================================================
Check      Result        Note
========== ============= ====================================================
size       PASS          106,900 synthesized cells
structure  PASS          6 of 6 items
equiv      PASS          compared with scan_en = 0 and test_mode = 0
crossings  PASS          after the bist_start entry, 7 of 7 items
gatesim    PASS          22 of 22 runs, synthesized and routed netlists
placement  PASS          4 of 4 items, cell area 18,926 um2
macros     PASS          11 of 11 items
grid       PASS          7 of 7 items
========== ============= ====================================================

The timing checks stopped at once on the global-route database, because
extraction found no routed net. They, and every check that needs the detailed
routes or the GDS, did not run in S0.
