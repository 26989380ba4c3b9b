=============================================
Run record: the stacked floorplan and its clock
=============================================

1 Floorplan
===========

The first full pass built the banks stacked on the west side with the
directory on an east spine, a 30 um routing channel between them and a die
of 420.2 x 630.5 um (264,899 um2), two-thirds empty. The closure pass builds
the arrangement of the specification's section 7: bank 0, bank 1, a middle
band with the directory and the staging macros, and banks 2 and 3 mirrored
about the x axis, every bank's south edge facing the band. The RTL is that
of the new freeze (MISS_ENTRIES = 4, commit 4ecf11a and later for the
layout scripts), and every figure below comes from the route stages of the
commits named, at 6 threads.

The partitions were placed first and their scripts changed with what they
showed. The figures are listed below.

======================================= ========================= =============================
Run (commit)                            Result                    Change that followed
======================================= ========================= =============================
directory, 20% inside on every input    setup -48.5 ps at routing requests and updates keep 70%
(47f296c)                               on 1,039 endpoints (dupd  outside, since each fans out
                                        to the 16 update slots)   to 16 slots (86cc34b)
bank, 20% inside (merged RTL)           setup -13.8 ps (lk_ready) lk_ready, requests and updates
                                        and -6.0 ps (dreq_valid)  keep 70% outside (aaa8b06)
bank, sign-off ir, M5 straps at 5.4 um  VSS 0.602% at the SRAM    M5 straps every 2.7 um
                                        clock buffers (limit 0.5) (aaa8b06)
partitions with root delay (first       internal latency 255 ps   no root delay (4ecf11a):
budget's 280 ps)                        (bank), 306 ps (directory) 218 and 166 ps
======================================= ========================= =============================

The top was placed with the banks on the M4 and M5 track grids of their
orientation. A first attempt put the register block in a 12 um strip under
the AXI4-Lite pins: its counters spread along the strip and read -1,715 ps
at placement, and every register output crossed two banks to the band
(-909 ps), so the block went back to the band. With the platform's single
signal wire value (32 ohm/um) placement read -700 ps on paths that cross a
bank on M7; the top now estimates its signal wires with M5's values (12.5
to 19 ohm/um on M5 to M7), and placement read +42.2 ps with TNS 0.

2 Clock
=======

The stock tree from the south pin (first pass: 16 levels, mean clk arrival
626.7 ps at SS) was replaced by a root buffer at the pin, an M7 trunk and a
hub buffer in the band (specification, section 9.2). The runs that decided
its details are listed below (route stages' estimates at SS).

============================================ ============================= ==============================
Run (commit)                                 Result                        Change that followed
============================================ ============================= ==============================
trunk, partitions' placed views (86cc34b)    clk sinks 411.5 to 438.3 ps,  divider and mux beside the hub
                                             clk_reg +141 ps (divider 240
                                             um from the hub)
trunk, routed views with root delay          top sinks pushed to 568 ps,   no root delay in the partitions
                                             bank 3 sinks 607.6 ps         (4ecf11a)
divider cells moved after placement          divider output 320 ps, clk_reg divider fenced at the floorplan
                                             +387 ps                       (4ecf11a)
mux's shift input on the hub's tree          AXI4-Lite inputs padded by    mux input on the trunk's end
                                             about 700 ps of hold buffers, (4ecf11a)
                                             setup -714.6 ps
trunk, all of the above (4ecf11a)            clk 500.2 to 544.8 ps (mean   chains ordered by clock leaf
                                             521.5), clk_reg 549.6 ps,     (route_scan_order.tcl)
                                             partition sinks 501.8 to
                                             555.1 ps
============================================ ============================= ==============================

3 Routed top of 4ecf11a
=======================

Global routing left 91 tracks of overflow (M2 22, M4 36, M6 31), all at the
south-east corner of the directory where the fill flow leaves the band's
south logic row, and detailed routing cleared them: 91 violations at its
first iteration, 0 at its end. The final report read setup +39.8 ps at SS,
hold +14.6 ps at SS and +6.0 ps at FF, and make layout-metrics read the
hold buffers at 17.33% of the top's cell area (10,220 buffers, 964.3 um2)
against the specification's 10%, of which shift mode's repair took 5,987
buffers (583.2 um2) after the tree. The outline read 329.5 x 494.1 um at
1.500, and every plain channel 5 um or less.

4 Hold buffers at the top
=========================

The top's hold buffers are judged by make layout-metrics on the routed top
against the specification's 10% of cell area. The attempts are listed
below, each a whole layout from the tree onward at 6 threads.

======================================= ====================== ======================================
Attempt                                 Hold buffers           Reading
======================================= ====================== ======================================
first full pass (75ba697)               15,638, 23.35%         16-level tree, 30 ps shift margin
trunk, no root delay, 8 ps shift margin 10,220, 964.3 um2,     shift mode's repair 5,987 buffers:
(4ecf11a)                               17.33%                 nearly one for every scan link
chains ordered by clock leaf after the  11,459, 1,109.0 um2    worse: links between neighbours on
tree (not kept)                                                one leaf lost the wire delay that
                                                               held them; shift repair 5,451
======================================= ====================== ======================================
