=====================================================
make signoff of commit 03b0df8 from a clean checkout
=====================================================

1 The run of commit 03b0df8
===========================

``make signoff THREADS=8`` was run once on a clean clone of commit 03b0df8
(the RTL of commit 4867a78) into an empty build folder on a machine with no
earlier build. It ran from 17:12 to 19:10 UTC, 7,113 s, and ended
``19 passed, 1 failed``: every step passed but ``top-ir``, the project's
drop check of the top. Placement of every level took 112 s, and the route
stages 155 s (bank), 190 s (directory) and 364 s (top).

Verdicts and figures (``--record`` lines in ``runs/signoff.csv`` of that
clone, copied into the repository):

========== =============== ===============================================
Level      Verdict         Figures
========== =============== ===============================================
csc_bank   SIGNOFF PASS    27 passed; setup +3.4 ps (dch_conn_id[7] into
                           the inbound queue's input register), hold
                           +4.8 ps at FF (cfg_inval_start); mutants 28 of
                           30, control 19 of 20; lines 99.6%, branches
                           98.6%; IR 0.31% (2.2 mV); power 72.80 mW;
                           clock slew 42.8 ps; 46,659 cells
csc_dir    SIGNOFF PASS    27 passed; setup +8.4 ps (dupd_word[17]), hold
                           +4.0 ps at FF (cfg_inval_conn_id[19]); mutants
                           27 of 30, control 15 of 20; lines 97.2%,
                           branches 96.1%; IR 0.20% (1.40 mV); power
                           30.15 mW; clock slew 44.7 ps; 16,328 cells
csc_top    SIGNOFF OPEN    28 passed; open: ir (the ``tool:`` row of
                           ``signoff/pending``); setup +0.24 ps (staging
                           macro rd_out[65] into bank 0's dch_data[65]),
                           hold +2.6 ps (lk2_wdata[92] into bank 2, shift
                           mode, FF); mutants 29 of 30, control 14 of 20;
                           lines 98.9%, branches 97.9%; power 355.65 mW;
                           clock slew 45.6 ps; port registers 29.8 ps
                           from their mean at SS against 47.15 ps;
                           21,236 cells; die 333.774 x 500.580 um
========== =============== ===============================================

The top's drop check read 8.570% on VDD and 7.638% on VSS at the middle of
u_bank0 (162.18, 450.573), where it feeds the partition at one node; that
is the ``tool:`` row, tried again here. The project's check, ``make
top-ir``, failed on VSS under both solvers: 3.01% (router) and 3.00%
(OpenROAD) at bank 2's SRAM column, and every bank's sum with its own drop
3.11% to 3.32% against 3%. VDD met at 2.08% and 1.98%. The cause and the
change of the bump points that followed are recorded in the run record
"Static drop of the top with the partitions loaded", section 4.

Other steps:

- Flat timing: FLAT PASS 10 of 10; setup +0.6 ps at SS, hold +11.7 ps at SS
  and +3.0 ps at FF; 50,202 clk sinks at 395.0 to 476.1 ps at SS, 81.1 ps
  apart against 100 ps; clk_reg at most 399.5 ps. Its impossible bars and
  its cases failed and passed as they must.
- Route stages' last reports at SS: bank setup -10.7 ps (dch_ready, the
  output's own report), directory -5.9 ps (dch outputs), top +0.5 ps. Sign-off
  passes all three (above). Hold buffers 3.52% (bank, 3,752 buffers), 3.77%
  (directory, 1,335) and 9.91% (top, 487.29 of 4,918.13 um2 in 5,292
  buffers) of cell area, each under 10%; SLVT 9.8% (bank), 11.4%
  (directory) and 10.9% (top) of cells; utilization 53.7% (bank) and 55.9% (directory).
- Port slack of the routed partitions: the tables of the specification,
  section 10.3.
- Scan shift of the routed levels: 12 chains, 0 wrong bits; views, xcheck
  and reset crossing passed, each with its bad input failing.

These figures equal those of the top laid out on commit 0d56a7a in a
scratch checkout (run record "Layouts of the RTL repairs and the flow
settings", section 7), where the same slack and flat figures were read: the
flow repeated its result on a pinned thread count.

2 The run after the bump change
===============================

Commit 228254c changes only the bump points of the top's drop checks
(``signoff/csc_top.bumps.toml`` and its generator), and commit 6c626c5 the
text of the top's ``tool:`` row. ``make signoff THREADS=8`` of commit
6c626c5 was run in the clone of section 1, with its build folder. It ran
from 19:19 to 21:04 UTC, 6,289 s, and ended ``20 passed, 0 failed``.
``.ci/run`` of the same commit ran beside it for its first 26 minutes, at
the lowest priority.

Every step whose inputs were unchanged found its results up to date and
redid nothing: placement, the route stages of every level, flat timing and
its clock classes, port slack and the views (0 to 5 s each). Their figures
are those of section 1. The checks that make no file (the placed and routed
layout metrics, scan shift, xcheck, reset crossing, the early checks), the
whole sign-off of every level and ``make top-ir`` ran again:

========== =============== ===============================================
Level      Verdict         Figures
========== =============== ===============================================
csc_bank   SIGNOFF PASS    27 passed, 1,423 s; every figure of section 1
csc_dir    SIGNOFF PASS    27 passed, 720 s; every figure of section 1
csc_top    SIGNOFF OPEN    28 passed, 3,592 s; open: ir (the ``tool:``
                           row); every other figure of section 1
========== =============== ===============================================

The top's drop check read 8.569% on VDD at the middle of u_bank0
(162.18, 450.573) and 6.887% on VSS at the middle of u_bank2
(162.18, 145.035), fed at the 121 VDD and 140 VSS points of the new bumps
file, each partition still at one node. ``make top-ir`` passed under both
solvers (TOP IR PASS):

====== ========== ==================== =========================================
Rail   Solver     Worst drop           Worst point
====== ========== ==================== =========================================
VDD    router     14.56 mV (2.08%)     u_staging_low.u_macro (300.665, 273.888)
VDD    OpenROAD   13.89 mV (1.98%)     u_bank3 loads (62.751, 66.243)
VSS    router     14.54 mV (2.08%)     u_staging_low.u_macro (300.665, 273.504)
VSS    OpenROAD   13.11 mV (1.87%)     u_bank0 loads (27.951, 444.789)
====== ========== ==================== =========================================

The largest sum of a partition's worst drop at its pins and its own drop is
16.15 mV (2.31%) under the router and 16.09 mV (2.30%) under OpenROAD, both
at u_bank3 on VDD, against 3%. The one-bump copy failed (exit 1) and the
run without OpenROAD's VSS solution failed (exit 2), as they must. The
``--record`` lines of this run are ``runs/signoff.csv``.
