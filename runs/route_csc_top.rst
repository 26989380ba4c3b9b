=========================================
Clock tree, routing and GDS of the top
=========================================

1 Run
=====

The top was taken from placement through clock tree synthesis, timing and
hold repair at SS and FF, global and detailed routing, filler cells and GDS
at commit 998ce0b (main merged at 7d12ba6: the 30 um vertical channel, ports
buffered into their fences, the bank with its macros in a column), with the
commands below on 4 threads. Every figure in this record comes from 4
threads. The top placed at -40.4 ps, TNS -120.8 ps (SS, ideal clocks).
Main's later changes to the bank's and the top's RTL and to the fences,
merged at 9a42ce4, came after this run, and the flow was not run on them.

::

   make routed-views-csc_bank FLOW_THREADS=4
   make final-csc_top FLOW_THREADS=4

The route stages read each partition's routed views where they have been
built and the placed views otherwise; both partitions were routed on the way,
so both come in by their routed views. A placed view was written with ideal
clocks, so its clock tree arcs are 0 and its clock pin carries the clock pins
of every flip-flop inside (4,828 fF for a bank at SS). The first tree built
on placed views reached the sinks at 2.1 to 2.7 ns with slews of 6.3 ns, so
the route stages read copies of the views, made by
``flow/csc_top/route_tree_view.py``, in which a placed view's clock pin has
the load of the partition's clock root (0.53 fF, one BUFx4). A routed view,
which has a tree behind its clock pin, is copied unchanged. The partitions'
GDS were merged into the top's; the SRAMs have none.

The timing figures are the flow's own, from the parasitics extracted from
the routed wires (``route_report.tcl``, one session per corner, function
mode). Latency is read without derates, as the specification's budget
counts it.

2 Results
=========

The figures of the run are listed below.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Stage reached                   GDS with the partitions' GDS merged, final
                                DEF and parasitics
Setup WNS / TNS at SS           -117.6 / -6,586.6 ps
Hold WNS / TNS at SS            -10.9 / -364.6 ps
Hold WNS / TNS at FF            -4.0 / -20.7 ps
Global route overflow           173,758 tracks after the first routes, 5
                                after the passes and 219 on 218 edges after
                                the repairs, each edge with free tracks
Detailed route violations       0, antennas 0
clk sinks at SS / FF            508.3 to 583.0 ps (mean 535.4) /
                                347.5 to 399.2 ps (mean 365.3)
Partition clock pins at SS      255.4 to 310.6 ps, sinks at 568.7 to
                                603.1 ps with 292.5 ps (bank) and 313.3 ps
                                (directory) of internal latency
Partition sinks at FF           351.3 to 391.0 ps
clk_reg sinks at SS / FF        674.5 to 683.5 ps / 394.5 to 400.9 ps
Spread of the clk sinks         74.7 ps at SS, 51.7 ps at FF
Hold buffers                    5,347 cells, 515.8 um2, 7.4% of the
                                6,937.0 um2 of standard cells
Wire                            1,080,519 um, 680,570 vias
=============================== ==============================================

From the placed database to the final DEF took about 10 minutes. After the
tree the flow estimated setup at +28.0 ps and the partition pins at 265.0 to
291.4 ps. Routed, the pins of banks 2 and 3 came about 20 ps later (306.2
and 310.6 ps), so that their sinks lie at 598.6 and 603.1 ps, past the
specification's limit of 595 ps, and the rest of the clk sinks 25 ps
earlier. The setup misses start at those banks and end far north
(``u_bank2`` to ``u_writeback.data_q[2][20]``, -117.6 ps), and the hold
misses are lookup inputs into the same banks (``lk3_wdata[92]`` to
``u_bank3``, -10.9 ps at SS).

3 Sign-off timing
=================

``signoff run signoff/csc_top.toml --only slack,electrical,clocks -j 4 --out
build/signoff/top_timing`` reads the partitions by the placed views that
the configuration names, whose clock pins carry loads of 2.2 to 4.8 pF. Every
clock tree leaf at a partition pin then drives 9.7 pF, and the slews at the
bank pins reach 24 ns, so its checks say nothing about the top:

::

   FAIL  electrical   0 of 13 items passed, 816 s
     fail slew/func/SS: 39 pins over; worst u_bank3/clk 23.92 ns (at most 0.32)
   FAIL  slack        21 of 42 items passed, 819 s
     fail setup/func/SS: -8.9423 ns (at least 0), u_bank3/wb_data[3] to
       u_writeback.data_q[3][3]$_DFFE_PP_/D; 2169 of 13738 endpoints miss

A copy of the configuration that names the partitions' routed views and
LEFs (``build/flow/csc_bank/final/views`` and ``build/flow/csc_dir/final/views``)
and is otherwise the same was run the same way, with ``--out
build/signoff/top_timing_routed_views``:

::

   FAIL  electrical   6 of 13 items passed, 823 s
     fail slew/func/SS: 31 pins over; worst u_response.rsp_hit[0]$_DFF_P_/SE
       0.5061 ns (at most 0.32)
     fail port_buffers: 503 ports meet logic with no buffer or pad between:
       fill_data[0], fill_data[100], ... and 498 more
   FAIL  slack        35 of 42 items passed, 824 s
     fail setup/func/SS: -0.10059 ns (at least 0), u_bank2/wb_data[20] to
       u_writeback.data_q[2][20]$_DFFE_PP_/D; 266 of 13738 endpoints miss
     fail hold/func/SS: -0.013877 ns (at least 0), lk3_wdata[92] to
       u_bank3/lk_wdata[92]; 199 of 13750 endpoints miss
     fail hold/func/FF: -0.006643 ns (at least 0), u_hop.conn_id_q[42]$_DFF_P_/QN
       to u_hop.conn_id_q[35]$_DFF_P_/SI; 25 of 13750 endpoints miss

Sign-off reads setup 17 ps better than the flow (-100.6 against -117.6 ps)
and agrees on the paths. The ports without a buffer are those that
placement buffers into the fences: the route stages' timing repair removes
buffers that it finds of no use, and the top's hooks, unlike the partitions',
do not keep the port buffers, which are needed. The scan_en slews are in
the response strip, whose scan_en buffers stand west of the directory.

4 Clock tree
============

The tree builder balances the partition clock pins against the top's own
flip-flops by the internal latency that each view's clock tree arcs give,
and clocks a pin that much earlier. The routed views carry 292.5 ps (bank)
and 313.3 ps (directory) at SS, and put the partition pins at 265.0 to
291.4 ps and their sinks at 569.2 to 583.9 ps, among the top's flip-flops.
The trunk to the partition pins takes about 270 to 290 ps at SS on this
outline, against the budget's 230 ps, so every sink lies past the budget's
window of 500 to 540 ps but under the limit of 595 ps.

The hooks (``route_cts_clocks.tcl`` and ``route_cts_repair.tcl``) change
the tree in four steps:

- The port-register fences admit other cells while the tree is built, and
  every leaf buffer whose loads all lie in one fence joins that fence at the
  middle of its loads afterwards (27 in this run). The response strip lies
  between the directory and the east edge, and its leaves had stood west of
  the directory or at the strip's ends, up to 100 um from their flip-flops,
  with clock slews of 436 ps (834 ps on the placement of 7d2ac28).
- The staging SRAMs' clock pins are taken off the clock net before the tree
  and each gets a leaf buffer of its own on the register tree afterwards.
- The divider's flip-flop, which the tree builder puts on a leaf, gets a
  branch of its own: a chain of buffers, one every 60 um or less, from a net
  on its old path, moved up the path one net at a time. The clk_reg sinks
  came 168.9 ps after the clk sinks on the leaf and 76.5 ps after them on the
  best net (``clknet_2_0_0_clk``, five buffers). Nets nearer the root gave
  more, because the branch then carries the whole way from the trunk to the
  divider. On earlier placements the best net left 1.6 to 129 ps.
- A chain of BUFx4 at the clock port adds any shortfall to the latency
  target of 520 ps. Here the mean was already 560.5 ps; on the placement of
  f0b772b one buffer took it from 490.4 to 512.9 ps.

SLVT buffers make the tree. With LVT buffers the placement of 7d2ac28 gave
clk sinks at 566 to 677 ps (mean 588.2), at the limit, and clk_reg sinks at
702 ps.

Hold repair leaves the scan link out of the divider alone, because the same
net carries the register clock, and that link missed hold by 210.7 ps at SS
on the placement of f997a7f. Buffers in front of the scan input alone now
give it the delay (21 BUFx3, +18.4 ps).

The port budgets count from one reference register, and the 5% derates
apply to the whole clock latency of an input path, so hold repair pads the
lookup and fill inputs by about 80 ps at SS, four to five buffers an input.
The lookup inputs run from the west pins straight into the banks, and their
buffers had been placed in the 5 um channels between the banks, up to 40 um
from their pins. Hold buffers next to a port, or behind its fenced port
buffer, now join the fence nearest to its pin (418 and then 11 of them in
this run), and hold is repaired once more in both modes after the move.
Moving every signal buffer whose loads lie in one fence as well (762 of
them) strung the lookup inputs through long chains and cost 269 ps of setup
at SS, so that was taken back.

5 Global route on a 10 um channel
=================================

Until main widened it, the channel west of the directory was 10 um wide,
and global routing stopped at every placement with the report below (here
at commit 4482a0d, main at afae9f9).

::

   [WARNING GRT-1285] 2667 nets must cross the edge of the area from
   (313.5, 283.9) to (324.3, 371.1) um, but at these settings the router
   counts 986 tracks across it, so the route can't finish. Macros there:
   u_bank0, u_dir.
   [ERROR GRT-0116] Global routing finished with congestion.

The area is the vertical channel beside bank 0. Each bank has 618 pins on
its east edge and the directory 909 on its west edge, all on M4, so 3,381
partition pins face the 10 um channel. The directory blocks M2 to M6 and M7
runs north-south, so no wire crosses the directory east to west, and every
net between a bank and the directory runs north or south in the channel on
M3, M5 and M7. The hot spot is at the directory's west pins at
(323.8, 290.7) um, at 759% of what detailed routing can fill, and 5.3% of
the die is over 100%. No setting after placement adds tracks across that
edge: the channel needs about 2.7 times its width (2,667 / 986), or the pins
and the partitions' placement must change. The global routing reserve of
15% (``route_layers.tcl``) took the count of tracks from 892 to 986. The
same failure, with 2,635 to 2,689 nets across 892 to 986 tracks, came at
every placement with the 10 um channel.

6 A wider channel
=================

A test copy of the floorplan with a 30 um channel west of the directory
(``vertical_channel`` 30.0 in ``outline.tcl`` and ``macros.tcl``, die
419.5 x 629.4 um), on the RTL of f0b772b and the route settings of f131ed5,
was taken to GDS in a scratch folder by the stock flow's steps and the
top's report script, on 4 threads. The floorplan check then held that
channel to 12 um, so the floorplan was not committed here; main has since
widened the channel to 30 um (96bd67f). The test layout's figures are
listed below, from the flow's own extraction.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Stage reached                   GDS and final DEF
Setup WNS / TNS at SS           +43.1 ps / 0
Hold WNS at SS / FF             +22.2 ps / +7.7 ps (function mode)
Global route overflow           108,107 tracks after the first routes, 5
                                after the passes and 63 after the repairs,
                                each on an edge with free tracks
Detailed route violations       0, antennas 0
clk sinks at SS                 454.6 to 537.5 ps (mean 501.1)
Hold buffers                    7,090 cells, 579.5 um2, 8.6% of the
                                6,717.8 um2 of standard cells
=============================== ==============================================

7 What fails
============

- Setup at SS, -117.6 ps, TNS -6,586.6 ps, and hold, -10.9 ps at SS and
  -4.0 ps at FF, on the paths of banks 2 and 3 (sections 2 and 3). The flow's
  estimate after the tree read both met.
- The sinks of banks 2 and 3 lie past the limit of 595 ps (598.6 and
  603.1 ps), and most sinks past the budget's window of 500 to 540 ps,
  since the trunk takes about 255 to 310 ps to the partition pins against
  the budget's 230 ps.
- The clk_reg sinks lie 142 ps after the clk sinks at SS (32 ps at FF),
  under their limit of 714 ps. The divider's own branch left 76.5 ps after
  the tree; placing the divider, its output buffer and the clock mux beside
  an early trunk net before the tree is built would take the rest off.
- Sign-off (routed views): setup -100.6 ps on 266 endpoints, hold -13.9 ps
  at SS and -6.6 ps at FF, 503 ports without a buffer and 31 scan_en pins in
  the response strip over the slew limit (section 3). The hooks now keep
  the port buffers through the route stages' repairs (commit 681386c), but
  that change has not been run.
- Port hold at the lookup inputs: the port budgets count from one reference
  register, and the 5% derates apply to the whole clock latency, which costs
  about 80 ps of hold padding an input at SS.

8 What was not run
==================

No metal fill (the platform has no fill rules). The flow's routed report
times function mode only; sign-off's timing covers both modes. The staging
SRAMs have a typical view only, which stands in both corners, so their
figures are estimates. The figures of sections 5 and 6 rest on placed
partition views. The clocks check of both sign-off runs had not ended
when this record was written.
