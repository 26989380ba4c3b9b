=====================================
Scan shift simulation of every level
=====================================

1 Run
=====

``scripts/scan_shift.py`` reads a level's placed netlist and writes a
self-checking testbench, cell models and a file list under
``build/scan_shift/LEVEL``, and ``make scan-shift`` runs each level in the
four-state simulator. The testbench holds the level in shift mode as the
constraints define it (test_mode and scan_en high), with every other input
low, the resets included, and a 10 ns shift clock. Every chain is driven
with 0011 repeated over the length of the longest chain, then a single one
in 31 zeros, then 0011 eight times. Odd chains get the complement, so that
two chains shorted together would differ.

Each bit must appear at its scan_out exactly one chain length after it was
applied, inverted when the chain length is odd, because every SDFH passes its
scan input on from QN. The length of each chain is taken from the stitch rule
(the scan flip-flops of the level cut into two chains of equal length), not
from its wiring, so a broken connection shows as a mismatch and not as a
shorter chain. At the top the partitions are simulated from their own placed
netlists, and the script follows each scan_in bit through the top's
buffers to a partition's scan port, so the top's run shifts all twelve chains.

Cell models are written from the kit's SS Liberty of the LVT, RVT and SLVT
libraries (functions, flip-flop and latch groups), which is read in place.
The kit's Verilog models are not used, because they exist for RVT only and
their flip-flops take their inputs through timing-check delays that stay
unknown without the specify blocks. The SRAMs use the testbench models in
``tb/models``.

The netlists were placed in this build from commit 2970c42 with 2 threads,
and simulated with the scripts of commit 70caa80. No commit since 2970c42 changes
a design or layout file.

::

   make place-csc_dir place-csc_top FLOW_THREADS=2
   make scan-shift
   make scan-shift-cut

2 Results
=========

Every chain passed. The chains of each run are listed below. Each chain was
checked on 5,308 bits at the bank and the top and 2,388 at the directory,
every bit of its stimulus.

========== ============================= ========== ============= ========
Run        Chains                        Scan       Bits compared Wrong
                                         flip-flops per chain
========== ============================= ========== ============= ========
csc_bank   2 (5,240 and 5,241)           10,481     5,308         0
csc_dir    2 (2,321 and 2,322)           4,643      2,388         0
csc_top    12: the top's own 2 (2,603    51,774     5,308         0
           and 2,604), 2 in each bank,
           2 in the directory
========== ============================= ========== ============= ========

::

   chain 0: csc_top, 2603 flip-flops, scan_out[0], inverted
   chain 2: u_bank0/csc_bank, 5240 flip-flops, scan_out[2], not inverted
   chain 10: u_dir/csc_dir, 2321 flip-flops, scan_out[10], inverted
   ...
   chain 11: 2322 flip-flops, 5308 bits compared, 0 wrong
   SCAN SHIFT PASS

The three runs took 66 seconds together on 2 cores, most of it in reading
the netlists. The top's simulation itself took 9 seconds.

The bank was also simulated after its clock tree and hold repair, with the
netlist that ``make cts-def-csc_bank`` writes from ``4_cts.odb``. Its 2,117
hold buffers (most of them on the scan paths) and 202 clock buffers are in
that run, and both chains passed on all 5,308 bits:

::

   make scan-shift-csc_bank SCAN_NETLIST_csc_bank=build/flow/csc_bank/route/cts/csc_bank.v \
     SCAN_SHIFT_DIR=build/scan_shift_cts

3 Broken chain
==============

``make scan-shift-cut`` writes a copy of the directory's netlist in which the
scan input of one flip-flop in the middle of the netlist is tied low, and
simulates it. The run failed on the chain that holds the flip-flop, and the
simulator exited 1 on the testbench's error, as it must:

::

   cut: u_engine.u_tracker.conn_id[15][16]$_DFFE_PP_.SI (was _02230_) tied low
   MISMATCH chain 1 bit 0: scan_out[1] = 0, expected 1
   chain 0: 2321 flip-flops, 2388 bits compared, 0 wrong
   chain 1: 2322 flip-flops, 2388 bits compared, 1209 wrong
   SCAN SHIFT FAIL

A missing netlist ends the script with exit 2 before any simulation
(``make scan-shift-csc_dir SCAN_NETLIST_csc_dir=build/flow/csc_dir/place/missing.v``).

4 Not checked
=============

The simulation has no delays, so hold on the shift paths is left to the
timing runs in shift mode. Capture (scan_en low with test_mode high) is not
simulated. The six flip-flops with an asynchronous reset at the top (the
reset synchronizers) have no scan twin and are in no chain. No level has a
routed netlist of the current design, so the bank after its clock tree is
the latest layout simulated, and the directory and the top were simulated
as placed.
