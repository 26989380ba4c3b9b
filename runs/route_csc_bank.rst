=============================================
Clock tree, routing and GDS of the stage bank
=============================================

1 Run
=====

The placed bank was taken through clock tree synthesis, timing repair, hold
repair at SS and FF, global and detailed routing, antenna check, filler cells
and GDS, with the commands below on 6 threads. The RTL, constraints and
placement are those of commit c675dd4 (a clean export of that commit), and
the layout files after placement those of commit 19105f6, whose settings ran
unchanged. The top Makefile did not include ``flow/route.mk`` then, so make
was given both files.

::

   make place-csc_bank
   make -f Makefile -f flow/route.mk final-csc_bank
   signoff run signoff/csc_bank.toml --only slack,electrical,clocks -j 6 \
     --out build/flow/csc_bank/signoff_timing

From the placed database to the final DEF took under 5 minutes, most of
it in global routing and its repairs; detailed routing took 17 seconds. The
flow is deterministic: the same commit gave the same figures twice.

The routed layout is timed by ``flow/route_report.tcl`` in one session per
corner, on parasitics extracted from the routed wires, with the constraints
read after the tree, so that the port budgets count from the mean clock
arrival. Latency and skew are read without derates; slack with them.

2 Results
=========

The figures of the final layout are listed below, timed by the flow's own
extraction and by sign-off's (section 6). Cell area counts the standard
cells without filler, decap and tap cells; the five SRAMs add 6,456 um2.

=============================== ==================== ====================
Figure                          Flow                 Sign-off
=============================== ==================== ====================
Stage reached                   GDS (``6_final.gds``)
                                and final DEF
Setup WNS / TNS at SS           -8.1 / -27.6 ps      +7.9 ps / 0
Hold WNS / TNS at SS            -3.9 / -7.1 ps       -5.2 / -22.5 ps
Hold WNS / TNS at FF            -11.1 / -447.7 ps    -12.0 / -560 ps
Global route overflow           2 tracks on 2 gcell
                                edges, each with
                                free tracks left
Detailed route violations       0 (antennas 0)
Cell area                       6,752.8 um2 in
                                45,052 cells
Utilization                     57%
Clock latency at SS             251.1 to 291.1 ps
                                (SRAM pins 254 to
                                291)
Clock latency at FF             148.5 to 175.6 ps
Skew at SS / FF                 40.0 / 27.2 ps
Hold buffers                    1,490 cells,
                                115.1 um2, 1.70% of
                                cell area
SLVT share                      16.4% of cells
=============================== ==================== ====================

The latency budget of 280 +/- 10 ps is missed by 19 ps at the early end,
and the skew of 40 ps is twice the 20 ps that the budget allows inside the
partition. Every setup and hold miss is on a port path.

3 Clock tree
============

The tree has 164 buffers in five levels with BUFx6f at its root, 144 of
them leaves that drive up to 64 flip-flops each, and one BUFx4 between the
clock pin and the root. Clock wires are estimated on M5 and routed on M4 to
M6.

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree after it. On a shared leaf, the SRAM's 25 fF clock
pin slowed the leaf, and the SRAMs were clocked at 334 to 374 ps against
311 ps for the earliest flip-flop (estimated after placement). Each SRAM now
gets a leaf buffer of its own, of the same cell and fed from the same net as
the leaf nearest to its clock pin, and its clock pin lies inside the
registers' spread.

The tree builder reports 13 ps of skew on its own estimate, but the routed
tree spreads over 40 ps. The trunks to the west half cross the SRAMs on M6,
and at FF the west port registers (``l0``) are among the latest sinks.
Wide-spaced trunks (the builder's non-default rule on half the levels) made
the spread 48 ps at global route, so they are off.

4 Cause and fix
===============

The first global route overflowed by 13,761 tracks, 12,322 of them on M6.
The data SRAMs fill 84 of the core's 88 um of height and block M1 to M4, so
every net that crosses them east to west has M6 alone. The overflow counts
against the platform's capacity less a quarter, and every edge still had
free tracks. M6 holds no pins and its supply straps are already taken off,
so it now keeps a reserve of 5% (``flow/route_layers.tcl``), and global
routing ends with 2 to 8 tracks over on edges with free tracks left. Detailed
routing then converged in six passes (5,336, 1,648, 834, 204, 153 and 0
violations).

Timing repair after the tree and after global routing removed the port
buffers of placement, so that some ports drove their registers directly:

::

   Startpoint: dch_data[38] (input port clocked by clk)
   Endpoint: u_dchq.input_msg[38]$_DFF_P_
     1   11.19   58.12   18.35  285.27 v dch_data[38] (in)
                 65.66   10.36  295.62 v u_dchq.input_msg[38]$_DFF_P_/D
                                -16.52   slack (VIOLATED)

Hold repair can't pad such a net. The 750 port buffers are now kept
(``flow/cts_repair.tcl``), and the worst hold at global route went from
-16.5 to -4.6 ps.

The runs that decided the settings are listed below, all from the same
placement. Slack and latency are routed and extracted, at SS for setup and
latency and at FF for hold.

================================== ========= ========= ============== =========
Run                                Setup     Hold FF   Latency at SS  Hold
                                   WNS / TNS WNS / TNS (ps)           buffers
                                   (ps)      (ps)                     (area)
================================== ========= ========= ============== =========
Port buffers kept, no root delay   -5.2 /    -8.3 /    231.4 to 270.7 1.75%
                                   -20.4     -52.6
Two BUFx4 at the root, hold        -10.4 /   -9.2 /    280.6 to 320.0 6.54%
margin 20 ps, setup margin 10 ps   -46.3     -269.0
One BUFx4 at the root (final)      -8.1 /    -11.1 /   251.1 to 291.1 1.70%
                                   -27.6     -447.7
As final, repeaters every 40 um    -6.7 /    -13.3 /   323.6 to 364.9 1.61%
on the trunks                      -133.2    -489.4
================================== ========= ========= ============== =========

A margin of 20 ps for hold took 6.5% of the cell area in buffers, most of it
on the 8,700 scan paths, and left the worst port hold no better, so the
margin is 10 ps for function mode and the scan chains alike. Repeaters on
the trunks added 70 ps of latency and did not narrow the spread.

5 What fails
============

The misses are port paths whose registers are clocked away from the mean
arrival that the port budgets count from. At FF the west port registers are
clocked 26 ps after the reference register, and hold fails on the lookup
inputs by up to 11.1 ps:

::

   Startpoint: lk_wdata[57] (input port clocked by clk)
   Endpoint: l0[62]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    146.9  146.9   clock network delay (propagated)
      0.0  146.9 v input external delay
      8.8  156.9 v hold12114/Y (BUFx2_ASAP7_75t_SL)
      9.3  166.2 v input254/Y (BUFx2_ASAP7_75t_L)
     10.5  176.7 v _55673_/Y (AO32x1_ASAP7_75t_L)
    172.6  172.6   clock network delay (propagated)
                 -11.1   slack (VIOLATED)

At SS the same registers are clocked early, which left those paths about
14 ps of setup slack at global route (``l0[69]``, in the run with two root
buffers), so hold repair can't add the delay that FF needs. The skew between
the two ends changes sign between the corners, most likely because the west
branch is mostly wire and the rest mostly cells. The hold report credits no
common tree between the reference register and the capturing one (0.0 ps of
reconvergence pessimism), so the 5% clock derates count on the whole latency
of an input path, and the buffer at the root should cost each such path
about 1 ps at FF. In the flow's own timing the response registers on the
east side are clocked 37 ps after the reference register at SS, derates
included, and setup fails on the response outputs by up to 8.1 ps
(``rsp_data[37]``), where a hold buffer stands on the same path. Sign-off
passes those paths.

6 Sign-off timing
=================

``signoff run signoff/csc_bank.toml --only slack,electrical,clocks`` on the
final DEF gave the lines below. Setup is met in every mode and corner (worst
+7.9 ps at SS, on ``u_dchq.input_msg[115]``), so the flow's own extraction
reads setup 16 ps worse than sign-off. Hold fails only on lookup inputs into
the west port registers, the same paths in both modes.

::

   PASS  electrical   13 of 13 items passed, 363 s
   PASS  clocks       10 of 10 items passed, 1452 s
   FAIL  slack        30 of 36 items passed, 364 s
     fail hold/func/SS: -0.005232 ns (at least 0), lk_wdata[70] to l0[75]$_DFF_P_/D; 11 of 18027 endpoints miss
     fail hold/func/TT: -0.009752 ns (at least 0), lk_wdata[70] to l0[75]$_DFF_P_/D; 67 of 18027 endpoints miss
     fail hold/func/FF: -0.012004 ns (at least 0), lk_wdata[57] to l0[62]$_DFF_P_/D; 119 of 18027 endpoints miss
     fail hold/shift/FF: -0.012004 ns (at least 0), lk_wdata[57] to l0[62]$_DFF_P_/D; 118 of 18027 endpoints miss

Sign-off's clock figures are a mean arrival of 267.4 ps at SS (199.3 ps at
TT, 160.5 ps at FF), a clock skew of 27.7 ps, a port skew of 5.3 ps and a
clock slew of 46 ps at TT against the limit of 60 ps.

Each of the 119 endpoints that miss hold at FF has 17 to 44 ps of setup
slack at SS in sign-off (``l0[62]``: hold -12.0 ps, setup +35.3 ps), at
least twice its hold miss plus 10 ps. The flow's estimate at global route
gave those paths about 14 ps of setup, which is why its hold repair left
them. The scan chains pass hold in shift mode.

In sign-off's path the west branch of the tree (``clkbuf_2_0_0_clk``) takes
42.5 ps at FF for 12.4 fF of load where its sibling takes 31.7 ps for 21.1 fF:
its input wire crosses the SRAMs, and wire delay does not shrink with the
cells at FF.

A routed hold repair that may take setup slack confirms that the window is
too narrow. With ``repair_timing -hold -hold_margin 4
-allow_setup_violations`` after the global-route repairs (86 more hold
buffers), sign-off gave:

::

   fail setup/func/SS: -0.013467 ns (at least 0), lk_wdata[6] to l0[11]$_DFF_P_/D; 23 of 18025 endpoints miss
   fail hold/func/FF: -0.00575 ns (at least 0), lk_wdata[71] to l0[76]$_DFF_P_/D; 20 of 18027 endpoints miss

Hold at FF improved from -12.0 ps on 119 endpoints to -5.8 ps on 20, and
setup at SS then failed on 23 others of the same inputs, so that repair is
not part of the flow. The lookup inputs can't meet both until the west port
registers are clocked at the mean arrival at both corners.

What is open:

- Hold into the west port registers at SS, TT and FF. Padding alone trades
  it for setup (above); the tree's west branch needs the same share of wire
  as the rest, or the port registers a branch of their own, so that they
  lie at the mean arrival at both corners.
- The latency budget of 280 +/- 10 ps with a spread of 40 ps.
- Shift-mode hold is repaired after the tree; the routed report of the
  flow times function mode only, and sign-off covers both.
- No metal fill: the platform has no fill rules for it.

7 The bank at commit 6501ad6
============================

The same flow was run from a clean export of commit 6501ad6, whose bank has
one drain per data macro and sixteen write-buffer entries. Synthesis gave
48,797 cells and 10,481 registers (37,085 and 8,701 before), placement met
setup (+28.6 ps) at 57.3% utilization, and the tree built as before, but
global routing stopped with 35,312 tracks over and wires of 827,258 um
(532,108 um before):

::

   [WARNING GRT-1285] 1674 nets must cross the edge of the area from (0.0, 0.0)
   to (194.4, 88.0) um, but at these settings the router counts 1154 tracks
   across it, so the route can't finish. Macros there: u_data0.u_macro,
   u_data1.u_macro, u_data2.u_macro and 2 more.
   [ERROR GRT-0116] Global routing finished with congestion.

Nets that cross the SRAM band east to west have M6 and the 4 um of rows
above and below the SRAMs, about 1,150 tracks, and the new bank needs 1,674.
No layout setting after placement adds tracks there: the floorplan (core
height, macro order, where the drains sit) or the RTL must take about 520
nets off that cut. That run stopped at the clock tree, its furthest clean
stage.

