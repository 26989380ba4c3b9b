==============================================
make signoff of commit ee45d15, two-list queue
==============================================

1 Layout of the new RTL
=======================

Commit a15a39b gives the bank's inbound queue two lists, so that an update
leaves ahead of older FILL, INVAL and REFRESH messages of other connections
(specification, section 2.2). Every level was laid out from it in the clone
that held the layout of commit 03b0df8, with the build folder of that run,
so the directory, whose inputs were unchanged, was not laid out again.

The first placement of the bank, at 54% utilization, gave a bank 318.92 um
wide, and the top's floorplan then stopped, since its bank row (333.92 um)
exceeded the 333.77 um that the 1.5:1 outline gives. The bank is now sized
at 54.5% (commit 1c50e2c), 316.008 um wide, and the die is unchanged. The
stages were run one make target at a time, each on the commit named:

======================================= ======== =========== ==============
Target                                  Commit   Threads     Time (UTC)
======================================= ======== =========== ==============
place-csc_bank views-csc_bank           1c50e2c  8           22:44 to 22:45
final-csc_bank routed-views-csc_bank    1c50e2c  8           22:45 to 22:49
place-csc_top                           1c50e2c  6           22:45 to 22:52
final-csc_top                           1c50e2c  8           22:52 to 22:58
======================================= ======== =========== ==============

The bank's placement met the period before the tree (worst slack +11.5 ps,
no negative slack). The route stages' last reports at SS read +1.0 ps of
setup in the bank and +66.0 ps in the top, with hold at FF +5.4 ps and
+2.9 ps.

2 The make signoff runs
=======================

``make signoff THREADS=8`` of commit 16d31d6 was started at 23:05 and ran
the flat timing, port slack and views of the new layouts. Its placed
floorplan step failed: the project's floorplan check held the bank's
outline setting to 54%, against the 54.5% of commit 1c50e2c (``MISS
outline sized for 54% utilization (OUTLINE_UTILIZATION = 0.545)``). The
run was stopped while the directory was being signed off. Commit ee45d15
holds the setting to 54.5% and the placed utilization to 54% +/- 3 points.

``make signoff THREADS=8`` of commit ee45d15 then ran from 23:42 in the
same clone. It found every layout stage, the flat timing, the port slack
and the views up to date, since their inputs are the same as at commit
1c50e2c and 16d31d6, and ran every check and the whole sign-off of each
level. The bank and the directory ended SIGNOFF PASS. The top's whole
sign-off failed its electrical check, and the run was stopped there (top-ir
not run):

::

   FAIL  electrical   11 of 13 items passed, 96 s
           fail slew/func/SS: 1 pins over; worst u_dir/dreq_conn_id[1] 0.263 ns (at most 0.2571)

The net runs from bank 0's dreq_conn_id[1] straight to the directory, 110 um
on M7 over bank 1, and keeps no repeater by design; the directory's pin
loads it with 19.3 fF, and its limit comes from the directory's own input
cells. Its setup slack was 467 ps. The rest of that top sign-off passed but
for the drop check's ``tool:`` row (8.33% on VDD).

Flat timing (FLAT PASS, 10 of 10):

::

   PASS  setup WNS at SS                               19.6 ps  (>= 0.0)
   PASS  hold WNS at SS                                12.1 ps  (>= 0.0)
   PASS  hold WNS at FF                                 2.8 ps  (>= 0.0)
   PASS  clk insertion delay at SS (latest)           458.5 ps  (<= 595.0)
   PASS  clk skew at SS (latest - earliest)            63.8 ps  (<= 100.0)
   PASS  clk_reg insertion delay at SS (latest)       410.0 ps  (<= 714.0)

The clk domain has 50,706 sinks, from 394.7 ps (bank 3's data macro 2) to
458.5 ps (bank 1's data macro 3) at SS. The router's port report reads the
bank's dch_ready at +1.0 ps and the directory's dch outputs at -5.9 ps at
SS; every other group reads +1.0 ps or more, and hold at FF +4.5 ps or more.
Sign-off's slack, with each partition's budgets, passes both partitions.

Layout metrics of the routed levels (all PASS):

========== =========== ============= ============== ===========
Level      Utilization Hold buffers  SLVT share     Outline (um)
========== =========== ============= ============== ===========
csc_bank   54.3%       3.52% (3,937) 10.9%          316.008 x 89.64
csc_dir    55.9%       3.77% (1,335) 11.4%          125.7 x 88.0
csc_top    80.2%       7.14% (3,810) 11.7%          333.774 x 500.580
========== =========== ============= ============== ===========

3 The top's routed ECO and its steps at commit 644ac37
======================================================

Commit 644ac37 adds a step to the top's routed ECO
(flow/csc_top/route_partition_inputs.tcl, run after eco_ports.tcl): a
BUFx4 3 um outside the partition beside any partition input whose slew
comes within 20 ps of its limit. In a copy of the build of sections 1 and 2,
``make final-csc_top`` redid the top's route stages
(5 minutes); the ECO found one pin and placed one repeater:

::

   Slow partition input u_dir/dreq_conn_id[1]: 263.4 ps against 257.1 ps
   Repeater partition_repeater25378 for u_dir/dreq_conn_id[1] at (154.8, 297.3) um
   Slow partition inputs after the repeaters: 0
   After the repeaters in func mode: setup 66.0 ps, hold 2.9 ps

The steps of make signoff that follow the top's layout were then run at
commit 644ac37 by scripts/run_checks.sh, one at a time: flat timing, port
slack, layout metrics, scan shift, views, the top's whole sign-off and
``make top-ir``. A first run of the top's sign-off there read the
partitions as drawing no power, since the copy of the build held no
results of their own sign-off; it was stopped and not used. The
partitions' sign-off folders of section 2 were copied in, and the top's
sign-off and ``make top-ir`` ran again (01:40 to 02:40 UTC), every step
passing. The flat timing, port slack and layout metrics given in section 2
are those of this run, which read the same figures.

4 Whole sign-off
================

========== =============== ===============================================
Level      Verdict         Figures
========== =============== ===============================================
csc_bank   SIGNOFF PASS    27 passed; setup +3.06 ps (cfg_inject_mask[11]
                           into its register), hold +5.27 ps at FF
                           (lk_wdata[70] into L0); mutants 27 of 30,
                           control 19 of 20; lines 99.6%, branches 98.6%;
                           IR 0.38% (2.67 mV); power 73.18 mW; clock slew
                           40.9 ps; 48,572 cells
csc_dir    SIGNOFF PASS    27 passed; setup +8.43 ps (dupd_word[17]), hold
                           +4.00 ps at FF (cfg_inval_conn_id[19]); mutants
                           27 of 30, control 15 of 20; lines 97.2%,
                           branches 96.1%; IR 0.20% (1.40 mV); power
                           30.15 mW; clock slew 44.7 ps; 16,328 cells
csc_top    SIGNOFF OPEN    28 passed; open: ir (the ``tool:`` row of
                           ``signoff/pending``); setup +66.4 ps (mem_ready
                           into the fill port), hold +1.5 ps (lk0_wdata[83]
                           into bank 0, shift mode, TT); mutants 28 of 30,
                           control 14 of 20; lines 99.0%, branches 97.9%;
                           power 357.30 mW; clock slew 44.7 ps; port
                           registers 14.6 ps from their mean at SS against
                           47.15 ps; 21,236 cells (commit 644ac37)
========== =============== ===============================================

The top's drop check read 8.328% on VDD at the middle of u_bank0 and
6.752% on VSS at the middle of u_bank2, where it feeds each partition at one
node; that is the ``tool:`` row. ``make top-ir`` passed under both solvers:
router / OpenROAD VDD 2.10% / 2.00%, VSS 2.03% / 1.88%, largest sum with a
partition's own drop 2.36% / 2.35% (bank 3, VDD) against 3%, and its bad
copy with one bump point a rail failed, as it must. Sign-off 1.6d's drop
check alone (``--only ir``) on the layout of commit 6c626c5 read 8.569% and
6.887%, the same as in that commit's make signoff.

5 Bench and mutants
===================

Sign-off's bench check ran the twelve listed runs at every level, and
miss_chain now ends with both update order cases: the updates behind a
chain replay reach reader 3 within 8 cycles, and an update that meets its
own FILL in the queue leaves after it. The workload's figures are 1.000
lookups per cycle, a hit latency of 6 and an update latency of 8.

The bank's survivors are listed below. Survivor 2 is new with the two-list
queue. A copy of the RTL with every pushed slot marked as an update fails
miss_chain (an update 23 cycles late at reader 2), but sign-off's mutant,
as drawn, passes every run; the cause was not traced.

========== ====== ============================================================
Level      Mutant Place
========== ====== ============================================================
csc_bank   2      rtl/csc_bank_dchq.sv:178, input_upd stuck at 1 in the logic
                  of a slot's update mark
csc_bank   7      rtl/csc_bank.sv:1389, a drain pick's index compare stuck at 1
csc_bank   21     rtl/csc_bank.sv:1372, bit 0 of a buffer entry's set stuck at
                  0 in the buffer's change compare
csc_bank   101    rtl/csc_bank.sv:1436, '!drain_a_valid[w]' stuck at 0 in the
                  drain's data select
========== ====== ============================================================

The directory's survivors are those of the make signoff of commit 03b0df8
(mutants 12, 20, 31, 94, 95, 97, 100 and 107), since its RTL is unchanged.
The top's survivors are mutants 21 (bank 2's held dirty flag), 31 (bank 1's
update list shift, csc_bank_dchq.sv:202), 91 and 96 (victim choice in banks
2 and 3), 98 and 104 (the tracker's bank-index compare and allocation), 101
(bank 0's do_push in a slot's wait set, csc_bank_dchq.sv:178) and 108 (bank
3's update take condition). The update order cases run in reader bank 2
alone, which may be why the queue's mutants in banks 0 and 1 survive; none
of them was traced or given a new case here.

A copy of the RTL of commit a15a39b with MISS_ENTRIES at 12, run on the
testbench of commit d7b7493 in the simulator at seed 1, passed miss_chain
(both update order cases at 8 cycles), workload and core_reset with
+bank_update_pressure (8 cycles). The chain of the replay case has three
requests at any MISS_ENTRIES; longer chains were not run.

6 Not run or not checked
========================

Neither run was from a clean checkout: they reused the build folder of the
make signoff of commit 03b0df8, and content stamps decided what to rebuild.
The directory's layout is that run's. No make signoff ran whole at commit
644ac37: the bank's and the directory's sign-off are those of commit
ee45d15, whose partition layouts and their inputs are the same. ``make model`` was not run. The rule
that no message leaves ahead of an older update has no failing case (the
specification, section 14.2).
