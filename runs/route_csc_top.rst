==========================================
Clock tree and global routing of the top
==========================================

1 Run
=====

The placed top was taken through clock tree synthesis, timing repair, hold
repair at SS and FF, and global routing at commit 8115797 (the RTL and
floorplan of main at 65c7434, staging macros north of the directory), with
the commands below on 4 threads. Every figure in this record comes from 4
threads. The top placed at +45.5 ps, TNS 0 (SS, ideal clocks).

::

   make place-csc_top FLOW_THREADS=4
   make grt-csc_top FLOW_THREADS=4

The partitions come in by the views of their placed layouts, since no routed
partition view exists yet. Those views were written with ideal clocks, so
their clock tree arcs are 0 and their clock pins carry the clock pins of
every flip-flop inside (4,828 fF for a bank, 2,195 fF for the directory at
SS). The first tree built on them reached the sinks at 2.1 to 2.7 ns with
slews of 6.3 ns. The route stages therefore read copies of the views in
which the clock pin has the load of the partition's clock root (0.53 fF, one
BUFx4), made by ``flow/csc_top/route_tree_view.py``. A view with a tree
behind its clock pin is copied unchanged, so routed views pass as they are.

The timing figures after the tree are the flow's estimates, read from the
database after the tree (``4_cts.odb``) in one session per corner and mode,
with the constraints read after the tree so that the port budgets count from
the mean arrival. Latency is read without derates, as the specification's
budget counts it.

2 Results
=========

The figures of the run are listed below. Global routing failed, so nothing
after it was run.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Stage reached                   global route, failed (GRT-0116)
Setup WNS / TNS at SS           +37.6 ps / 0 (after the tree)
Hold WNS at SS                  +28.7 ps function, -1.7 ps shift (TNS
                                -4.1 ps, lookup inputs into bank 0)
Hold WNS at FF                  +8.9 ps function, +10.0 ps shift
Global route overflow           351,069 tracks after the first routes,
                                120,233 after 13 passes
Detailed route violations       not run
clk sinks at SS / FF            545.7 to 587.0 ps (mean 554.8) /
                                359.1 to 385.8 ps (mean 369.4)
Partition clock pins at SS / FF 555.1 to 563.2 ps / 366.5 to 375.0 ps
                                (views without internal latency)
clk_reg sinks at SS / FF        555.3 to 561.1 ps / 349.1 to 357.8 ps
Spread of the clk sinks         41.3 ps at SS, 26.7 ps at FF
Clock pin slew at SS            under 60 ps at every register clock pin
Hold buffers                    4,432 cells, 430.0 um2, 8.4% of the
                                5,113.5 um2 of standard cells
=============================== ==============================================

Every clk sink lies below the specification's limit of 595 ps and every
clk_reg sink below 714 ps, but the mean lies 15 ps and the latest sinks
47 ps past the budget's window of 500 to 540 ps, and no root delay was
added.

3 Clock tree
============

The tree builder balances the partition clock pins against the top's own
flip-flops by the internal latency that each view's clock tree arcs give,
and clocks a pin that much earlier. With the placed views that latency is 0,
and the partition pins lie among the flip-flops. A test copy of the views
with 280 ps in their clock tree arcs, on the placement of 7d2ac28 with these
hooks, put the partition pins at 294.6 to 316.8 ps and the flip-flops at
557.8 to 702.2 ps (mean 574.2). The offset works, but the trunk alone takes
about 300 ps to the partition pins on this outline, against the budget's
230 ps, so with routed views the sinks will lie near 580 ps, past the window
and close to the limit.

The hooks (``route_cts_clocks.tcl`` and ``route_cts_repair.tcl``) change
the tree in four steps:

- The port-register fences admit other cells while the tree is built, and
  every leaf buffer whose loads all lie in one fence joins that fence at the
  middle of its loads afterwards (28 in this run). The response strip lies
  between the directory and the east edge, and its leaves had stood west of
  the directory or at the strip's ends, up to 100 um from their flip-flops,
  with clock slews of 436 ps (834 ps on the placement of 7d2ac28).
- The staging SRAMs' clock pins are taken off the clock net before the tree
  and each gets a leaf buffer of its own on the register tree afterwards.
- The divider's flip-flop, which the tree builder puts on a leaf, gets a
  branch of its own: a chain of buffers, one every 60 um or less, from a net
  on its old path, moved up the path one net at a time. The clk_reg sinks
  came 36.1 ps after the clk sinks on the leaf and 1.6 ps after them on the
  best net (``clknet_3_0__f_clk``). On the placement of 7d2ac28, where the
  divider stood 557 um from the clock port, the best net still left 129 ps.
- A chain of BUFx4 at the clock port adds any shortfall to the latency
  target of 520 ps. Here the mean was already 555.1 ps; on the placement of
  f0b772b one buffer took it from 490.4 to 512.9 ps.

SLVT buffers make the tree. With LVT buffers the placement of 7d2ac28 gave
clk sinks at 566 to 677 ps (mean 588.2), at the limit, and clk_reg sinks at
702 ps.

Hold repair leaves the scan link out of the divider alone, because the same
net carries the register clock, and that link missed hold by 210.7 ps at SS
on the placement of f997a7f. Buffers in front of the scan input alone now
give it the delay (16 BUFx3, +12.1 ps).

The port budgets count from one reference register, and the 5% derates
apply to the whole clock latency of an input path, so hold repair pads the
lookup and fill inputs by about 80 ps at SS, four to five buffers an input.
The lookup inputs run from the west pins straight into the banks, and their
buffers had been placed in the 5 um channels between the banks, up to 40 um
from their pins. Hold buffers next to a port now join the fence nearest to
its pin (851 and then 276 of them in this run), and hold is repaired once
more in both modes after the move.

4 Global route
==============

Global routing stops with the report below.

::

   [WARNING GRT-1285] 2635 nets must cross the edge of the area from
   (313.5, 283.9) to (324.3, 371.1) um, but at these settings the router
   counts 986 tracks across it, so the route can't finish. Macros there:
   u_bank0, u_dir.
   [ERROR GRT-0116] Global routing finished with congestion.

The area is the vertical channel beside bank 0. Each bank has 618 pins on
its east edge and the directory 909 on its west edge, all on M4, so 3,381
partition pins face the 10 um channel. The directory blocks M2 to M6 and M7
runs north-south, so no wire crosses the directory east to west, and every
net between a bank and the directory runs north or south in the channel on
M3, M5 and M7. The hot spot is at the banks' east pins at (311.2, 334.0) um,
at 1,096% of what detailed routing can fill, and 5.2% of the die is over
100%. No setting after placement adds tracks across that edge: the channel
needs about 2.7 times its width (2,635 / 986), or the pins and the
partitions' placement must change. The global routing reserve of 15%
(``route_layers.tcl``) took the count of tracks from 892 to 986.

5 A wider channel
=================

A test copy of the floorplan with a 30 um channel west of the directory
(``vertical_channel`` 30.0 in ``outline.tcl`` and ``macros.tcl``, die
419.5 x 629.4 um) was taken to GDS with the same RTL, views and route
settings (commit f131ed5, whose hook change from 83a03cb is a comment), by
the stock flow's steps from ``do-1_synth`` to ``do-gds`` and the top's report
script on 4 threads, in a scratch folder. The floorplan check holds that
channel to the specification's 12 um for plain channels, so this floorplan
is not committed. Its figures are listed below, from the flow's own
extraction (``route_report.tcl``, one session per corner).

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Stage reached                   GDS (partitions and SRAMs as empty
                                abstracts) and final DEF
Setup WNS / TNS at SS           +43.1 ps / 0
Hold WNS at SS / FF             +22.2 ps / +7.7 ps (function mode)
Global route overflow           108,107 tracks after the first routes, 5
                                after the passes and 63 after the repairs,
                                each on an edge with free tracks
Detailed route violations       0, antennas 0
clk sinks at SS / FF            454.6 to 537.5 ps (mean 501.1) /
                                302.7 to 346.7 ps (mean 329.4)
Partition clock pins at SS      487.2 to 516.7 ps
clk_reg sinks at SS / FF        475.8 to 484.0 ps / 288.8 to 296.6 ps
Hold buffers                    7,090 cells, 579.5 um2, 8.6% of the
                                6,717.8 um2 of standard cells
Wire                            1,097,419 um, 595,243 vias
=============================== ==============================================

Routed, the clk sinks came 58 ps earlier than estimated after the tree
(mean 559.5 ps). From the floorplan to the GDS took about 10 minutes.

Sign-off's timing of that layout ran with a copy of ``signoff/csc_top.toml``
whose files are the test layout's DEF and GDS and whose partition views are
the route stages' copies, since with the placed views as given the bank
clock pins see slews of 32 ns and every check on them fails. Run as
``signoff run COPY --only slack,electrical,clocks -j 4 --out
build/signoff/top_timing_wide``, it gave the lines below.

::

   FAIL  electrical   6 of 13 items passed, 522 s
     fail slew/func/SS: 4 pins over; worst u_response.rsp_data[28]$_DFF_P_/SE
       0.4193 ns (at most 0.32)
     fail port_buffers: 450 ports meet logic with no buffer or pad between:
       fill_data[0], fill_data[101], ... and 445 more
   FAIL  slack        39 of 42 items passed, 523 s
     fail min_period/func/SS: -0.001845 ns (at least 0), u_bank0/clk
     fail hold/func/FF: -0.010964 ns (at least 0), lk1_valid to
       u_lookup1.accepted_q$_DFF_P_/D; 3 of 13744 endpoints miss
     fail hold/shift/FF: -0.011988 ns (at least 0), lk1_valid to
       u_lookup1.accepted_q$_DFF_P_/D; 3 of 13744 endpoints miss

Setup is met in every mode and corner. The slews are on scan_en in the
response strip, whose buffers stand outside the fence. The ports without a
buffer follow from the placement's choice of no port buffers beside the
fenced port registers, which sign-off does not accept. The minimum period
fails on the placed bank view's own arc (877.4 ps at SS), and the three hold
misses end at the lookup valid flag's register in its fence.

6 What fails
============

- Global routing, above.
- The clk sinks lie 15 ps past the budget's window on average at SS, and
  the latest 47 ps. With routed partition views, whose internal latency
  the tree must add on top, they will lie near 580 ps.
- Hold in shift mode at SS, -1.7 ps on lookup inputs into bank 0. The
  flow repairs hold with both corners in one session, which chose another
  reference register for the port budgets than one corner alone does.
- Hold buffers take 8.4% of the standard-cell area against the
  specification's 10%, most of them on the fill and lookup inputs (the port
  budgets' reference register above) and on the scan chains.

7 What was not run
==================

Detailed routing, antennas, filler cells, the final database and GDS of the
committed floorplan, and sign-off's timing on it (``signoff run
signoff/csc_top.toml --only slack,electrical,clocks``) need a global route
and were not run. No routed partition view exists; the figures rest on the
placed views with the clock-pin copies above, so the partition pins carry no
internal latency and the budget's offset is not shown. The staging SRAMs have
a typical view only, which stands in both corners, so their figures are
estimates.
