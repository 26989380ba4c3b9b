==========================================
Clock tree and global routing of the top
==========================================

1 Run
=====

The placed top was taken through clock tree synthesis, timing repair, hold
repair at SS and FF, and global routing at commit 4482a0d (main at afae9f9,
with the staging macros north of the directory and the directory routed),
with the commands below on 4 threads. Every figure in this record comes from
4 threads. The top placed at +30.3 ps, TNS 0 (SS, ideal clocks).

::

   make place-csc_top FLOW_THREADS=4
   make grt-csc_top FLOW_THREADS=4

The route stages read each partition's routed views where they have been
built and the placed views otherwise. The directory was routed on the way
(``make routed-views-csc_dir``); the bank has no routed view, so it comes in
by the view of its placed layout. That view was written with ideal clocks,
so its clock tree arcs are 0 and its clock pin carries the clock pins of
every flip-flop inside (4,828 fF at SS). The first tree built on the placed
views reached the sinks at 2.1 to 2.7 ns with slews of 6.3 ns. The route
stages therefore read copies of the views in which the clock pin of a placed
view has the load of the partition's clock root (0.53 fF, one BUFx4), made
by ``flow/csc_top/route_tree_view.py``. The routed directory view, which has
a tree behind its clock pin (1.77 fF, 290 to 366 ps of internal latency at
SS by input slew), is copied unchanged.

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
Setup WNS / TNS at SS           +29.0 ps / 0 (after the tree)
Hold WNS at SS                  +23.5 ps function, +26.7 ps shift
Hold WNS at FF                  +9.0 ps in function and shift mode
Global route overflow           360,211 tracks after the first routes,
                                114,965 after 13 passes
Detailed route violations       not run
clk sinks at SS / FF            540.6 to 610.7 ps (mean 558.4) /
                                360.9 to 415.1 ps (mean 371.2)
Bank clock pins at SS / FF      552.6 to 562.2 ps / 372.1 to 376.0 ps
                                (placed view, no internal latency)
Directory clock pin at SS / FF  288.3 ps, sinks at 601.0 ps / 204.8 ps,
                                sinks at 380.1 ps (312.7 and 175.3 ps of
                                internal latency by its routed view)
clk_reg sinks at SS / FF        562.6 to 566.9 ps / 357.3 to 361.7 ps
Spread of the clk sinks         70.1 ps at SS, 54.2 ps at FF
Clock pin slew at SS            under 60 ps at all but 10 register clock
                                pins, under 80 ps at those
Hold buffers                    5,537 cells, 526.2 um2, 10.3% of the
                                5,124.8 um2 of standard cells
=============================== ==============================================

The tree builder clocks the directory's pin 270 ps before the top's
flip-flops, by the latency in its routed view, as the budget asks. But the
clk sinks lie past the budget's window of 500 to 540 ps (mean 558.4 ps),
the latest of them and the directory's at 610.7 and 601.0 ps past the
specification's limit of 595 ps, and the hold buffers past its 10% of cell
area. No root delay was added.

3 Clock tree
============

The tree builder balances the partition clock pins against the top's own
flip-flops by the internal latency that each view's clock tree arcs give,
and clocks a pin that much earlier: the routed directory view's 312.7 ps put
its pin at 288.3 ps, and the placed bank views' 0 put the bank pins among
the flip-flops. The trunk to the partition pins takes about 290 to 300 ps
at SS on this outline, against the budget's 230 ps, so the directory's
sinks come at 601.0 ps. A test copy of the placed views with 280 ps in the
bank's clock tree arcs too (placement of 7d2ac28) put the partition pins at
294.6 to 316.8 ps and the flip-flops at 557.8 to 702.2 ps, so the same will
hold for the banks once their routed views exist.

The hooks (``route_cts_clocks.tcl`` and ``route_cts_repair.tcl``) change
the tree in four steps:

- The port-register fences admit other cells while the tree is built, and
  every leaf buffer whose loads all lie in one fence joins that fence at the
  middle of its loads afterwards (40 in this run). The response strip lies
  between the directory and the east edge, and its leaves had stood west of
  the directory or at the strip's ends, up to 100 um from their flip-flops,
  with clock slews of 436 ps (834 ps on the placement of 7d2ac28).
- The staging SRAMs' clock pins are taken off the clock net before the tree
  and each gets a leaf buffer of its own on the register tree afterwards.
- The divider's flip-flop, which the tree builder puts on a leaf, gets a
  branch of its own: a chain of buffers, one every 60 um or less, from a net
  on its old path, moved up the path one net at a time. The clk_reg sinks
  came 129.5 ps after the clk sinks on the leaf and 3.0 ps after them on the
  best net (``clknet_5_1_0_clk``). On the placement of 7d2ac28, where the
  divider stood 557 um from the clock port, the best net still left 129 ps.
- A chain of BUFx4 at the clock port adds any shortfall to the latency
  target of 520 ps. Here the mean was already 558.4 ps; on the placement of
  f0b772b one buffer took it from 490.4 to 512.9 ps.

SLVT buffers make the tree. With LVT buffers the placement of 7d2ac28 gave
clk sinks at 566 to 677 ps (mean 588.2), at the limit, and clk_reg sinks at
702 ps.

Hold repair leaves the scan link out of the divider alone, because the same
net carries the register clock, and that link missed hold by 210.7 ps at SS
on the placement of f997a7f. Buffers in front of the scan input alone now
give it the delay (16 BUFx3, +11.0 ps).

The port budgets count from one reference register, and the 5% derates
apply to the whole clock latency of an input path, so hold repair pads the
lookup and fill inputs by about 80 ps at SS, four to five buffers an input.
The lookup inputs run from the west pins straight into the banks, and their
buffers had been placed in the 5 um channels between the banks, up to 40 um
from their pins. Hold buffers next to a port now join the fence nearest to
its pin (860 and then 305 of them in this run), and hold is repaired once
more in both modes after the move. Moving every signal buffer whose loads
lie in one fence as well (762 of them) strung the lookup inputs through long
chains and cost 269 ps of setup at SS, so that was taken back.

4 Global route
==============

Global routing stops with the report below.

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
every placement of this record.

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
- The clk sinks lie past the budget's window at SS (mean 558.4 ps), and the
  latest of them and the directory's sinks past the limit of 595 ps (610.7
  and 601.0 ps). The trunk to the partition pins needs about 60 ps less.
- Hold buffers take 10.3% of the standard-cell area against the
  specification's 10%, most of them on the fill and lookup inputs (the port
  budgets' reference register above) and on the scan chains.
- The response strip's scan_en buffers stand west of the directory, and
  sign-off of the wider test floorplan found 0.42 ns of slew at four of its
  SE pins against 0.32 ns.

7 What was not run
==================

Detailed routing, antennas, filler cells, the final database and GDS of the
committed floorplan, and sign-off's timing on it (``signoff run
signoff/csc_top.toml --only slack,electrical,clocks``) need a global route
and were not run. The bank has no routed view; its figures rest on the
placed view with the clock-pin copy above, so the bank pins carry no
internal latency. The staging SRAMs have a typical view only, which stands
in both corners, so their figures are estimates.
