===================================================
make signoff of commit ad8e262, three-list queue
===================================================

1 The repair
============

Owner updates waited at a reader bank behind that reader's chain replay in
two ways. An update of a connection whose FILL was queued waited for the
FILL, and every later update of that bank waited behind it. Three or more
queued messages lowered dch_ready, and the directory then held the updates
for every reader. Commit 2322f38 gives the bank's inbound queue three lists:
FILL, INVAL and REFRESH messages (MISS_ENTRIES + 7 entries of type and
connection), the data of the queued FILLs (MISS_ENTRIES entries) and updates
(8 entries). An update whose FILL is still queued is marked keep and waits
in the head miss entry, a held-copy update behind a queued INVAL of its
connection, with no FILL of it queued, is dropped, and updates never wait
for a message. A reader never queues more than MISS_ENTRIES FILLs and one
INVAL, so its messages never lower dch_ready. Commit 086cc96 selects the
list heads entry by entry (see section 2).

The testbench of commit 65cea51 adds two cases to miss_chain, and commit
7f50be1 adds ``make bench-miss-table``, which runs miss_chain at twelve miss
entries in the simulator and is a step of ``make ci``. The cases were run in
the simulator at seed 1 on the RTL of commit 997984a (with the package's
size define) and on that of 2322f38:

=============================== ======= ==================== ================
Case                            Entries 997984a              2322f38
=============================== ======= ==================== ================
+update_behind_own_fill         4       fails, 14 cycles     passes, 6
+update_behind_own_fill         12      fails, 22 cycles     passes, 6
+messages_behind_replay         4       passes, 8 cycles     passes, 8
+messages_behind_replay         12      fails, 14 cycles     passes, 8
=============================== ======= ==================== ================

The first failure on the old queue at twelve entries:

::

   BENCH FAIL update latency: owner write 4 of conn 352f5 at edge 1098 had not
   reached reader bank 3 after 14 cycles (limit 11); its hit accepted at edge
   1107 returned owner write 3

The twelve listed runs pass at seed 1 in Verilator on the RTL of 086cc96
(miss_chain's four update cases at 8, 8, 6 and 8 cycles), and at seeds 1 to
6 on that of 2322f38 with the testbench of 997984a. Three copies of the RTL were run on miss_chain at 4
and 12 entries: without the keep mark it fails the second update case (an
update 23 cycles late at reader 2), and without the rule that no message
passes an older update, or without the drop behind an INVAL, it passes, so
those two rules have no failing case. The buffer pressure run
(core_reset +bank_update_pressure) over +seed=1 to 20 on the RTL of 2322f38
measured 8 to 12 cycles at four entries (+seed=20 fails at 12) and 8 to 14
at twelve (+seed=10 fails at 14); that is the owner-stream row of
``signoff/pending``.

2 Layout
========

Every level was laid out in the clone and build folder of the make signoff
of commit ee45d15, content stamps deciding what to redo. The directory's
inputs were unchanged and it was not laid out again.

================ ===========================================================
Commit           Outcome
================ ===========================================================
2322f38          bank 317.79 um wide at 54.5%; sign-off's slack check of the
                 top failed hold at FF: lk3_wdata[42] into bank 3 at
                 -0.85 ps in function mode, and 16 shift-mode ends down to
                 -17.45 ps (u_registers.ctrl_written to
                 u_config.lookup_open_q); the routed ECO's one late round
                 had left them
7cf4786          the ECO's late rounds repeat, endpoint hold buffers keep
                 10 ps of function setup at 12 ps each: shift-mode hold
                 -3.5 ps and -2.4 ps at u_config.cfg_inject_mask[12] and [9];
                 CI failed (below)
54382f5, 588e33a an endpoint takes as many buffers as its setup pays for
                 (54382f5 stopped on an infinite setup slack, mended in
                 588e33a); sign-off's slack read -0.1 ps of setup at
                 u_config.cfg_inject_mask[0]
086cc96, 9da9e07 list heads selected entry by entry; the setup floor of the
                 endpoint buffers raised to 20 ps. The bank came out 319.41
                 um wide and the top's outline stopped (bank row 334.41 um
                 against 333.77 um)
49207b0          bank sized at 55%, 316.494 um wide; sign-off's slack and
                 electrical checks pass at the bank and the top; flat timing
                 read a clk skew of 128.0 ps (the register request
                 synchronizer's first stage 163 um from its leaf buffer, at
                 506.7 ps) and the top's hold buffers took 11.27% of its
                 cell area
ad8e262          a far clock sink outside every fence moves beside its leaf
                 buffer; the skew reads 113.8 ps, the latest sinks being the
                 staging SRAMs (492.5 ps)
================ ===========================================================

The CI run of commit 7cf4786 (clean clone, empty HOME, at the lowest
priority beside layout runs, 1,470 s) ended ``16 passed, 2 failed``. The
directory's mutant check read 25 of 30 (``csc_dir:mutants:all`` in
``signoff/pending``), and the placed bank's equivalence ended INCONCLUSIVE
after its 1,500 s budget, against 15 to 18 s before. The message list's
head was indexed with a four-bit pointer over eleven entries, so pointer
values 11 to 15 read X in the reference; commit 086cc96 selects each head by
comparing the pointer with every entry number, and the synthesized bank was
then proved equal in seconds. The CI run of 9da9e07 passed that step in 18 s.

Two attempts on a copy of the build were not kept. The bank at 55.5%
(313.632 um) brought the top's hold buffers to 8.47% and setup to +38.3 ps,
but flat skew read 147.0 ps, sign-off's clock check failed the port
registers' skew (u_response.rsp_data[447] 82.0 ps from the mean at SS
against 47.15 ps; 166 of 1,734 port registers), and four leaf buffers of
the east strip fed 234 flip-flops at 505 to 514 ps. Feeding those leaves
from one level up the tree left them at 527 to 539 ps and the skew at
150.6 ps, because their input wires grew longer.

3 The make signoff run
======================

``make signoff THREADS=8`` of commit ad8e262 ran from 06:09 UTC in the same
clone and build, after a first run at commit 49207b0 had been stopped. It
found every layout stage up to date.

It ran until 07:55, 6,334 s, and ended ``18 passed, 2 failed``: the flat
timing and the routed layout metrics failed, every other step passed.

::

   FAIL  clk skew at SS (latest - earliest)           113.8 ps  (<= 100.0)
   FAIL  hold buffers 11.22% of cell area (561.87 of 5007.95 um2 in 6243 buffers), bar under 10%

Flat timing read setup +3.4 ps at SS and hold +19.8 ps at SS and +3.2 ps at
FF. The 51,454 clk sinks lie at 378.7 ps (bank 1's data macro 1) to 492.5 ps
(the staging SRAMs) at SS; every class of the clock budget is inside its
bound (specification, section 9.2), the top's flip-flops at 402.1 to
489.4 ps. A probe of the same layout put the staging SRAMs' buffer input at
436.7 ps, after nine buffers with wires of up to 41 ps between levels. The
top's hold buffers were 7.14% (3,810) at commit 644ac37. In the layout of
commit 49207b0 (6,279 hold buffers, the same placement and tree), the tree
stage's shift-mode repair inserted 4,366 against 2,946, and the added
buffers lie on the paths from the banks' outputs into the response, fill
and write-back registers (u_response 1,179 against 736, u_fill 1,574
against 1,210, u_writeback 402 against none); the cause was not traced.

Layout metrics of the routed levels:

========== =========== ============= ============== ===============
Level      Utilization Hold buffers  SLVT share     Outline (um)
========== =========== ============= ============== ===============
csc_bank   54.8%       3.56% (4,048) 10.3%          316.494 x 89.64
csc_dir    55.9%       3.77% (1,335) 11.4%          125.712 x 88.0
csc_top    80.4%       11.22% (6,243) 11.7%         333.774 x 500.580
========== =========== ============= ============== ===============

Scan shift flushed the 12 chains of the routed top with the routed
partitions (1,978 to 5,208 flip-flops) with 0 wrong bits.

4 Whole sign-off
================

========== =============== ===============================================
Level      Verdict         Figures
========== =============== ===============================================
csc_bank   SIGNOFF PASS    27 passed; setup +3.48 ps, hold +6.14 ps at
                           FF; mutants 28 of 30, control 19 of 20; lines
                           99.4%, branches 98.5%; IR 0.30% (2.12 mV);
                           power 73.52 mW; clock slew 40.2 ps; 50,402
                           cells
csc_dir    SIGNOFF OPEN    26 passed; open: mutants (25 of 30, the
                           ``csc_dir:mutants:all`` row); setup +8.43 ps,
                           hold +4.00 ps at FF; control 15 of 20; lines
                           97.2%, branches 96.1%; IR 0.20% (1.40 mV); power
                           30.15 mW; clock slew 44.7 ps; 16,328 cells
csc_top    SIGNOFF OPEN    27 passed; open: ir (the ``tool:`` row) and
                           levels (the directory's OPEN verdict); setup
                           +3.46 ps (u_staging_high rd_out[194] into bank 3's
                           dch_data[66]), hold +2.23 ps (fill_data[111],
                           shift mode, FF); mutants 28 of 30, control 14 of
                           20; lines 98.9%, branches 97.9%; power 358.83 mW;
                           clock slew 43.7 ps; port registers 37.8 ps from
                           their mean at SS against 47.15 ps; 21,236 cells
========== =============== ===============================================

The top's drop check read 8.271% on VDD at the middle of u_bank0 and
6.719% on VSS at the middle of u_bank2, where it feeds each partition at one
node. ``make top-ir`` passed under both solvers: router / OpenROAD VDD
2.10% / 1.96%, VSS 2.04% / 1.89%, largest sum with a partition's own drop
2.27% under both against 3%, and its bad copy failed, as it must.

5 Mutants
=========

The bank's survivors are mutants 7, 22 and 100 (the drain pick and the
buffer's change compare), all outside the queue; the queue's mutant 2 of
the last record is caught. The directory's survivors are 6, 12, 20, 31 and
32 of the all draw and 94, 95, 97, 100 and 107 of the control draw; 6 and 32
were caught by core_reset's blocked fill on the old queue and are the
pending row. The top's survivors are 21 (bank 2's held dirty flag), 31
(bank 3's update count, bit 0 stuck at 0), 91 and 96 (victim choice), 98 and
102 (the tracker's mask and allocation), 106 (bank 3's update take) and 107
(bank 2's update push, input_valid stuck at 0). Survivors 31 and 107 sit in
the new update list, which an update enters only while an older one waits;
no case was written for them here.

6 Not run or not checked
========================

The run was not from a clean checkout: it reused the build folder of the
make signoff of commit ee45d15, and the directory's layout is that run's.
``make model`` was not run, and the protocol model does not hold the
three-list queue. The FILL list of MISS_ENTRIES entries rests on the
protocol's bound of one FILL a head miss entry, and no check watches it. The
flat skew and the top's hold-buffer share are missed, and two attempts
(section 2) did not mend them.
