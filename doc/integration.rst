=====================================
Hillock-CSC integration notes
=====================================

1 The block in the chip
=======================

Hillock-CSC is delivered as one hard block, csc_top, which holds four stage
banks (csc_bank) and the directory (csc_dir) as hardened partitions and 24
SRAM macros. The chip places two instances, one for each 400GbE port. Its
ports, registers and behaviour at the pins are given in the Hillock-CSC
interface specification, and its budgets, floorplan, clocking and power in
the Hillock-CSC specification. This document gives what the chip needs
beyond them to place, clock, time, reset, test and power the block.

The views and every outline, pin and clock figure below come from the layout
of the ``make signoff`` run that the README's table of targets names. The floorplan
stacks the banks north to south, with a middle band that holds the
directory, the staging buffer and the top's own logic (specification,
section 7). The tables that come from the views are generated
(``make views-doc``). Pin names, modes and port budgets do not depend on
the floorplan.

The design is not signed off. Section 10 lists the open items that reach the
chip.

2 Views
=======

2.1 Files
---------

``make views`` builds the hand-off views from the committed files and the
final layouts into ``build/views/LEVEL/``, for csc_top and for each partition.
It never starts a layout stage. A level whose final layout is missing stops
it, and ``make final-LEVEL`` builds that layout. The target ends with a check
that every view is present, not empty and of its level (33 files), and
``make views-check-bad`` shows that check failing on a copy of the
directory's views with one file emptied and one taken away. The views are
listed below.

============== ===================== ==========================================
View           Files                 Contents and source
============== ===================== ==========================================
GDS            LEVEL.gds             the level's final GDS. At the top the
                                     partitions' own GDS is merged in, and
                                     every SRAM cell carries the outline and
                                     pins of its LEF, because the kit has no
                                     SRAM layout.
LEF            LEVEL.lef             outline, signal pins, supply pins, and
                                     obstructions over the whole outline on
                                     M1 to M7 (top) or M1 to M6 (partitions)
Liberty        LEVEL_slow.lib,       timing model at SS, TT and FF, each
               LEVEL_typical.lib,    written in a session with one corner
               LEVEL_fast.lib        loaded, in function mode, from the
                                     constraints without their driving cells
Netlist        LEVEL.v               final Verilog netlist. The top's holds
                                     the partitions and SRAMs as instances.
SPEF           LEVEL_slow.spef,      parasitics extracted from the final
               LEVEL_typical.spef,   layout
               LEVEL_fast.spef
SDC            LEVEL_func.sdc,       the constraints of each mode as the
               LEVEL_shift.sdc       timing session read them, with the port
                                     budgets resolved against the register
                                     nearest the mean clock arrival at SS
============== ===================== ==========================================

2.2 Corners and what the views rest on
--------------------------------------

The corners are those of the kit's libraries, listed below.

====== ========= ============ ==========================================
Corner Supply    Temperature  Use
====== ========= ============ ==========================================
SS     0.63 V    100 C        setup, hold and the port budgets of section 5
TT     0.70 V    25 C         power and static drop
FF     0.77 V    0 C          hold
====== ========= ============ ==========================================

The top's timing model includes the partitions by their own routed timing
views of the same corner. The timing model of a level covers the paths
between its pins and its registers. Paths inside a partition are covered by
the partition's own sign-off and by flat timing of the netlists and
parasitics (section 10).

The SRAMs have one timing view each, at the typical corner (clock-to-output
218 ps, setup and hold 50 ps, specification, section 9.2), and it stands in
at every corner with a 10% derate instead of the 5% of the cells. Every arc that passes through an SRAM
is therefore an estimate, at every level.

ASAP7's extraction rules hold one corner, so the three SPEF files of a level
hold the same extraction. The timing models leave out exceptions with
-through or -to, so they keep a setup arc to scan_out that function mode cuts. That arc is
tighter than the constraints, not looser. No timing model is written for
shift mode, and shift is timed from the netlist, the parasitics and the shift
constraints.

The partitions' LEF and Liberty are the files that the top's sign-off reads.
On the partitions' views in ``build/views``, sign-off's corners check of the
top, which judges that the files of every corner suit the corner that they
claim, and its macros check, which compares each partition's LEF, Liberty
and model with the LEF that the top was laid out with, were run with
``signoff run signoff/csc_top.toml --only corners,macros`` and
``-D bank_views=build/views/csc_bank -D dir_views=build/views/csc_dir`` on
the views of release 1.0: corners passed 11 of 11 items and macros 15 of
15 (sign-off 1.6d; the SRAM types placed only inside the partitions are not
compared at the top).
The merged GDS has not been through DRC or LVS itself. Sign-off's DRC and
LVS ran on the flow's GDS of the top, which holds the same distinct shapes
in every cell, but each library cell's shapes two or three times over, once
for each level's GDS that the flow merged.

3 Outline and pins
==================

3.1 Outline and pin groups
--------------------------

.. include:: integration_views.rst
   :start-after: .. part: outline
   :end-before: .. part: supply

The lookup ports stand on the west edge, each at its bank's height, with
stage 3 southmost, and the fill link at the north end of that edge. The
response ports and the memory link stand on the east edge, the AXI4-Lite port
and csr_phase on the north edge over the bank column, and clock, resets and
test pins on the south edge. West and east pins use M4 and M6, north and
south pins M5 and M7. The lookup ports keep their bits in order, and the
other groups are in the pin placer's order. Appendix A lists the order of
every group, and the LEF gives each pin's place.

3.2 Placement
-------------

The abstract declares no symmetry, and the views are written for the R0
orientation alone. The pins end at the outline and leave on their own
layers. A group whose wires all turn the same way beside the edge needs M5
and M7 tracks (0.048 and 0.064 um pitch, about 36 tracks per um) for each of
its pins, so the fill link and the memory link need about 15 um beside the
edge and a lookup port about 4 um.

Each instance's origin must lie on a multiple of 0.192 um, the common
multiple of the M4 to M7 track pitches, so that every pin stays on a chip
track when the chip counts its tracks from its own origin with the
platform's definitions.

3.3 Two instances side by side
------------------------------

The two instances stand side by side east to west, both in R0 and at the same
height. The second instance's origin lies 345.6 um east of the first's, a
gap of 16.146 um, or at a further multiple of 43.2 um. Offsets of 43.2 um, the
common multiple of the track grid (0.192 um) and the strap pitch of each
rail on M8 and M9 (21.6 um), keep both blocks on one grid, so that the
chip's mesh runs on over both and the second instance's bump points are the
first's moved by the offset. The gap holds the first instance's response and
memory link pins and the second's lookup and fill pins, 1,086 and 1,085 in
all. A 16.146 um gap has about 580 tracks on M5 and
M7, so most of those wires must leave along the gap's ends. The next offset,
388.8 um, gives a gap of 59.346 um with about 2,130 tracks.

4 Clock
=======

The core clock enters at pin clk on M5, at x = 164.748 um on the south edge,
the middle of that edge.
The port budgets of section 5 count from the mean clock arrival at the top's
own registers, because the chip balances its clock to that arrival. The
figures of the views are listed below.

.. include:: integration_views.rst
   :start-after: .. part: clock
   :end-before: .. part: order

The chip's clock must therefore reach pin clk earlier, by the mean arrival of
each corner, than at the chip's registers that exchange data with the block.
Flat timing puts every clk sink of the block at 378.7 to 492.5 ps at SS,
against the specification's limit of 595 ps, and every clk_reg sink at most
405.6 ps against 714 ps (specification, section 9.2). The window of 113.8 ps
misses the specification's skew limit of 100 ps (section 10). A chip
register clocked at a time t after the mean arrival takes t out of the
outside budget of an input and adds it to that of an output.

The register clock clk_reg is clk divided by two inside the block, and the
AXI4-Lite port is timed on it. The chip's AXI master runs on a clock of half
the core clock, in phase with clk_reg, and finds the phase from csr_phase
(interface specification, section 2.4). In scan shift the block runs on clk
alone, at 100 MHz.

5 Port budgets
==============

Each port has an outside budget, which is the largest delay from the clock
edge at the mean arrival to the pin for an input, and from the pin to the
capturing edge for an output. The minimum outside delay of every port is
0 ps. The budgets assume that a BUFx2_ASAP7_75t_L drives each input and that
each output sees 4 fF. The views are written without the driving cell, so
the chip's own driver and wire take its place in the chip's timing. The
budgets of each mode are listed below.

================ ========== ============ ============
Ports            Clock      Function     Shift
================ ========== ============ ============
lkS\_            clk        380 ps       4,000 ps
rspS\_           clk        425 ps       4,000 ps
csr_phase        clk        425 ps       4,000 ps
fill\_           clk        520 ps       4,000 ps
mem\_            clk        520 ps       4,000 ps
s_axi\_          clk_reg    940 ps       4,000 ps
scan_in,         clk        4,000 ps     4,000 ps
scan_out                    (hold only)
================ ========== ============ ============

The function-mode period of clk is 943 ps and that of shift mode 10 ns, with
28 ps of setup and 8 ps of hold uncertainty. In function mode scan_en holds
every scan multiplexer on its data input, so setup from scan_in and to
scan_out is not timed there and hold is. The derivation of the shares is in
the specification, section 10.2.

The two reset pins have no budget. Their assertion is asynchronous, and inside
the block it must reach every reset synchronizer within one clk period
(943 ps), which the block's own timing holds. Their release is synchronized
inside.

6 Resets
========

The block has two low-active resets, rst_n for the core and s_axi_aresetn for
the registers. At power-on both are asserted together with clk running, and
they can be released in either order. Whenever both are asserted together,
the context DMA engine is reset with them (interface specification, section
7.3). The AXI master is reset with s_axi_aresetn.

Either reset can be pulsed alone in traffic. A core reset alone stops the
lookup, response, fill and memory link ports, drops the cached contexts and
leaves the registers and the AXI4-Lite port working. A register reset alone
stops the AXI4-Lite port and csr_phase and leaves the traffic running. The
hold time of each reset, the cycle at which each port stops and opens again,
and the state that each reset keeps are given in the interface
specification, section 7.

7 Scan
======

The block has 12 scan chains, two inside each level. Their order at scan_in
and scan_out is given in the interface specification, section 2.4. Shift
runs with test_mode and scan_en at 1, both resets high and clk at 100 MHz. In
function mode test_mode and scan_en must be 0.

The chains are built of SDFH cells, whose QN output inverts, so a chain of
odd length delivers its bits inverted. The chains of the final netlists are
listed below, as the scan shift step on the routed netlists of commit
ad8e262 (``make scan-shift`` on the routed netlists, which the netlists in
``build/views`` equal byte for byte) flushed them with 0 wrong bits.

=========== ======================== =============== ==================
Chains      Level                    Flip-flops      At scan_out
=========== ======================== =============== ==================
0, 1        csc_top                  2,904 and 2,905 as sent, inverted
2b, 2b+1    u_bank b (b = 0 to 3)    5,207 and 5,208 inverted, as sent
10, 11      u_dir                    1,978 and 1,978 as sent, as sent
=========== ======================== =============== ==================

A pattern of the longest chain therefore takes 5,208 shift cycles, or
52.1 us at 100 MHz. The six reset synchronizer flip-flops of the top have no
scan twin and are in no chain.

8 Power
=======

8.1 Supply pins
---------------

The block has one supply pair, VDD and VSS, fed from above. Its supply pins
are the straps of its M8 and M9 mesh, listed below.

.. include:: integration_views.rst
   :start-after: .. part: supply
   :end-before: .. part: clock

Each rail has one 1.6 um strap in every 21.6 um of M8 and of M9. M1 to M7
are the block's own and are obstructed. The abstract leaves M8 and M9 open
between the straps. The chip should route no signal over the block, because
such a wire couples to the block's M7 wires, which the block's parasitics
and views do not include. A chip wire that must cross the block uses M8 or
M9 between the straps and is then timed with the block's netlist and
parasitics.

8.2 Bump points and drop
------------------------

The static drop limit is 3% per rail for the whole hierarchy. It is shared as
0.5% inside each partition and 2.5% at the top (17.5 mV at 0.7 V), counted
from the bump points held at the supply voltage. The block's figures assume
121 bump points on VDD and 140 on VSS. Each rail's points start from a
38 um lattice, the VSS lattice shifted by half a pitch, which runs on to
half a pitch beyond each edge of the die, with a point within half a pitch
of every die corner. Each point is moved to the nearest crossing
of an M9 strap and an M8 strap of its rail, so that it feeds the mesh at a
via array, and is fed as a 1.6 um square (``make bumps`` writes them into
``signoff/csc_top.bumps.toml``). The chip must feed every one of these
points, or a denser set, and hold them within its own supply budget, which
lies outside the block's 3%. A block fed at one point a rail fails the
project's drop check (``make top-ir-bad``).

The drop of each level is judged as listed below.

=========== ====== ===========================================================
Level       Limit  Check
=========== ====== ===========================================================
csc_top     2.5%   the project's drop check (``make top-ir``): each
                   partition's cells loaded at the nearest points of its
                   supply pins and its SRAMs over their outlines, solved by
                   the router's solver and by OpenROAD's, each within the
                   limit
csc_bank    0.5%   sign-off's drop check of the level
csc_dir     0.5%   the same
=========== ====== ===========================================================

The project's check also adds each partition's own worst drop to the top's
worst drop at that partition's loads and judges the sum against the 3% of the
hierarchy. That sum is a bound, because the two worst points need not lie
together. Sign-off's own drop check of the top feeds each partition at one
point, so that a bank's whole current flows along its pin straps to one
column, and its figure is listed among the open items (section 10). The run record
"Static drop of the top with the partitions loaded" gives the method and each
instance's figures.

8.3 Power
---------

Sign-off's power check of the top reads 358.83 mW per instance on its
workload at 943 ps and TT, with each bank at 73.52 mW and the directory at
30.15 mW from their own runs (whole sign-off of every level in the make
signoff of commit ad8e262). The SRAMs are counted at the estimates of the
specification, section 11, listed below, in place of what their views give.

================= ======= ============== ============
Macro             Count   Estimate each  Total
================= ======= ============== ============
fakeram_256x128   18      8 mW           144 mW
fakeram_256x64    4       5 mW           20 mW
fakeram7_64x256   2       8 mW           16 mW
================= ======= ============== ============

9 Keep-outs
===========

The abstract obstructs M1 to M7 over the whole outline, and the chip places
no cell and routes no wire on those layers inside it. No placement halo is
needed outside the outline, because the block's own rows stand 1.08 um
inside it. The routing room beside the pin edges is given in section 3.2.

10 Open items
=============

The items below are open. The last layout and sign-off of every level are
recorded in the run record "make signoff of commit ad8e262, three-list
queue": the stage bank is SIGNOFF PASS there, the directory SIGNOFF OPEN on
its mutant score, and the top SIGNOFF OPEN on its drop check and on the
directory's verdict. ``signoff/pending`` lists the sign-off items with
their cause and attempts.

===================== ============================================ ===================================
Item                  Figure                                       Run
===================== ============================================ ===================================
Top drop, sign-off    8.27% (VDD) and 6.72% (VSS) against 2.5%,    make signoff of commit ad8e262
                      with each partition fed at one node (a
                      ``tool:`` row); the project's check of
                      section 8.2, under both solvers, stands in
Clock skew            113.8 ps against 100 ps over every clk sink, make signoff of commit ad8e262
                      the staging SRAMs and the top's east side    (flat timing)
                      latest
Top hold buffers      11.22% of the top's cell area against 10%    make signoff of commit ad8e262
                                                                   (layout metrics)
Directory mutants     25 of 30 against 85%; two tracker mutants    make signoff of commit ad8e262
                      need a bank with dch_ready low while the     (``csc_dir:mutants:all``)
                      owner streams writes, which no input gives
Update latency        up to 12 cycles against 11 at four miss      seed sweep on the RTL of 2322f38
                      entries and 14 at twelve, with the owner     (``signoff/pending``)
                      streaming one reader macro's lines
                      (``update_latency_owner_stream``)
SRAM timing           typical view only, 10% derate at every       every view
                      corner
Update order          no failing case for the rules that no        testbench of 0951539
                      message passes an older update and that a
                      held-copy update behind its connection's
                      INVAL is dropped; top mutants 31 and 107 in
                      the update list survive
===================== ============================================ ===================================

Appendix A Pin order
====================

.. include:: integration_views.rst
   :start-after: .. part: order
   :end-before: .. part: end
