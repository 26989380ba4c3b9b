=================================
Placement of every level at SS
=================================

1 Run
=====

Every level was taken through floorplan, power grid, scan swap, global
placement, scan stitching, port buffering and design repair, detailed
placement and setup repair, at commit 11b834f (a clean export of that
commit), with the commands below on 6 threads.

::

   make synth-csc_bank synth-csc_dir synth-csc_top equivalence-bank
   make place-csc_bank check-floorplan-csc_bank equivalence-bank-placed
   make place-csc_dir  check-floorplan-csc_dir
   make place-csc_top  check-floorplan-csc_top
   make views-csc_bank views-csc_dir

The top places the partitions by a LEF and an SS timing view written from
their placed layouts (``build/flow/views``). Timing is that of the legal
placement at SS, with ideal clocks, wires estimated from placement, 5%
derates early and late on cells and nets, 10% on the SRAMs and 28 ps of setup
uncertainty, as the constraints set them. The constraints are read again
before the repair, so that their scan exceptions, which need the scan
flip-flops, apply. All of it, synthesis, both equivalence checks and the
partitions' views at three corners included, took 4 minutes 53 seconds.

2 Results
=========

The placed figures of each level are listed below. Utilization counts cells,
taps and macros over the core; at the top the partitions count as macros by
their outlines, and the top's own cells fill 9.3% of the core around them.
The SLVT share counts placed cells without taps and macros.

========== ============== ====== ======= ====== ========== ====== ==========
Level      Outline (um)   Util.  Cells   SLVT   Scan       WNS    TNS
                                                flip-flops (ps)   (ps)
========== ============== ====== ======= ====== ========== ====== ==========
csc_bank   268.7 x 88.0   55.8%  42,473  11.4%  8,701 in   +30.1  0
                                                2 chains
csc_dir    62.3 x 190.0   55.3%  23,117  13.5%  4,643 in   +24.2  0
                                                2 chains
csc_top    358.9 x 538.7  59.7%  32,025  8.8%   5,207 in   -14.6  -387.8
                                                2 chains
========== ============== ====== ======= ====== ========== ====== ==========

The floorplan check passed at every level with no miss. The synthesized bank
and the placed bank (its chains stitched, scan_out taken off both sides) were
each proved equal to the RTL by ``make equivalence-bank`` and ``make
equivalence-bank-placed`` (exit 0, from two ticks of rst_n low, with scan_en and
test_mode held at 0 and the SRAMs compared at their pins).

The outlines follow from the netlists. The bank is 269 um wide in place of the
planned 185 um, because its cell area is twice the estimate (see the
synthesis record), and the top's outline, which keeps 1.5:1 and holds a bank,
the 10 um vertical channel, the directory and the east strip in its width,
grows from 268 x 402 um to 358.9 x 538.7 um. The extra height goes to the
north band.

3 Cause and fix
===============

The first run at commit ec539d4 had no port register fences and no setup
repair after detailed placement, which the stock flow leaves to the clock
tree step. The bank then missed on its output ports:

::

   Startpoint: u_outq.slots[0][32]$_DFFE_PP_
   Endpoint: wb_data[32] (output port clocked by clk)
     -754.0  161.0   output external delay
                             -122.9   slack (VIOLATED)

The partition budget leaves 161 ps from the clock to the pin, so a port
register can't sit away from its pin. The flow now fences every flip-flop
that a port reaches through at most two cells into a band along that port's
edge (``flow/port_fences.tcl``: 136 flip-flops west and 555 east in the bank,
2,042 west in the directory), and keeps the macros clear of the bands. The
fences alone moved the worst path inside, to weakly driven control fan-out
(rmw_set to the write buffer, -165 ps); a setup repair after detailed
placement, with hold left for after the clock tree, closed both. The top,
whose worst path was the synchronized core reset fanning out over the die,
improved the same way. The figures before and after are listed below.

=================================== ============ ============ ===============
Run                                 csc_bank     csc_top      Commit
                                    WNS / TNS    WNS / TNS
                                    (ps)         (ps)
=================================== ============ ============ ===============
No fences, no setup repair          -122.9 /     -559.5 /     ec539d4
                                    -17,290      -149,367
Fences, no setup repair             -165.4 /                  ec539d4
                                    -49,507
Fences and setup repair             +42.3 / 0                 ec539d4
Fences and setup repair             +42.3 / 0    -31.3 / -75  5e3dc68
Fences and setup repair             +40.7 / 0    -21.4 /      4513c00
                                                 -21.4
Constraints read again before       +30.1 / 0    -14.6 /      11b834f
repair                                           -387.8
=================================== ============ ============ ===============

The RTL of the bank and the directory changed between the commits of the last
three rows as well, so only the first three rows compare the flow's settings
alone.

4 What still fails
==================

At the top endpoints miss by at most 14.6 ps, 387.8 ps in all. The worst are
the fill link's select registers and a response output:

::

   Startpoint: fill_valid (input port clocked by clk)
   Endpoint: u_fill.in_select_q[26]$_DFFE_PP_
                      520.0  520.0 v input external delay
     22   13.2   22.9   30.8  873.5 v load_slew16552/Y (BUFx6f_ASAP7_75t_SL)
                                -14.6   slack (VIOLATED)
   u_response.rsp_hit[2] -> rsp2_hit                       -14.4 ps

fill_valid enters at the north-west corner with 520 ps of its period gone and
fans out to the select registers of the whole fill entry. At commit 4513c00
the worst path was fill_ready (-21.4 ps), decided from the directory's staging
read in the middle of the east spine and leaving at the north-west corner;
at 5e3dc68 rsp3_valid (-24.5 ps) and the core reset's one-period bound to its
synchronizer (-9.6 ps) missed as well. The top also reports slew misses of
up to 620 ps against 320 ps around the fenced response registers
(rsp_hit[1], rsp_hit[2]), whose inputs cross from the banks into the east
strip. These are left to the top's RTL and to the next layout run.

5 What was not run
==================

No clock tree, hold repair or routing was run, so hold, skew and latency are
not judged here, and the placed figures rest on ideal clocks. The top's flow
reads the partitions' slow views; typical and fast views are written too, each
in a session of its own, all from placed (not routed) partitions. The placed bank's equivalence check first ran without the reset
and without hints, and ended after 16 minutes with no answer (exit 2), having
paired no registers, since the setup repair had rebuilt 670 cones of logic.
With the reset named and the synthesis stages as hints it passes in under a
minute (the check's own lines are in ``tools/log_excerpts.rst``). Sign-off's early run is in its own record.

6 Placement after the bank's buffer grew
========================================

The 16-entry write buffer and the two-step drain (commits 8ef89ce to
5f6ef18) made the bank 48,797 cells and 309.4 um wide, and the top's outline
grew to 399.7 x 599.7 um. The flow of commit f59faea, run as CI runs it,
placed the levels as listed below.

========== ======== ========== ================================================
Level      WNS (ps) TNS (ps)   Worst path
========== ======== ========== ================================================
csc_bank   +28.6    0          output ports (wb_data, rsp_conn_id)
csc_dir    +28.0    0
csc_top    -121.7   -6,695.8   fill_tag[1] to u_fill.in_select_q[13]
========== ======== ========== ================================================

The fill link's input registers sit by the staging SRAMs in the north-east
corner, about 350 um from their pins at the north end of the west edge, and
the 423 ps left after the outside budget do not cover the wire:

::

   Startpoint: fill_tag[1] (input port clocked by clk)
   Endpoint: u_fill.in_select_q[13]$_DFFE_PP_
     520.0  520.0 v input external delay
     ...    eight buffers along the north band
                              1008.2   data arrival time
                               886.5   data required time

A fence that held u_fill.in_* within 30 um of the west edge was tried once.
The top then missed by 170.0 ps (TNS -11,551.2 ps) on the register copies'
logic in u_config, which the placer spread over the wider die, so the fence
was not kept. The next fix is in the top's RTL: a register stage on the fill
link next to its pins, and the register copies placed as a group.

7 Top port registers at their pins
==================================

The top was placed seven times while its port logic was rebuilt, each run
with ``make place-csc_top`` (6 threads) on the working tree of the commit
named below, at SS with ideal clocks. The table lists the worst paths that
decided the next change.

======= ======== =========== =================================================
Commit  WNS (ps) TNS (ps)    Worst path and change that followed
======= ======== =========== =================================================
f59faea -121.7   -6,695.8    fill_tag to u_fill.in_select_q: the fill input
                             registers sat by the staging macros, 350 um from
                             their pins
(run 1) -300.4   -7,114.2    port and hold registers on the fill link, ready
                             registered: rsp0_data from the fenced strip
                             (702 ps of slew), fill_ready (-134.8 ps), the
                             lookup ready (-70.6 ps), core reset into
                             u_config.accepted_q (-110.3 ps)
(run 2) -248.7   -34,111.5   port buffers off, pin gates in the fences, a fill
                             port fence and lookup gates per port: the
                             lookup accepted flags into the open flags through
                             u_config and back (-248.7 ps), write-back beat
                             into the staging macros (-204.7 ps)
(run 3) -28.0    -731.4      accepted flags registered again in u_config, quiet
                             count only with the ports closed, write-back beat
                             gated per slot, staging selects from registers:
                             port tag through the marks to the staging
                             address and to the port register's enables
299c786 +37.2    0           current flags per fill entry, enables from valid
                             flags only, fenced flip-flops stitched as one run
                             (bank -1.8 ps, directory +28.2 ps)
c3ef1d6 -149.3   -597.6      with repair_design after setup repair: chains of
                             BUFx2 on the core reset into the strip, write-back
                             holders' enables on wb_valid (-81.5 ps)
7d2ac28 -67.6    -1,335.7    repair_design dropped, strip reset copy, holders
                             loading while empty: port tag to fill_ready
                             (-67.6 ps), staging macro to u_bank3's FILL
                             inputs (-54.5 ps), rsp3_valid (-42.2 ps)
4df69d8 -96.3    -153.2      pessimistic fill_ready, responses counted from
                             the banks, staging macros moved next to the
                             directory: the strip's reset copy through an AND
                             left outside the fence (-96.3 ps), core reset to
                             the lookup accepted flags (-37.4 ps)
(run 8) -110.8   -892.3      D-side gates fenced, lookup flags without reset:
                             one reset copy along 390 um of fence (-110.8 ps)
3d96f5d -108.3   -577.5      a reset copy per response port: responses of
                             banks 0 and 1 blocked by the staging macros above
                             the directory (-108.3 ps), u_bank3 cfg_inject_valid
                             through BUFx2 chains (-75.1 ps)
574fc18 +45.5    0           12 um channel under the staging macros, BUFx2 left
                             out of repair; two slew misses left
96bd67f -26.9    -36.7       30 um vertical channel for global routing, every
                             port buffered into its gate's fence
run 13  -204.1   -2,488.9    with the bank's macro column, the staging macros
                             turned to face west: the lookup open flags from
                             the configuration logic (-204.1 ps), staging
                             writes (-85.2 ps); not kept
38ab239 +29.5    0           staging macros facing east again, the open flag
                             registered in the configuration logic and at
                             each port, reset synchronizers fenced at the
                             reset pins (bank +6.8 ps, directory +28.2 ps)
======= ======== =========== =================================================

Runs 1 to 3 were made on the working tree between commits 2970c42 and
299c786, and run 8 on that between 4df69d8 and 3d96f5d, before the changes
were committed. The same commit placed the
bank at -1.8 ps and the directory at +28.2 ps in every run after the stitch
change, so the spread in the top's figures between runs is the top's own.

The fill link's port register (520 flip-flops and their load muxes) stands in
a 16 x 40 um fence at the north end of the west edge (33% of the fence's
area), each lookup port's open flag and gates in the strip between the west
edge and its bank, and the response registers, with their output inverters,
in the east strip. A second register stage between the staging macros and the
banks was tried on the working tree after 7d2ac28: it made update_latency_max
9 in workload, and shared_race then failed (a reader answered the owner's
previous word 11 cycles after a write, against the requirement of 11), so it
was not kept. The staging macros were moved instead from the north edge to
12 um north of the directory. The layout picture (doc/figures/csc_top_placed.png)
is of commit 38ab239.
