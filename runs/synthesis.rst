==========================
Synthesis of every level
==========================

1 Run
=====

The full-size RTL was synthesized at commit 11b834f (a clean export of that
commit, MISS_ENTRIES = 8), with the command below. Each level
is synthesized at SS (0.63 V, 100 C) against its own constraints in function
mode, with the settings that ``tools/README.rst`` lists. The top reads the
bank and the directory as black boxes by their ports.

::

   make synth-csc_bank synth-csc_dir synth-csc_top

The three levels took under a minute together on 6 threads. The netlists are
``build/flow/LEVEL/synth/LEVEL.v``, with the cell list, the paths and the
estimate beside them.

2 Cell counts
=============

The counts below are taken from the synthesis reports. Cells include the
macros, which are listed apart, and the scan flip-flops are not in yet (they
replace the plain ones after the floorplan). The planned counts are the
specification's estimates.

========== ======== ========== ========= ============ ============== ========
Level      Cells    Registers  Macros    Cell area    Planned cells  Ratio
                                         (um2)
========== ======== ========== ========= ============ ============== ========
csc_bank   37,085   8,701      5         5,486        19,000         1.95
csc_dir    20,882   4,643      2         3,003        22,000         0.95
csc_top    19,557   5,213      2 + 5     2,880        11,000         1.78
                               blocks
========== ======== ========== ========= ============ ============== ========

The four banks, the directory and the top come to 188,779 cells, against
about 109,000 planned. The bank's flip-flops alone (8,701, close to a quarter
of its cells) hold the miss table, the write buffer, the 256 x 4 dirty flags
and the pipeline registers. MISS_ENTRIES was left at 8: the count is reported
here, and the choice of size is the RTL's. Earlier bank revisions gave 38,454
cells (commit d5dde48), 37,139 (commit 5e3dc68) and 36,508 (commit 4513c00),
and the directory gave 20,369 before commit 11b834f, with the same top.

At 54% utilization the bank's cell area gives a bank of 268.7 x 88 um in
place of the 185 x 88 um of the plan, and the top's outline grows with it to
358.9 x 538.7 um (see the placement record).

3 Timing estimate
=================

Synthesis judges each level by its own estimate of the layout at 943 ps,
with ideal clocks. The worst paths it names are listed below.

========== ============= ====================================================
Level      Estimate      Latest path
========== ============= ====================================================
csc_bank   missed by     u_outq.slots[0][62] to wb_data[62]; by ideal
           135 ps        timing u_tags.u_macro to entry_retry[0], slack -8 ps
csc_dir    missed by     u_engine.init_done to the cfg_init_done port
           83 ps
csc_top    met, 4 ps     u_writeback.push_last_q[1] to u_east.fifo_q
           spare
========== ============= ====================================================

The estimate adds wires and port buffers that the ideal timing leaves out,
and the misses it names are on port paths, which the layout's port register
fences and setup repair then close (see the placement record).

4 What was not done
===================

No effort above the default was tried, and no register was retimed. The
netlists have not been simulated here; the equivalence of the bank's netlist
with its RTL is recorded in the placement record.
