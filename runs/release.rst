=================================================
Release 1.0: make signoff from a clean checkout
=================================================

1 Run
=====

Release 1.0 is commit f2b556a. Its ``make signoff`` was run once, from a
clean clone of that commit into an empty build folder (a link to a new
folder under /var/cache), with an empty HOME, 8 sign-off threads and the
layout tools' default of 6 threads::

   git clone REPOSITORY src && cd src && ln -s EMPTY_FOLDER build
   make signoff THREADS=8

It started at 01:01 and ended at 04:37 (UTC), 12,939 s (3 h 36 min) in all.
While it ran, make ci ran beside its first half hour, and short
sign-off and layout runs of the same layouts took up to 8 more threads, so
the step times below are those of a shared machine. The first attempt, on
commit 332b63c, was stopped in the bank's whole sign-off when make ci at
that commit showed that its open items still held rows that sign-off now
passes (csc_bank:mutants:control among them), which would have failed every
level's verdict; commit f2b556a changes only those rows and adds the flat
clock classes to the run. Its layouts, SPEF, port slack, flat timing and
layout metrics were the same, byte for byte, as those of commit 332b63c.

2 Steps
=======

The steps of make signoff run one after another; each runs even after a
failure. Their results are listed below (``build/signoff_all/STEP.log``).

====================== ====== ======== ==============================================
Step                   Result Time (s) Content
====================== ====== ======== ==============================================
placement              PASS   336      every level synthesized and placed,
                                       partitions' placed views
placed-floorplan       PASS   7        floorplan check of every placed level
placed-layout-metrics  PASS   3        layout metrics of the placed levels
placed-scan-shift      PASS   80       scan shift on the placed netlists, and a cut
                                       chain that must fail
early-csc_dir          PASS   127      sign-off --early on the placed directory
early-csc_top          PASS   211      sign-off --early on the placed top
layout-csc_bank        PASS   470      bank to GDS, routed views at SS, TT and FF
layout-csc_dir         PASS   343      directory to GDS, routed views
layout-csc_top         PASS   468      top to GDS with the partitions' routed views
flat-timing            PASS   55       flat timing at SS and FF, bad bars, cases,
                                       clock classes
port-slack             PASS   13       routed slack of the partitions' port groups
layout-metrics         FAIL   9        layout metrics of the routed levels
scan-shift             PASS   60       scan shift on the routed netlists
xcheck                 PASS   4        four-state reset check and its bad copy
reset-crossing         PASS   25       reset crossing test and its bad copies
views                  PASS   138      hand-off views and their check, with the bad
                                       copy
signoff-csc_bank       PASS   2,467    whole sign-off of the bank
signoff-csc_dir        PASS   1,382    whole sign-off of the directory
signoff-csc_top        PASS   6,737    whole sign-off of the top with the routed
                                       views
top-ir                 FAIL   4        the top's own drop check and its one-bump copy
====================== ====== ======== ==============================================

The run ended ``all steps in 12939 s``, ``failed checks: layout-metrics
top-ir`` and ``18 passed, 2 failed``. A sign-off step passes when sign-off exits 0,
which it does for SIGNOFF OPEN; the verdicts are given in section 3.

3 Whole sign-off of each level
==============================

Each level's run wrote its figures to ``runs/signoff.csv`` (``--record``).
The lines below are excerpts of each run's output; the items that passed
are summed up in the lines that follow each excerpt.

The stage bank, 2,467 s::

   PASS  slack        36 of 36 items passed, 535 s
   PASS  ir           2 of 2 items passed, 1752 s
   PASS  gatesim      24 of 24 items passed, 2151 s
   PASS  drc          3 of 3 items passed, 2171 s
   OPEN  mutants      1 of 2 items passed, 2442 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: ...]
   figures: ... cell_area_um2=8140.1 ... power_mw=72.137 period_ns=0.943 setup_slack_ns=0.003214 hold_slack_ns=0.008433 ...
   SIGNOFF OPEN csc_bank (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed: placement, size (44,486 cells against 57,000),
grid, structure, design, LVS, electrical, parasitics, corners, crossings,
equivalence, macros, power (72.14 mW at TT on the workload run), coverage
(lines 99.5%, branches 98.8%), rtl, bench (15 of 15), routing, exceptions,
constrained, clocks (port-register window 14.7 ps against 47.2 ps at SS),
sdc. The drop was 0.289% on VDD and 0.369% on VSS against 0.5%. Setup was
+3.2 ps (lk_conn_id[6] into the lookup register at SS) and hold +8.4 ps
(cfg_readers[2] at FF). The DRC deck ran on 58 of the die's 288 windows.

The directory, 1,382 s::

   OPEN  mutants      1 of 2 items passed, 1369 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent, 1 set aside) [open: ...]
   figures: ... cell_area_um2=2990.6 ... power_mw=30.195 period_ns=0.943 setup_slack_ns=0.00244 hold_slack_ns=0.005911 ...
   SIGNOFF OPEN csc_dir (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed, with 16,196 cells against 66,000, 30.19 mW,
coverage of 97.2% of lines and 96.4% of branches, netlist simulation 24 of
24, the control mutants 16 of 20, and a drop of 0.465% on VDD and 0.468% on
VSS. The DRC deck ran on 36 of the die's 117 windows.

The top, with the partitions' routed views
(``-D bank_views=build/flow/csc_bank/final/views -D dir_views=...``), in
the order the checks ended::

   PASS  slack        42 of 42 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 1418 s
   PASS  clocks       13 of 13 items passed, 1569 s
   OPEN  ir           0 of 2 items passed, 1608 s
           fail drop/VDD: 10.641 % (at most 2.5), 74.5 mV at u_bank3 (160.992, 51.063) [open: tool: ...]
           fail drop/VSS: 13.3 % (at most 2.5), 93.1 mV at u_bank3 (161.01, 51.447) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 2316 s
   PASS  mutants      2 of 2 items passed, 2429 s
   PASS  drc          3 of 3 items passed, 6718 s
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others
   OPEN  levels       0 of 2 items passed, 0 s
           fail csc_bank: build/signoff/csc_bank/report.json says OPEN [open: ...]
           fail csc_dir: build/signoff/csc_dir/report.json says OPEN [open: ...]
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=21091 die_area_um2=1.6278e+05 ... cell_area_um2=5691 ... power_mw=353.99 period_ns=0.943 setup_slack_ns=0.027774 hold_slack_ns=0.003193 ...
   SIGNOFF OPEN csc_top (not signed off): 26 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed: placement, size (21,086 cells against 33,000,
the partitions aside), structure, design, crossings, equivalence,
parasitics, electrical, corners, grid, bench, rtl, routing, power (354 mW
at TT on the workload run, each bank at its own 72.14 mW and the directory
at 30.19 mW), macros, coverage (lines 98.9%, branches 98.0%), exceptions,
constrained, sdc. Setup was +27.8 ps at SS (mem_ready into the memory link
FIFO) and hold +3.2 ps (lk2_wdata[21] into bank 2, shift mode, TT). The
mutant check caught 29 of 30 of its whole draw and 14 of 20 of its control
draw. The goals include the die area, 162,783 um2 against 170,000.


4 The project's checks on the routed layouts
============================================

The project's checks of make signoff gave the figures below; each step is
named as in section 2.

- flat-timing: FLAT PASS 10 of 10, setup +24.6 ps at SS, hold +17.0 ps at
  SS and +6.0 ps at FF, every clk sink at 477.0 to 538.6 ps at SS over
  48,430 sinks (window 61.6 ps), clk_reg at most 529.8 ps; the summary
  failed the impossible bars of flat-timing-bad and passed its three cases.
  The clock classes are those of the specification, section 9.2.
- port-slack: the tables of the specification, section 10.3.
- layout-metrics: every item passed but the top's hold buffers, 21.93% of
  its cell area (13,730 buffers) against 10%, so the step failed. Bank:
  utilization 54.0%, hold buffers 3.63%, SLVT 10.3%; directory: 55.9%,
  4.25%, 11.1%; top: SLVT 9.9%, outline 329.5 x 494.1 um (1.500), every
  plain channel at most 3.98 um.
- scan-shift: 12 chains of the routed top with the routed partitions
  (2,896 and 2,897 flip-flops in the top's chains, 4,832 in each bank
  chain, 1,976 in each directory chain), and both chains of each partition
  alone, 0 wrong bits.
- xcheck, reset-crossing and views passed, each with its bad inputs failing
  as they must; the views check found 33 of 33 files whole, and 9 of 11 on
  the bad copy.
- top-ir: the step failed before it solved anything, with exit 1: the
  layout script could not take the partitions out of its scratch session,
  since their nets are dont_touch (first at u_bank0/dch_ready). The mended
  script (commit ed99169) read 1.49% on VDD and 1.98% on VSS on this run's
  layout and reports (the run record of the top's drop, section 7).


5 Not run, and weaknesses
=========================

- The models (make model) are not part of make signoff and were not run
  for the release; their last run is that of commit 24cbfe5.
- The top's own drop check (top-ir) of the release stopped on the
  dont_touch nets between partitions; its fix (commit ed99169) was run on
  the release's layout and reports from another checkout (the run record
  of the top's drop, section 7), not inside this run.
- Sign-off's DRC runs its deck on a sample of each die's windows (bank 58
  of 288, directory 36 of 117, top 330 of 1,650); the rest of each die was not
  checked. The kit has no LVS deck: sign-off traced the GDS's metal and vias
  to the cells' pins and extracted no device.
- The SRAMs have a typical timing view only, and every path through them is
  an estimate. Power comes from a workload run without cell delays, so
  glitch power is left out.
- The hand-off views' merged GDS has not been through DRC or LVS itself.
- make ci ran beside the first hour of this run, so the step times are
  those of a shared machine.

