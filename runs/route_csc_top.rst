==========================================
Clock tree and global routing of the top
==========================================

1 Run
=====

The placed top was taken through clock tree synthesis, timing repair, hold
repair at SS and FF, and global routing, with the route settings of commit
83a03cb on the RTL and placement of commit f0b772b, and the commands below on
4 threads. Every figure in this record comes from 4 threads. The top placed
at +31.1 ps, TNS 0 (SS, ideal clocks).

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
Setup WNS / TNS at SS           +7.1 ps / 0 (after the tree)
Hold WNS at SS                  +28.4 ps in function and shift mode
Hold WNS at FF                  +7.7 ps function, +6.9 ps shift
Global route overflow           393,467 tracks after the first routes,
                                124,825 after 13 passes
Detailed route violations       not run
clk sinks at SS / FF            495.1 to 563.7 ps (mean 513.5) /
                                331.1 to 386.7 ps (mean 345.1)
Partition clock pins at SS / FF 518.5 to 532.1 ps / 351.0 to 367.0 ps
                                (views without internal latency)
clk_reg sinks at SS / FF        640.8 to 648.7 ps / 383.9 to 392.3 ps
Spread of the clk sinks         68.6 ps at SS, 55.6 ps at FF
Clock pin slew at SS            under 60 ps at all but 3 register clock
                                pins, under 80 ps at those
Hold buffers                    5,522 cells, 470.0 um2, 9.2% of the
                                5,127.4 um2 of standard cells
=============================== ==============================================

Every clk sink lies below the specification's limit of 595 ps and every
clk_reg sink below 714 ps. The latest clk sinks are 24 ps and the clk_reg
sinks about 105 ps past the budget's window of 500 to 540 ps.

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
  middle of its loads afterwards. The response strip lies between the
  directory and the east edge, and its leaves had stood west of the
  directory or at the strip's ends, up to 100 um from their flip-flops, with
  clock slews of 436 ps (834 ps on the placement of 7d2ac28).
- The staging SRAMs' clock pins are taken off the clock net before the tree
  and each gets a leaf buffer of its own on the register tree afterwards.
- The divider's flip-flop, which the tree builder puts on a leaf, gets a
  branch of its own: a chain of buffers, one every 60 um or less, from a net
  on its old path, moved up the path one net at a time. The clk_reg sinks
  came 162.7 ps after the clk sinks on the leaf and 129.4 ps on the best net
  (``clknet_3_0_0_clk``). Nets nearer the root gave more, because the
  divider is placed far from the clock port (557 um on the placement of
  7d2ac28) and the branch then carries the whole distance.
- A chain of BUFx4 at the clock port adds the shortfall to the latency
  target of 520 ps: one buffer took the mean clk arrival from 490.4 to
  512.9 ps.

SLVT buffers make the tree. With LVT buffers the placement of 7d2ac28 gave
clk sinks at 566 to 677 ps (mean 588.2), at the limit, and clk_reg sinks at
702 ps.

Hold repair leaves the scan link out of the divider alone, because the same
net carries the register clock, and that link missed hold by 210.7 ps at SS
on the placement of f997a7f. Buffers in front of the scan input alone now
give it the delay (11 BUFx2, +10.3 ps).

The port budgets count from one reference register, and the 5% derates
apply to the whole clock latency of an input path, so hold repair pads the
lookup and fill inputs by about 80 ps at SS, four to five buffers an input.
The lookup inputs run from the west pins straight into the banks, and their
buffers had been placed in the 5 um channels between the banks, up to 40 um
from their pins. Hold buffers next to a port now join the fence nearest to
its pin (1,578 and then 254 of them in this run), and hold is repaired once
more after the move.

4 Global route
==============

Global routing stops with the report below.

::

   [WARNING GRT-1285] 2648 nets must cross the edge of the area from
   (313.5, 283.9) to (324.3, 371.1) um, but at these settings the router
   counts 986 tracks across it, so the route can't finish. Macros there:
   u_bank0, u_dir.
   [ERROR GRT-0116] Global routing finished with congestion.

The area is the vertical channel beside bank 0. Each bank has 618 pins on
its east edge and the directory 909 on its west edge, all on M4, so 3,381
partition pins face the 10 um channel. The directory blocks M2 to M6 and M7
runs north-south, so no wire crosses the directory east to west, and every
net between a bank and the directory runs north or south in the channel on
M3, M5 and M7. The hot spot is at the banks' east pins at (311.2, 323.8) um,
at 1,182% of what detailed routing can fill, and 5.4% of the die is over
100%. No setting after placement adds tracks across that edge: the channel
needs about 2.7 times its width (2,648 / 986), or the pins and the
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

6 What fails
============

- Global routing, above.
- The clk_reg sinks lie 129 ps after the clk sinks at SS (41 ps at FF).
  Placing the divider, its output buffer and the clock mux beside an early
  trunk net, before the tree is built, would take this off.
- Hold buffers take 9.2% of the standard-cell area against the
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
