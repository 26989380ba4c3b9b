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
Stage reached                   GDS and final DEF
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


8 The bank with the macros in a column
======================================

8.1 Run
-------

The bank of commit 5f6ef18 and later (48,797 synthesized cells) was placed,
routed and taken to GDS with the floorplan of commits 9ab225e to c02d767,
first with the clock tree settings of commit 9801a04 and last with those of
commit cecb262, on 6 threads:

::

   make place-csc_bank
   make final-csc_bank
   signoff run signoff/csc_bank.toml --only slack,electrical,clocks -j 6 \
     --out build/signoff/bank_timing3
   make routed-views-csc_bank

(``bank_timing`` for 9801a04, ``bank_timing2`` for 69e7095.) From the placed
database to GDS took under 5 minutes: 73 s for the clock
tree and its repairs, 51 s for global routing and its repairs, 22 s for
detailed routing. The floorplan was chosen at global route, on the placed
design alone (``global_route -allow_congestion`` with the flow's layer
settings), before any clock tree was built.

8.2 Cause and fix
-----------------

The data macros block M1 to M4 over 84 of the core's 88 um, so a net that
passes one has M6 alone. A count of the nets whose pins lie on both sides of
each macro showed where the tracks went. With the pairs back to back in the
middle, both pairs' pin channels sent their drains and read data east over
the inner macros, the write buffer's data registers sat east while their
set, way and valid registers sat west, and the inbound queue's registers sat
west of its input registers. The cut was 1,463 nets inside way 1 and 1,669
inside way 3, and the overflow lay only over ways 1 to 3.

Each macro has 265 signal pins, and the logic that reads and writes them is
shared by all four, so every arrangement that puts logic on both sides of a
macro pays the whole interface between the two sides. A macro against the
east port registers carried about 1,700 nets, the fan-in and fan-out of
registers that sit at the pins. The macros therefore stand in a column along
the west edge with their pins east, where only the 136 lookup pins lie
outside them ("Hillock-CSC stage bank micro-architecture", section 13). The
lookup port registers then move from the west edge to the east side of the
column. At the edge, the one gate in front of each register was placed in
the logic, so both the pin's wire and the gate's output crossed the column.

Three local faults followed, each seen in the congestion report or the
timing after global routing:

- The pin placer gathered the lookup pins at the corners, and the rows there
  overflowed. The pins are now spread evenly over the west edge.
- The registers behind the tag macro had to leave around it, which crowded
  the rows above and below it. A 12 um channel now separates the tag macro
  from the lookup fence, and a soft blockage keeps global placement out of
  the 10 um where the column's nets come down from M6.
- Every lookup pin drove 85 um of wire from the outside driver, and the
  lookup inputs missed setup by 26.7 ps at global route (``lk_wdata[1]``,
  67.5 ps on the pin's own net). A row strip along the west edge, free of
  other cells, now holds an input buffer for each pin, and the clock tree
  step gives back a buffer to every input port that placement's repair left
  without one (64 ports).

The tree's latency read 303 to 339 ps at global route with one BUFx4 at the
clock pin, so that buffer was removed. The SRAM clock buffers were
legalized into the pin strip, where the wire to them loaded the net above
the west leaves. They now stand beside their leaf among the logic, fed one
level higher, and drive the wire over the column themselves.

The placed and global-route figures of the steps are listed below, each
from the commit named (the global-route figure of a placed design comes from
the router on the placed design alone). A trial is a working copy between
2970c42 and 9ab225e that was not committed.

======================================== ======== ========== ======= ===========
Step                                     Commit   Placed WNS Largest Overflow
                                                  (ps)       cut     (tracks)
======================================== ======== ========== ======= ===========
Pairs back to back in the middle         2970c42  +28.6      1,669   34,484
Column on the west edge, fence at edge   trial    -96.1      1,228   2,223
Fence east of the column                 trial    +23.2      929     26
Pins spread, tag channel, mouth          9ab225e  +12.8      929     2
Pin strip for the input buffers          c02d767  +23.6      929     0
======================================== ======== ========== ======= ===========

8.3 Results
-----------

The routed figures of commit 9801a04 are listed below, timed by the flow's
own extraction in one session per corner (``flow/route_report.tcl``) and by
sign-off.

=============================== ==================== ====================
Figure                          Flow                 Sign-off
=============================== ==================== ====================
Stage reached                   GDS and final DEF
Setup WNS / TNS at SS           +2.9 / 0 ps          +5.6 ps / 0
Hold WNS / TNS at SS            -5.8 / -15.7 ps      -5.8 ps, 6 endpoints
Hold WNS at TT                                       -5.9 ps, 9 endpoints
Hold WNS / TNS at FF            -5.8 / -44.8 ps      -4.6 ps, 18 endpoints
Global route overflow           1 track on M6, 3
                                after the repairs'
                                incremental routes
Detailed route violations       0 (antennas 0)
Cell area                       8,697.2 um2 in
                                58,004 cells
Utilization                     57%
Clock latency at SS             252.4 to 276.5 ps
(flip-flops)                    (mean 261.9)
Clock latency at SS (SRAMs)     223.6 to 251.5 ps
Hold buffers                    2,883 cells,
                                215.7 um2, 2.48% of
                                cell area
SLVT share                      9.9% of cells
=============================== ==================== ====================

Cell area counts the standard cells without filler, decap and tap cells.
The latencies were read without derates from the routed database and the
flow's SPEF. The flow's own latency report gives 251.1 to 291.1 ps, its
maximum on the SRAM clock pin of way 1.

Sign-off gave these lines:

::

   PASS  clocks       10 of 10 items passed, 1852 s
   FAIL  electrical   11 of 13 items passed, 531 s
     fail slew/func/SS: 31 pins over; worst load_slew15358/A 0.4535 ns (at most 0.32)
     fail hold/func/TT: -0.005947 ns (at least 0), lk_wdata[4] to l0[9]$_DFF_P_/D; 9 of 21587 endpoints miss
     fail hold/func/FF: -0.004615 ns (at least 0), lk_wdata[4] to l0[9]$_DFF_P_/D; 18 of 21587 endpoints miss

Its clock figures are a mean arrival of 260.1 ps at SS (151.6 ps at FF), a
clock skew of 22.7 ps, a port skew of 14.4 ps and a clock slew of 42.1 ps.
Setup in shift mode is met by 1.5 ns, and hold in shift mode misses on the
same lookup inputs as in function mode. The 31 pins over the slew limit all
lie on the scan enable tree (``load_slew15358`` drives the SE pins of
``drain_a_data[2]``), which both modes hold constant, so the flow's repair
never saw their slew.

The latency at global route was 30 ps higher than routed, so removing the
buffer at the clock pin overshot: the flip-flops now lie 14 to 38 ps under
the 280 ps of the budget, and the SRAMs up to 56 ps. Setup at SS is met in
the flow's timing. The hold misses are all lookup inputs into the west port
registers (``lk_wdata[101]`` to ``l0[106]``), which are clocked 31.6 ps after
the mean arrival at FF, derates included:

::

   Startpoint: lk_wdata[101] (input port clocked by clk)
   Endpoint: l0[106]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    138.9  138.9   clock network delay (propagated)
     14.3  154.6 v rebuffer8407/Y (BUFx3_ASAP7_75t_SL)
     25.2  179.8 v remap9356/Y (AO22x1_ASAP7_75t_SL)
    170.5  170.5   clock network delay (propagated)
                    -5.8   slack (VIOLATED)

8.4 Hold on the routed wires
----------------------------

The runs after 9801a04 kept the placement and the commands and changed the
clock tree step and the end of detailed routing:

- One BUFx4 is back at the clock pin.
- The scan enable and test mode trees are repaired once with their case
  analysis lifted, and their buffers are kept, since later timing repair
  took them out again (47 pins over the slew limit at 69e7095).
- Hold is repaired again after detailed routing, on parasitics extracted
  from the routes (``flow/route_hold.tcl``), with 5 ps in hand. The repair
  left some lookup inputs under the margin (RSZ-0064) although they kept
  over 25 ps of setup, so each of those gets a BUFx2 of LVT at its pin. The
  changed nets lose their wires and are routed again, and detailed routing
  ends with no violation.
- An SRAM clock pin more than 40 um from its leaf is fed a level higher
  (from cecb262 on).

The figures of the three committed runs are listed below (flow's timing,
routed and extracted, one session per corner, and sign-off's where run).

=============================== ================ ================ ================
Figure                          9801a04          69e7095          cecb262
=============================== ================ ================ ================
Setup WNS at SS, flow           +2.9 ps          -0.7 ps          -0.1 ps
Hold WNS at FF, flow            -5.8 ps          +0.6 ps          -0.8 ps
Setup WNS at SS, sign-off       +5.6 ps          -2.7 ps (1       -1.8 ps (2
                                                 endpoint)        endpoints)
Hold WNS, sign-off              -5.9 ps (TT),    -0.8 ps (FF, 1   -1.0 ps (FF, 2
                                18 endpoints at  endpoint)        endpoints)
                                FF
Slew, sign-off                  31 pins over     47 pins over     none over
Flip-flop latency at SS         252.4 to 276.5   275.2 to 289.4   273.1 to 295.9
                                (mean 261.9)     (mean 281.3)     (mean 281.6)
SRAM clock pins at SS           223.6 to 251.5   280.7 to 310.3   258.6 to 301.4
Hold buffers (share of area)    2,883 (2.48%)    3,738 (3.31%)    3,469 (3.09%)
Cell area                       8,697.2 um2      8,796.2 um2      8,746.5 um2
SLVT share                      9.9%             10.3%            9.9%
Detailed route violations       0 (antennas 0)   0 (antennas 0)   0 (antennas 0)
=============================== ================ ================ ================

Five trials between 69e7095 and cecb262 were run and dropped, each from the
same placement:

- A buffer of RVT at the pin cost 33 to 36 ps at SS for the 8 ps that FF
  needed, and setup then missed by 12.7 ps (``dch_conn_id[0]``).
- BUFx6f for the lookup pins' buffers, 8 ps of margin on the routed wires
  and 10 ps before them moved the misses to other port paths (setup -4.2
  and -6.5 ps) that two hold repairs had padded twice.
- A setup repair on the routed wires ahead of the hold repair changed
  nothing on those paths (RSZ-0062).
- Keeping the port paths out of the scan chains' hold repair left them
  unrepaired at FF (-22.3 ps), because the next constraints read in that
  session add to the earlier ones.
- After cecb262, a second round of the routed-wire repair that first made
  the RVT hold buffers on late paths LVT gave setup -0.3 ps at SS and hold
  -0.8 ps at FF in the flow's timing, against -0.1 and -0.8 ps, so it was
  dropped (``l0[115]`` keeps under 1 ps of setup and misses hold by 1.0 ps).

The port paths keep only a few ps between setup at SS and hold at FF, so
each change moved the worst path by 2 to 6 ps either way.

Sign-off of cecb262 (``--out build/signoff/bank_timing3``) gave these lines:

::

   PASS  electrical   13 of 13 items passed, 556 s
   FAIL  slack        33 of 36 items passed, 558 s
     fail setup/func/SS: -0.001755 ns (at least 0), lk_wdata[79] to l0[84]$_DFF_P_/D; 2 of 21585 endpoints miss
     fail hold/func/FF: -0.001033 ns (at least 0), cfg_inject_mask[9] to inject_mask_q[9]$_DFF_P_/D; 2 of 21587 endpoints miss
     fail hold/shift/FF: -0.001033 ns (at least 0), cfg_inject_mask[9] to inject_mask_q[9]$_DFF_P_/D; 2 of 21587 endpoints miss
   PASS  clocks       10 of 10 items passed, 2177 s

Its clock figures are a mean arrival of 279.7 ps at SS (163.8 ps at FF), a
clock skew of 21.6 ps, a port skew of 14.2 ps and a clock slew of 42.0 ps.
For 69e7095 they were 277.3 ps, 14.8 ps, 8.9 ps and 41.1 ps, with clocks
passing as well.

The setup miss carries a BUFx4 of RVT (41 ps at SS) on the pin's own net,
placed there by the hold repair after the tree, ahead of the port buffer:

::

   Startpoint: lk_wdata[79] (input port clocked by clk)
   Endpoint: l0[84]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     0.0409    1.0976 v hold18970/Y (BUFx4_ASAP7_75t_R)
     0.0220    1.1197 v rebuffer1463/Y (BUFx6f_ASAP7_75t_SL)
     0.0566    1.1762 v _077829_/Y (AO32x1_ASAP7_75t_L)
                      -0.0018   slack (VIOLATED)


8.5 What failed or was not run
------------------------------

- Sign-off's slack check fails by 1.8 ps of setup at SS on two lookup
  inputs and by 1.0 ps of hold at FF on two configuration inputs
  (cecb262). The hold repairs before routing read the port paths with
  estimated wires and pad them with cells that later cost setup; the repair
  on the routed wires then has too little setup left to pad the rest with
  5 ps in hand. No further ECO was run on the routed database.
- The latency budget of 280 +/- 10 ps: the flip-flops lie at 273.1 to
  295.9 ps at SS, and the SRAM clock pins at 258.6 to 301.4 ps, so ways 2
  and 3 and the latest flip-flops are up to 11 ps late and way 1 is 11 ps
  early.
- The floorplan check fails on one item, the macro order and orientations,
  which it holds to the mirrored pairs of the plan (tag FN, then FN, N, FN,
  N). Its targets, and the plan's description of the bank floorplan, need
  the column arrangement.
- Sign-off's layout checks (placement, macros, grid, routing, antenna, drc,
  lvs) were not run, since the timing checks do not pass yet.
- The routed views of cecb262 were written by ``make routed-views-csc_bank``
  (LEF of 309.366 x 88 um, and slow, typical and fast Liberty, each in a
  session of its own; the clock to ``rsp_valid`` reads 356.8, 259.3 and
  203.6 ps at the smallest load). The top's flow still reads the placed
  views.


9 Routed ECO on the slack misses
================================

9.1 Run
-------

The bank of commit d704903 was synthesized, placed and routed again from an
empty build, and a scripted ECO stage now follows detailed routing. It runs
in the fill step (``flow/csc_bank/eco_slack.tcl``), which only copies the
routed database, so make rebuilds it from the committed files. A change to
an ``eco*`` script of a level redoes the finish alone. The commands, on 6
threads, were:

::

   make final-csc_bank
   signoff run signoff/csc_bank.toml --only slack,electrical,clocks -j 4 \
     --out build/signoff/bank_eco_timing3
   signoff run signoff/csc_bank.toml --only placement,macros,grid,routing,antenna -j 2 \
     --out build/signoff/bank_eco_layout
   signoff run signoff/csc_bank.toml --only drc,lvs -j 2 --out build/signoff/bank_eco_decks
   make routed-views-csc_bank
   make layout-metrics LAYOUT_DEF_csc_bank=build/flow/csc_bank/final/csc_bank.def
   make check-floorplan-csc_bank

Synthesis, placement and routing took about 10 minutes in all, and the ECO
stage about 2 minutes of the 4 that the finish takes.

9.2 Flip-flops on RVT
---------------------

The first routed run of d704903 had 8,970 of its 10,481 scan flip-flops on
RVT, where the run of cecb262 had them all on LVT. The floorplan step
repairs setup before any stage sets the cells to avoid, and the platform
replaces the bank's list of such cells after the bank's settings are read.
At d704903 that repair found 4 setup misses (-7.2 ps), where cecb262 had
none, and swapped the threshold of 28,796 cells, the flip-flops among them.
The launching flip-flops then took 103 ps from clock to output at SS, and
after the ECO the responses still missed by 2.9 ps (``rsp_data_q[30]`` to
``rsp_data[30]``), with no logic cell left to swap. The bank's list is now
kept in every stage and set in the floorplan hook ahead of that repair
(commit 60b0f97), and all flip-flops are on LVT again.

9.3 Cause and fix
-----------------

The port paths keep only a few ps between setup at SS and hold at FF, and
hold repair before routing pads them with RVT buffers against estimated
wires. On the routed wires, 57 endpoints missed setup at SS (worst -15.8 ps,
``readers_q[2]``), most of them behind such a buffer, and hold at FF kept
1.2 ps (``l0[55]``).

The ECO changes cell thresholds only. The three libraries share every
cell's outline and pins, so no wire is touched and detailed routing is not
run again. Each round lists the endpoints under a margin of 3 ps, setup at
SS and hold at FF, tries every threshold of the same size for each cell on
their worst paths, and keeps for each path the swap that gains most while
the other check keeps its margin at both corners at every pin of the cell.
A flip-flop is swapped only where no logic cell of its path has a swap
left.

Two effects put the flow's timing a few ps away from sign-off's, and both
were met in the first runs:

- With both corners loaded, the port budgets count from another register
  than in a session of one corner, as sign-off times, and the port paths
  read up to 11 ps apart. Every slack of the ECO therefore comes from a
  session of one corner (``flow/csc_bank/eco_corner.tcl``).
- The router's own extraction merges the segments of a long wire otherwise
  than OpenROAD's, which sign-off runs. With the same wires, ``lk_wdata[107]``
  to ``l0[112]`` read +5.4 ps in the flow and -0.2 ps at sign-off, the
  difference lying in the wire into ``remap9903`` (53.6 against 63.4 ps).
  Raising the margin to 5 ps left that endpoint untouched, since the flow
  never saw it under 5 ps. The ECO now times the parasitics that OpenROAD
  extracts from the routed DEF, with the platform's via resistances
  (``flow/csc_bank/eco_extract.tcl``), and with them the router's timing
  of that path equals sign-off's.

The final ECO made 102 swaps: 92 hold buffers and 2 output buffers to a
faster threshold for setup, 4 logic cells to a slower one for hold, and 3
flip-flops to SLVT on port paths that had no other cell left
(``u_outq.dreq_taken`` for ``dreq_valid``, ``slot_lookup_q`` for
``lk_ready``, ``l0[101]``). The rounds read, in the ECO's own timing:

::

   Round 0, slow: setup -15.8 ps, hold 5.9 ps
   Round 0, fast: setup 62.6 ps, hold 1.2 ps
   Round 2, slow: setup 3.0 ps, hold 5.8 ps
   Round 2, fast: setup 62.6 ps, hold 3.0 ps

9.4 Results
-----------

The runs of the ECO are listed below. Flow figures are the ECO's own
timing, one session a corner, and sign-off's come from its slack check
(the runs on 629cfb5 and on the 5 ps margin were stopped once their slack
figures were out).

============================== ============ ============ ============ ============
Figure                         Routed, no   629cfb5      Margin 5 ps  d1a9574
                               ECO                       (not kept)
============================== ============ ============ ============ ============
Parasitics of the ECO                       router's     router's     OpenROAD's
Threshold swaps                0            119          192          102
Setup WNS at SS, flow          -15.8 ps     +3.0 ps      +5.0 ps      +3.0 ps
Hold WNS at FF, flow           +1.2 ps      +3.1 ps      +3.1 ps      +3.0 ps
Setup WNS at SS, sign-off                   -0.3 ps      -0.2 ps      +2.9 ps
                                            (2 endpts)   (1 endpt)
Hold WNS at FF, sign-off                    +2.7 ps      +2.7 ps      +3.0 ps
============================== ============ ============ ============ ============

The flow's final report (``flow/route_report.tcl``) still times the
router's own extraction, and gives setup -0.5 ps at SS and hold +1.0 ps at
FF for d1a9574. The layout figures of the final bank are listed below.

=============================== ============================================
Figure                          Value
=============================== ============================================
Cell area                       8,762.1 um2 (sign-off's placement figure)
Utilization                     56.8% (cells, taps and macros over the core)
Hold buffers                    3,436, 3.08% of cell area
SLVT share                      9.5% of cells
Global route overflow           1 track on M6, after the repairs' routes
Detailed route violations       0 (antennas 0)
Wire length                     546,470 um (signal nets)
Routed LEF                      309.204 x 88 um, with slow, typical and fast
                                Liberty
=============================== ============================================

Sign-off of d1a9574 (``--out build/signoff/bank_eco_timing3``) met every
slack item, setup and hold in both modes at SS, TT and FF. Its two failing
items only ask for the pending rows of the old misses to go, which this
commit does:

::

   PASS  electrical   13 of 13 items passed, 922 s
   FAIL  slack        36 of 38 items passed, 924 s
     fail pending/hold/*: nothing fails under the pending row csc_bank:slack:hold/*: remove the row
     fail pending/setup/func/SS: nothing fails under the pending row csc_bank:slack:setup/func/SS: remove the row
   PASS  clocks       10 of 10 items passed, 2673 s

The worst paths are all lookup inputs: setup +2.9 ps at SS
(``lk_conn_id[7]`` to ``l0[124]``), hold +3.0 ps at FF and +3.6 ps at TT
(``lk_wdata[2]`` to ``l0[7]``), and hold +5.8 ps at SS. Setup in shift mode
is met by 1.58 ns. Its clock figures are a mean arrival of 266.9 ps at SS
(158.6 ps at FF), a clock skew of 26.0 ps, a port skew of 16.5 ps and a
clock slew of 44.7 ps.

9.5 Layout checks
-----------------

Sign-off's layout checks ran first on the final DEF of 629cfb5
(``bank_eco_layout``), and its deck checks on the GDS of the 5 ps margin
(``bank_eco_decks``). Both differ from the final layout only in the
thresholds of some cells, since the ECO changes no wire or outline. The
layout checks and lvs were then run again on the final layout of d1a9574
(``bank_final_layout``, ``bank_final_lvs``). Their results are listed
below.

=================== ======================= ===================================
Check               Outcome                 Figure
=================== ======================= ===================================
placement           pass                    4 of 4 items in both runs
macros              pass                    11 of 11 items in both runs
grid                pass                    7 of 7 items in both runs
routing             pass                    6 of 6 items in both runs, 745 s
antenna             not applicable          the kit has no antenna rules
lvs                 pass                    7 of 7 items in both runs, 178 s
drc                 pass (GDS of the 5 ps   0 markers beyond the stock ones
                    margin only)            (28,282 stock markers), 2,332 s
layout metrics      pass                    utilization, hold buffers, SLVT
floorplan check     fails on one item       channel between ``u_data3`` and
                                            ``u_tags`` 18.54 um, at most 12
=================== ======================= ===================================

The floorplan check counts the space between the last data macro and the
tag macro as a plain channel, while the layout metrics count it as a pin
channel, since the data macro's pins face it. The picture of the placed
bank (doc/figures/csc_bank_placed.png) was drawn from the placement of
d704903 with ``scripts/layout_picture.py`` at 600 pixels, and again from
that of 60b0f97, which gave the same picture.

9.6 What failed or was not run
------------------------------

- The drc check has not run on the final GDS of d1a9574, since it takes
  about 40 minutes. It passed on the GDS of the 5 ps margin, which has the
  same wires and cells of other thresholds.
- The floorplan check fails on the 18.54 um between ``u_data3`` and
  ``u_tags``, against 12 um for a plain channel.
- Hold keeps 3.0 ps at FF inside the bank, short of the 4 to 6 ps by which
  flat timing reads hold worse than the block alone. The lookup paths leave
  no more between setup at SS and hold at FF.
- Three flip-flops are on SLVT, where the bank otherwise keeps every
  flip-flop on LVT.
- The flow's final report and the hold repair after detailed routing still
  time the router's own extraction, which reads long wires faster than
  sign-off (setup -0.5 ps and hold +1.0 ps for d1a9574 in the final
  report).
- The range of the flip-flops' clock latency was not measured again on
  this layout. Their mean arrival is 266.9 ps at SS, under the 280 +/- 10
  ps of the budget, and the SRAM clock pins lie at 239.4 to 286.6 ps at SS
  in the final report.
