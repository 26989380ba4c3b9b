==========================================
First full pass: every level to sign-off
==========================================

1 Runs
======

Every level was taken from its netlist to GDS at the RTL of commit 4982345
(the RTL freeze, specification section 14.4), with the flow's default of 6
threads, in this order:

::

   make final-csc_bank routed-views-csc_bank
   make final-csc_dir routed-views-csc_dir
   make final-csc_top
   make flat-timing flat-timing-bad
   make layout-metrics LAYOUT_DEF_LEVEL=build/flow/LEVEL/final/LEVEL.def ...
   make scan-shift SCAN_NETLIST_LEVEL=.../6_final.v ...
   signoff run signoff/LEVEL.toml -j 4 --record --out build/signoff/LEVEL

The partitions' figures below come from their final layouts at commit
0f8236d, whose partition flow equals that of the later commits; the top's
from the commit that each row names. Timing figures marked "flow" are the
route stages' own (one corner a session, function mode); those marked "s/o"
are sign-off's.

2 Partitions
============

================================ ===================== =====================
Figure                           csc_bank              csc_dir
================================ ===================== =====================
Setup at SS (flow)               +0.4 ps, TNS 0        -3.4 ps, TNS -17.2 ps
Hold at SS / FF (flow)           +12.3 / +2.1 ps       +3.2 / +0.2 ps
Global route overflow            1 (M6)                0
Detailed route violations        0, antennas 0         0, antennas 0
Utilization (layout metrics)     56.9%                 57.2% (bar 54 +/- 3)
Hold buffers (layout metrics)    3.28% of cell area    4.98% of cell area
SLVT share of cells              9.7%                  14.3%
Scan shift simulation (routed)   2 chains, 5,240 and   2 chains, 2,321 and
                                 5,241 flip-flops,     2,322 flip-flops,
                                 0 wrong bits          0 wrong bits
================================ ===================== =====================

The bank's clock reaches its SRAM clock pins at 228.9 to 279.8 ps and the
directory's registers at 276.3 to 318.5 ps at SS (the route stages' report,
no derates), against the budget of 280 +/- 10 ps.

3 Top
=====

The top was routed six times on the partitions' routed views, each run a
change of the top's route hooks whose cause the run before showed. Figures
are at SS unless marked, with the partitions of section 2.

======= ====================================== ============ ============ ============== =================
Run     Change                                 Setup (flow) Hold SS/FF   Sign-off       Outcome
======= ====================================== ============ ============ ============== =================
1       no buffering against crosstalk in the  -44.5 ps,    +10.3 /      not run        lk3_ready and
        route stages (router settings,         TNS -80.8    +8.2 ps                     lk2_ready miss
        0f8236d)
2       routed ECO stage: hold buffers with    +7.3 ps,     +10.3 /      setup met; 2   kept
        hold to spare taken off the setup      TNS 0        +1.2 ps      hold and 7
        misses (8cd5a98)                                                 electrical
                                                                         items fail
3       port buffers dont_touch, scan_en tree, +0.7 ps,     +18.8 /      slack 42 of    kept
        shift-mode hold margin 30 ps (working  TNS 0        +6.3 ps      42; 1 clock
        copy of 8cd5a98)                                                 pin at 398 ps
4       BUFx4 port buffers; shift-mode hold    global route -            not run        rejected
        margin only at the partitions' port    fails
        inputs, 10 ps elsewhere
5       run 3 with the far leaf buffers'       +8.8 ps,     +15.6 /      setup +17.7    kept
        drivers made BUFx12 (9c45f7c)          TNS 0        -0.9 ps      ps; hold -3.7
                                                                         ps at FF; 1
                                                                         clock pin at
                                                                         322 ps
6       the ECO sets the port delays from each +8.8 ps,     +23.4 /      section 4      final of this
        corner's reference register, repairs   TNS 0        +4.8 ps                     pass
        hold to 5 ps there and lightens a
        heavy clock leaf (75ba697)
======= ====================================== ============ ============ ============== =================

Run 1: at commit 998ce0b global routing's repair_design had inserted 19,620
buffers in 16,557 nets, because the router's repairs also buffer against
crosstalk over the hardened partitions (14,430 nets "into or over blocks
that need sharper edges", 4,332 long wires), which neither the
specification nor sign-off asks for. The write-back data of bank 2 then ran
through 18 BUFx3 17 um apart, 785 ps for 300 um, and set the top's worst
path (-100.6 ps at sign-off). With those cures off (``tools/router_top.tcl``)
the same repair inserted 59 buffers in 56 nets, and the write-back paths
met. The misses left were two lookup ready outputs with up to ten hold
buffers behind the lookup gate, where hold to the ports had 145 ps or more
at FF and SS in both modes.

Run 2: the finish's ECO (``flow/csc_top/eco_ports.tcl``) takes out a hold
buffer on a setup miss where hold through it keeps 30 ps without it at both
corners. It took out 32 and routed 5 nets again. Sign-off then found 513
ports without a buffer, 23 scan_en pins in the response strip over the slew
limit (up to 460 ps at SS) and shift-mode hold at -11.2 ps (SS) and -4.2 ps
(FF) on bank 0's lookup inputs.

Run 3: timed global placement starts by removing every buffer that is not
dont_touch, and had taken all 2,256 port buffers out right after the hook
that put them in; they are dont_touch now. The scan_en and test_mode trees
are repaired with the case analysis lifted, as in the partitions, and their
buffers whose loads lie in one fence join it. Shift-mode hold, repaired at
the tree stage alone, keeps 30 ps. Sign-off's slack check passed at every
corner and mode (setup +10.4 ps, hold +3.5 ps); one clock leaf buffer moved
into the response strip stood 112 um from its driver, a BUFx4 west of the
directory, with 398 ps of slew at its input.

Run 4 is kept as a failed run: the port buffers as BUFx4 in SLVT, and a
shift-mode hold margin of 10 ps with 462 buffers at the partitions' port
inputs alone, overflowed global routing in the 5 um strip west of the banks.

Run 5 makes the driver of every leaf buffer that moved more than 60 um from
it a BUFx12 (4 of them). Sign-off's slack and electrical checks:

::

   FAIL  electrical   11 of 13 items passed, 582 s
     fail slew/func/SS: 1 pins over; worst clkbuf_leaf_28_clk/A 0.3221 ns (at most 0.32)
     fail slew/shift/SS: 1 pins over; worst clkbuf_leaf_28_clk/A 0.3221 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 583 s
     fail hold/func/FF: -0.003685 ns (at least 0), mem_ready to u_east.valid_q$_DFF_P_/D;
       1 of 13752 endpoints miss, by 0.003685 ns in all
   figures: period_ns=0.943 setup_slack_ns=0.017745 hold_slack_ns=-0.003685

The leaf buffer's driver is already the largest buffer, and its wire runs
round the directory, whose area blocks M2 to M6; a repeater on that net or
a leaf buffer at the strip's west edge would take the rest. The hold miss
is a memory link input with no hold buffer, which the route stages'
two-corner timing reads as met.

Run 6 keeps run 5's route and adds a second ECO step. With both corners
loaded the port budgets count from one reference register, while sign-off,
one corner a session, counts setup from the register nearest the slow
corner's mean arrival and hold from the fast one's. The step sets every port
delay again from those registers, of clk and of clk_reg: the ECO's timing
then read setup +8.8 ps and hold -0.9 ps, as the flow's one-corner reports
do, where its two-corner timing had read -23.0 ps of hold. It repairs hold
to 5 ps (50 endpoints: 572 cells resized, 108 hold buffers) and makes the
fenced leaf buffer with 320.6 ps of input slew one size smaller, and routes
1,301 nets again (detailed route 0 violations). The flow's reports after it:
setup +8.8 ps at SS, hold +23.4 ps at SS and +4.8 ps at FF.

A test with the clock nets on M6 and M7 alone (``set_routing_layers -clock
M6-M7`` before the tree and global routing, in a scratch folder on run 1's
placement) estimated the partition pins 20 ps earlier after the tree, but
routed, the clk sinks reached 657.7 ps and 3,768 of 5,748 sinks lay past
595 ps (3,109 with M4 to M7), so it was not kept.

4 Whole sign-off
================

Each level was run whole, one at a time, with ``--record`` (the figures are
in ``runs/signoff.csv``): the directory and the bank on their layouts of
0f8236d, the top on its layout of 75ba697 with the partitions' routed views
(``-D bank_views=build/flow/csc_bank/final/views -D
dir_views=build/flow/csc_dir/final/views``).

Directory (2,516 s of mutants; the whole run took about 45 minutes):

::

   FAIL  structure    5 of 6 items passed
     fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  slack        33 of 36 items passed
     fail hold/func/FF: -0.000404 ns, dreq_conn_id[34] to g_request[1].u_queue.input_data[17]$_DFF_P_/D
     fail hold/shift/FF: -0.000395 ns, the same endpoint
     fail setup/func/SS: -0.002288 ns, dupd_word[45] to u_updates.slot_word[2][45]$_DFFE_PP_/D;
       7 of 9560 endpoints miss, by 0.007473 ns in all
   FAIL  gatesim      20 of 22 items passed
     fail synth/test=core_reset: fails from seed2, seed3, ones: BENCH FAIL AXI read of 40: 00000001,
       expected 00000000
     fail final/test=core_reset: the same
   PASS  mutants      2 of 2 items passed (26 of 30, 17 of 20 in control logic)
   PASS  ir           2 of 2 items passed (0.23%)
   PASS  drc          3 of 3 items passed (0 markers; 36 of 133 windows)
   SIGNOFF FAIL csc_dir (not signed off): 24 passed; failed: gatesim, structure, slack

test_mode, a partition port with no load inside, was listed after this run
(``[[allow]]`` in both partitions' configurations); the structure check was
not run again at the directory. Coverage: 98.4% of lines and 97.6% of
branches. Power 31.6 mW on the workload. Clock: mean arrival 285.6 ps at
SS, skew 29.1 ps, port skew 23.7 ps.

Bank (about 100 minutes):

::

   PASS  slack        36 of 36 items passed (setup +3.1 ps, hold +3.2 ps)
   PASS  electrical   13 of 13 items passed
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 0.66086 % (at most 0.5), 4.63 mV at sram_clock_buffer_3 (95.094, 83.97)
     fail drop/VSS: 0.68 % (at most 0.5), 4.76 mV at sram_clock_buffer_4 (95.094, 83.7)
   FAIL  gatesim      20 of 22 items passed
     fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL AXI read of 40:
       00000001, expected 00000000
     fail final/test=core_reset: the same
   OPEN  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed (0 markers beyond the stock ones; 56 of 279 windows)
   PASS  lvs, rtl, equiv, crossings, clocks, coverage, power, routing, placement, grid, macros
   SIGNOFF FAIL csc_bank (not signed off): 24 passed; failed: gatesim, ir; open: mutants

Coverage: 100% of lines and 99.7% of branches; mutants 16 of 20 in control
logic (bar 14). Power 73.7 mW. Clock: mean arrival 260.8 ps at SS, skew
22.6 ps, port skew 14.7 ps. The DRC check passed on this final GDS, which
closes the bank's earlier open item on DRC.

Top (layout of 75ba697, partitions by their routed views):

::

   PASS  crossings    5 of 5 items passed
     note: listed with a reason, and not verified: static/scan_in
   FAIL  structure    5 of 6 items passed
     fail unread_input: 36 unread inputs not listed under [[allow]] what = "unread_input":
       fill_conn_id[0], fill_conn_id[10], ... and 31 more
   FAIL  slack        42 of 43 items passed
     fail pending/hold/func/FF: nothing fails under the pending row csc_top:slack:hold/func/FF: remove the row
   OPEN  electrical   11 of 13 items passed
     fail slew/func/SS: 2 pins over; worst u_response.rsp_data[27]$_DFF_P_/D 0.4276 ns (at most 0.32),
       hold56307/Y 0.4244 ns (at most 0.32)
   FAIL  clocks       10 of 13 items passed
     fail port_skew/func/SS/clk: 0.07789 ns (at most 0.04715), u_fill.port_data_q[257]$_DFFE_PP_/CLK
       at 0.5662, mean 0.6441; 561 of 1782 port registers over
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 12.839 % (at most 2.5), 89.9 mV at u_bank3 (159.926, 46.833)
     fail drop/VSS: 13.968 % (at most 2.5), 97.8 mV at u_bank3 (159.926, 46.449)
   OPEN  gatesim      20 of 22 items passed (the core_reset miss)
   OPEN  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  lvs, routing, rtl, equiv, bench, coverage, power, placement, grid, macros, corners,
         parasitics, sdc, constrained, exceptions

The first whole run of the top did not finish its DRC check: the deck runs
on all 551 windows of the die, six at a time at about 80 s a window, and the
run was stopped 2 h 15 min in, with 210 windows done, so that the stop could
land. The top was then run whole again on the same layout and views, with
the configuration of ae9d6bd (the unread inputs listed), eleven jobs at a
time (``-j 11 --record``). It ran to its end in 2 h 33 min, 1 h 15 min of it
the DRC deck, and wrote its record line (``runs/signoff.csv``):

::

   PASS  structure    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 9163 s
     note: the deck ran on 551 of the die's 2752 windows; --seed draws others
     note: 318657 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 2 items passed
     fail csc_bank: build/signoff/csc_bank/report.json says FAIL
     fail csc_dir: build/signoff/csc_dir/report.json says FAIL, but changed since: rtl/csc_bank.sv
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN csc_top (not signed off): 23 passed; open: mutants, gatesim, ir,
     clocks, electrical, levels

Every other check gave the figures of the first run below (electrical,
clocks, ir, gatesim and mutants open under their listed rows). The partitions'
whole runs were complete. The levels check notes that rtl/csc_bank.sv
differs from the copy that the directory's whole run read (its report holds
another hash; the file in the work tree was rewritten seven minutes after
that run ended and equals the committed file of the freeze). Which content
the directory's run read was not traced; the directory's own netlist does
not hold the bank.

Every setup and hold check of the top passes: setup +17.7 ps at SS (function
mode), hold +5.3 ps at worst (shift mode, FF), +9.4 ps in function mode at
FF. The slack check fails only on the pending row of the hold miss that the
ECO's second step mended; the row was removed after the run. The 36 unread
inputs were listed after the run with the interface specification's
reasons, and sign-off's structure check then passed alone (``--only
structure``, 7 of 7). The slew misses are a hold buffer that the ECO's hold
repair put on a response register's data input, driving a long wire; the
clock leaf of the strip that had 322 ps at its input meets the limit.

The core_reset miss at every level is one bank behaviour, traced in the RTL
under Verilator from an all-ones start (``+verilator+rand+reset+1``, the
bank with ``$display`` lines in a scratch copy): an owner update for
connection 0x00200 reaches reader banks 2 and 3 at 922 ns, in the cycle that
the connection's fill is at L1. It patches the fill and also takes a
pending-update entry; the entry's read-modify-write reads set 0 (ways 2 and
1) at 923 ns, before the fill has written it, and at 924 ns counts the
random row as a corrected word. The fill's own entry overwrites the row, so
the data stays correct, but ECC_CORR reads 1 (2 from all ones). A first
change that left the count out when the pending entry is cancelled in the
completing cycle did not remove the miss (no cancel falls in that cycle) and
was not kept; the fix the trace points to, no pending entry where the update
patches an in-flight fill of the same set and way, needs every level laid
out again and is listed.

5 Flat timing
=============

``make flat-timing`` reads every level's routed netlist, the top's
parasitics and each partition instance's own parasitics by path, and times
the top flat, one corner a session (``flow/flat_timing.tcl``). Two faults of
the script were found and mended on this pass: it read the constraints
before the parasitics, so that the port budgets counted from a reference
register chosen on unannotated wires (on the layout of 9c45f7c setup read
+4.6 ps instead of -13.6 ps), and its summary took insertion delay and skew from
``report_clock_latency``, derated and with the divider's flip-flop (clocked
early by design) as the earliest sink, which read a skew of 520.2 ps. It now
lists every flip-flop and SRAM clock pin without derates, the divider's
flip-flop left out. On the layouts of 75ba697 (top) and 0f8236d
(partitions):

::

   setup TNS at SS -12.9 ps; clk at SS: 52338 sinks, 567.8 ps (u_fill.hold_data_q[339]$_DFF_P_/CLK)
     to 673.4 ps (u_response.rsp_data[11]$_DFF_P_/CLK)
   FAIL  setup WNS at SS                              -12.9 ps  (>= 0.0)
   FAIL  hold WNS at SS                                -4.1 ps  (>= 0.0)
   FAIL  hold WNS at FF                               -25.9 ps  (>= 0.0)
   FAIL  clk insertion delay at SS (latest)           673.4 ps  (<= 595.0)
   FAIL  clk skew at SS (latest - earliest)           105.6 ps  (<= 100.0)
   PASS  clk_reg insertion delay at SS (latest)       607.4 ps  (<= 714.0)
   FLAT FAIL: 1 of 6 figures within their bars

``make flat-timing-bad`` holds the same reports to bars that no layout meets
(100 ps of insertion delay, 1 ps of skew) and fails, as it must; a summary
given a log without a sinks line or with an unreadable one stops with exit
2.

The worst setup path runs from ``u_east.tag_q[0]`` to ``mem_tag[0]``, whose
register the flat run clocks at 674.1 ps; the hold misses are fill link
inputs into the fill port register. The top's own sign-off, which reads the
partitions by their views, meets setup and hold at every corner on the same
layout (section 4). The flat clock arrivals in the north-east run about 50
to 60 ps later than the route stages' report gives for the same registers;
the cause has not been found, and the flat figures stand as listed misses.

The run record "Flat timing against the route stages' reports" found the
cause later. The clock arrivals agree, and the flat run's port budgets
counted from a bank's flip-flop.

6 The project's checks on the routed layouts
============================================

``make layout-metrics`` with each level's final DEF (``LAYOUT_DEF_LEVEL``):

============================ ============== ============== ==============
Figure                       csc_bank       csc_dir        csc_top
============================ ============== ============== ==============
Utilization (54 +/- 3%)      56.9%          57.2% (fails)  49.7% (no bar)
Hold buffers (under 10%)     3.28%          4.98%          23.35% (fails)
SLVT share (at most 32%)     9.7%           14.3%          13.9%
Outline (1.5 +/- 0.01)                                     420.2 x 630.5
                                                           um, 1.500
============================ ============== ============== ==============

``make scan-shift`` with every level's routed netlist (``SCAN_NETLIST_LEVEL``)
flushed a pattern through both chains of each partition alone and through
all 12 chains of the routed top with its routed partitions, 0 wrong bits in
each (the top: chains of 2,871, 5,240 or 5,241, and 2,321 or 2,322
flip-flops, 5,308 bits compared a chain). ``make xcheck`` and the failing
inputs of each check run in CI.

7 What was not run, and what is not understood
==============================================

- The directory's whole run of this pass came before test_mode was listed
  in its configuration; section 8 gives a later whole run.
- The partitions' routed views that the top reads were written from their
  layouts of 0f8236d, one corner a session; the flow's and sign-off's
  figures of the top rest on them.
- The clock tree of the top's runs 5 and 6 has 16 levels and 313 buffers,
  against 13 levels and 216 buffers on the placement of 998ce0b; the
  partition pins came 60 ps later (284 to 340 ps). The placement changed
  with the kept port buffers; why the tree builder went deeper was not
  analysed.
- The top's static drop of 12.8% comes from sign-off feeding each partition
  at one node in its middle; the project's drop check with the partitions
  loaded along their supply straps reads 1.74% and 2.38% and stands in for
  it (``runs/top_ir.rst``).
- The flat run's clock arrivals, 50 to 60 ps later in the north-east than
  the route stages' report, were not reconciled on this pass (see the
  closing note of section 5).
- The core_reset miss of the netlist simulations is traced but not mended
  (section 4); the protocol and pipeline models were not run again (last at
  5bde96a).
- The top's tree hook repairs every net with the case analysis of scan_en
  lifted, not the scan_en and test_mode trees alone.
- The bump points (``make bumps``, commit d92037a) were generated from the
  placed top of that commit, whose die is 420.174 x 630.450 um; that
  commit's message gives the older die of 419.526 x 629.370 um by mistake.

8 Rebuild and whole runs again
==============================

At commit 1f86ac1, with sign-off 1.6d, every level was built again from the
committed files into an empty build folder, with the flow's default of 6
threads (the bank and the directory side by side, then the top):

::

   make final-csc_bank routed-views-csc_bank     about 10 minutes
   make final-csc_dir routed-views-csc_dir       about 6 minutes
   make final-csc_top                            about 9 minutes

The route stages' reports equal those of sections 2 and 3 to the last digit:
bank setup +0.4 ps at SS, hold +12.3 ps at SS and +2.1 ps at FF; directory
-3.4 ps, +3.2 ps and +0.2 ps; top +8.8 ps, +23.4 ps and +4.8 ps with 15,638
hold buffers.

The partitions were then run whole again on these layouts, one at a time,
with ``--record``:

::

   signoff run signoff/csc_bank.toml -j 6 --record --out build/signoff/csc_bank     2,815 s
   SIGNOFF OPEN csc_bank (not signed off): 24 passed; open: mutants, gatesim, ir

   signoff run signoff/csc_dir.toml -j 8 --record --out build/signoff/csc_dir       1,302 s
   PASS  structure    7 of 7 items passed
   OPEN  slack        33 of 36 items passed (setup -2.3 ps at SS, hold -0.4 ps at FF)
   OPEN  gatesim      20 of 22 items passed (the core_reset miss)
   PASS  mutants      2 of 2 items passed (26 of 30, 17 of 20 in control logic)
   SIGNOFF OPEN csc_dir (not signed off): 25 passed; open: gatesim, slack

Every figure that they record equals the earlier runs' (``runs/signoff.csv``
is unchanged). Each run now says OPEN, not FAIL, since its misses are listed.
The directory's structure check, which failed on test_mode before that input
was listed, passes.

The top's drop check, whose open item is a ``tool:`` row, was tried again
with sign-off 1.6d on the rebuilt top, once both partitions' whole runs
above were in the build (an earlier try with only ``--only power,ir``
reports of the partitions gave the partitions no power and was stopped):

::

   signoff run signoff/csc_top.toml -D bank_views=build/flow/csc_bank/final/views \
     -D dir_views=build/flow/csc_dir/final/views --only power,ir -j 6 --out build/signoff_ir/csc_top
   PASS  power        3 of 3 items passed, 462 s
     note: each csc_bank counts with the 73.65 mW of its own run
     note: each csc_dir counts with the 31.59 mW of its own run
   OPEN  ir           0 of 2 items passed, 2150 s
     fail drop/VDD: 12.839 % (at most 2.5), 89.9 mV at u_bank3 (159.926, 46.833)
     fail drop/VSS: 13.968 % (at most 2.5), 97.8 mV at u_bank3 (159.926, 46.449)
   figures: power_mw=361.94

The figures and the worst point are those of the whole run of section 4, so
the row stands. The project's check on the same build (``make top-ir
TOP_IR_SIGNOFF=build/signoff_ir``, 19 s, with the partitions' power and drop
from their ``--only power,ir`` runs in that folder) read 1.74% on VDD and
2.38% on VSS and passed, as in ``runs/top_ir.rst``; ``make top-ir-bad`` failed
with one bump point a rail, as it must.

