==========================
Synthesis of every level
==========================

1 Run
=====

The full-size RTL was synthesized at commit 4513c00 (a clean export of that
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
csc_bank   36,508   8,553      5         5,315        19,000         1.92
csc_dir    20,369   4,643      2         2,954        22,000         0.93
csc_top    19,557   5,213      2 + 5     2,880        11,000         1.78
                               blocks
========== ======== ========== ========= ============ ============== ========

The four banks, the directory and the top come to 185,958 cells, against
about 109,000 planned. The bank's flip-flops alone (8,553, close to a quarter
of its cells) hold the miss table, the write buffer, the 256 x 4 dirty flags
and the pipeline registers. MISS_ENTRIES was left at 8: the count is reported
here, and the choice of size is the RTL's. Earlier bank revisions gave 38,454
cells (commit d5dde48) and 37,139 (commit 5e3dc68), with the same directory
and top.

At 54% utilization the bank's cell area gives a bank of 264.8 x 88 um in
place of the 185 x 88 um of the plan, and the top's outline grows with it to
354.6 x 531.9 um (see the placement record).

3 Timing estimate
=================

Synthesis judges each level by its own estimate of the layout at 943 ps,
with ideal clocks. The worst paths it names are listed below.

========== ============= ====================================================
Level      Estimate      Latest path
========== ============= ====================================================
csc_bank   missed by     u_outq.slots[0][70] to wb_data[70]; by ideal
           135 ps        timing pend_valid[3] to rmw_busy, slack -28 ps
csc_dir    missed by     u_engine.dch_way[0] to the dch_way[0] port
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
