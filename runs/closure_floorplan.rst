===============================================
Run record: the stacked floorplan and its clock
===============================================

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

======================================= =========================== ===============================
Run (commit)                            Result                      Change that followed
======================================= =========================== ===============================
directory, 20% inside on every input    setup -48.5 ps at routing   requests and updates keep 70%
(47f296c)                               on 1,039 endpoints (dupd    outside, since each fans out
                                        to the 16 update slots)     to 16 slots (86cc34b)
bank, 20% inside (merged RTL)           setup -13.8 ps (lk_ready)   lk_ready, requests and updates
                                        and -6.0 ps (dreq_valid)    keep 70% outside (aaa8b06)
bank, sign-off ir, M5 straps at 5.4 um  VSS 0.602% at the SRAM      M5 straps every 2.7 um
                                        clock buffers (limit 0.5)   (aaa8b06)
partitions with root delay (first       internal latency 255 ps     no root delay (4ecf11a):
budget's 280 ps)                        (bank), 306 ps (directory)  218 and 166 ps
======================================= =========================== ===============================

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

============================================ ================================ ==============================
Run (commit)                                 Result                           Change that followed
============================================ ================================ ==============================
trunk, partitions' placed views (86cc34b)    clk sinks 411.5 to 438.3 ps,     divider and mux beside the hub
                                             clk_reg +141 ps (divider 240
                                             um from the hub)
trunk, routed views with root delay          top sinks pushed to 568 ps,      no root delay in the partitions
                                             bank 3 sinks 607.6 ps            (4ecf11a)
divider cells moved after placement          divider output 320 ps, clk_reg   divider fenced at the floorplan
                                             +387 ps                          (4ecf11a)
mux's shift input on the hub's tree          AXI4-Lite inputs padded by       mux input on the trunk's end
                                             about 700 ps of hold buffers,    (4ecf11a)
                                             setup -714.6 ps
trunk, all of the above (4ecf11a)            clk 500.2 to 544.8 ps (mean      chains ordered by clock leaf
                                             521.5), clk_reg 549.6 ps,        (route_scan_order.tcl)
                                             partition sinks 501.8 to
                                             555.1 ps
============================================ ================================ ==============================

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
trunk, no root delay, 8 ps shift margin 10,220, 964.3 um2,     shift mode's repair runs first and
(4ecf11a)                               17.33%                 took 5,987 buffers
chains ordered by clock leaf after the  11,459, 1,109.0 um2    worse: links between neighbours on
tree (not kept)                                                one leaf lost the wire delay that
                                                               held them; shift repair 5,451
the kit's HB1xp67 freed for hold        12,683, 941.4 um2,     output port buffers and hold cells of
repair (56814f5, layout at fb122bf,     16.87%                 0.058 um2 broke sign-off's
reverted)                                                      capacitance (18 pins) and slew (52)
2 ps shift margin with HB1xp67 (not     12,240, 892.8 um2,     the shift-mode repair hardly moved
kept)                                   16.22%                 (6,325 against 6,359 buffers), and
                                                               sign-off read shift hold -18.7 ps
nets between partitions without         8,274, 692.5 um2,      setup -16.9 ps on lk2_wdata[69]
repeaters, function hold counted from   13.36%                 into bank 2 after the routed ECO's
shift mode's earlier register (not                             1,895 buffers
kept)
the same, each mode's own registers     10,119, 875.2 um2,     sign-off slack passes (42 of 42
(d069d29)                               16.36%                 items); the routed ECO's shift-mode
                                                               buffers (shift_holdN) were not
                                                               counted
bank outputs dreq\_ and dupd\_ loaded   13,187, 1,208.5 um2,   3,068 buffers more than at d069d29,
with 25 fF (a57f156), shift margin 20   21.24%; with the 543   with the bank laid out anew; 4,052
ps on paths from the register block     shift-mode buffers     stand before the response registers
(c017a59)                               13,730, 21.93%         (count below)
======================================= ====================== ======================================

The reading of the first attempts was wrong: the shift-mode repair runs
first, but most of its buffers do not stand on scan links. A count on the
routed database of commit fb122bf (each named hold buffer followed to the
first cell that is not one) found 7,984 such buffers, of which 2,761 stand
before the fill link's input registers and 1,653 before the response
registers that take the banks' outputs; the scan inputs took about 1,100.
Both are paths that function mode times as well. A fill input counts hold
from the reference register nearest the mean clock arrival, taken early,
and the port register is taken late: at FF with 5% derates on about 350 ps
of clock and no common path to credit, fill_data[103] needed seven
buffers (u_east.fifo_q[10][27] at 328.9 ps early, u_fill.port_data_q[103]
at 400.5 ps late). A bank's response leaves its clock pin, which the tree
reaches about 170 ps before the top's own flip-flops, through its internal
latency, and meets a response register on a leaf 310 ps below the hub. The
10% share would need the top's clock latency, and with it the derates'
spread, cut by about half, or port inputs with a minimum delay above 0 ps;
neither was tried.

The same count on the routed top of commit 332b63c (the same DEF as
release 1.0, commit f2b556a; each
buffer followed to its first load that is not a hold buffer) is listed
below.

=============================================== ========= ===========
First load                                      Function  Shift mode
                                                mode      only
=============================================== ========= ===========
response registers (u_response, bank rsp)       4,052
write-back registers (u_writeback, bank wb)     2,441
fill link input registers (u_fill)              1,905     47
memory link FIFO (u_east)                       909
core copies of the registers (u_config)         592       128
register block (u_registers)                    292       244
partition inputs (u_bank0 to u_bank3)           691       9
staging SRAM inputs (u_staging_high, \_low)     223
other cells, gates and output port buffers      2,082     115
=============================================== ========= ===========

The response and write-back registers, which take the banks' outputs,
hold 6,493 of the 13,187 function-mode buffers, against 1,653 response
buffers at commit fb122bf.

5 Routed ECO and port references
================================

Sign-off times each corner in a session of its own, so its port budgets
count setup from the register nearest the slow corner's mean clock arrival
and hold from the fast corner's, in each mode. The tree stage read both
corners in one session from one register. On the routed top of the HB1xp67
run sign-off read lk3_wdata[76] into bank 3 at -2.2 ps (function, FF) and
-7.8 ps (shift, FF) where the flow read +8.0 ps; shift mode's reference
register sat 5.5 ps earlier than function mode's.

================================================ ============================================
Change                                           Result (sign-off --only slack,electrical,clocks)
================================================ ============================================
routed ECO in both modes, shift mode repaired    setup -263.8 ps in function mode (the flow's
with repair_timing                               own reading), not kept
function mode repaired to 12 ps, shift-only      hold -6.3 ps at one endpoint (shift, FF),
buffers at endpoints with 60 ps of function      46 slew pins (efd8905)
setup; port buffers BUFx2 and BUFx4
each corner's register at the tree stage too,    setup -16.9 ps, hold met, 152 slew pins
function hold from shift mode's register; nets
between partitions without repeaters
each mode's own registers, 25 ps of setup kept   slack 42 of 42 items; clocks 13 of 13;
by the ECO's hold repair (d069d29)               186 slew pins at SS, 21 at TT, 3 at FF
the bank's dreq\_ and dupd\_ outputs loaded      electrical 13 of 13 items; hold -7.5 ps on
with 25 fF in its constraints (a57f156)          45 paths from u_registers into u_config
                                                 (shift, FF), where the flow read +4.9 ps
shift margin 20 ps on every shift path           two rounds found 1,000 endpoints each and
                                                 took 4,024 buffers; stopped, not kept
shift margin 5 ps, and 20 ps on paths that       slack 42 of 42, electrical 13 of 13,
start in the register block (c017a59)            clocks 13 of 13; setup +27.8 ps, hold +3.2 ps
================================================ ============================================

The slew misses of the d069d29 row were all on the request nets of banks 0
and 3 to the directory: the bank drove each such pin from a BUFx2 up to 104
um inside it, and the net ran about 100 um more over the next bank. Loading
those outputs with the top's wire in the bank's constraints put a stronger
buffer at the bank's pin. The misses of the next row start in the register
block, whose flip-flops run on clk through the clock mux in shift mode; the
flow reads both corners in one session, where that clock takes some of the
slow corner's latency at FF, so those flip-flops launch late in the flow
and hold from them reads better than sign-off's one corner a session. The
routed ECO keeps 20 ps of shift-mode hold on those paths alone (253
endpoints, 520 buffers in its first round, 23 in its second).

6 Layouts and sign-off of this closure
======================================

The final layouts are those of commit c017a59 (top) and a57f156 (bank),
with the directory unchanged since commit 526e321. They were rebuilt from
the committed files by make signoff of commit 332b63c, stopped in the
bank's whole sign-off, and again by that of release 1.0 (commit f2b556a),
which gave the same DEF and SPEF at every level and ran to its end; its
record is the run record "Release 1.0: make signoff from a clean checkout".
The flows' final reports of those layouts at SS and FF, and the whole
sign-off of the release run, are listed below.

========= ========== ========== ========== ========== ================================
Level     Setup SS   Hold SS    Hold FF    Hold cells Whole sign-off (release 1.0)
========= ========== ========== ========== ========== ================================
csc_bank  +1.4 ps    +15.4 ps   +5.8 ps    3.63%      OPEN (mutants 24 of 30); setup
                                                      +3.2 ps, hold +8.4 ps; IR drop
                                                      0.29% and 0.37%
csc_dir   +0.7 ps    +24.7 ps   +6.0 ps    4.25%      OPEN (mutants 25 of 30); setup
                                                      +2.4 ps, hold +5.9 ps; IR drop
                                                      0.46% and 0.47%
csc_top   +24.6 ps   +17.0 ps   +12.0 ps   21.93%     OPEN (drop check, a tool row,
                                                      and the partitions' verdicts);
                                                      setup +27.8 ps, hold +3.2 ps
========= ========== ========== ========== ========== ================================

Flat timing of the routed top with both partitions' routed netlists and
parasitics (make flat-timing in the release run): setup +24.6 ps at SS,
hold +17.0 ps at SS and +6.0 ps at FF, clk sinks 477.0 to 538.6 ps at SS
over 48,430 sinks (window 61.6 ps), clk_reg at most 529.8 ps, FLAT PASS 10
of 10, and the summary failed the impossible bars of flat-timing-bad, as it
must. Scan shift on the routed netlists: 12 chains of the top with the
partitions, and both chains of each partition, 0 wrong bits.

7 Hold padding at the top after release 1.0
============================================

Release 1.0 left the top's hold buffers at 21.93% of its cell area. Each
named hold buffer was traced on the rebuilt release layout to the stage
that inserted it: 5,392 at the tree stage (4,465 in shift mode), 6,872
after global routing and 1,564 in the routed ECO. One response path shows
the cause. From u_bank1/rsp_data[100] into u_response.rsp_data[212] eight
hold buffers stood, and the routed layout held by +104.4 ps at FF, about
8 ps short without them. The tree stage read +18.5 ps with two of them, as
the routed layout does. Global routing read the same path at -7.9 ps and
added three more, because its estimates from the platform's layer
resistances put the top's clock leaves about 50 ps late (403.0 ps against
349.3 ps routed) and the bank's clock pin only 21 ps late. Three changes
followed from the paths read, each on the whole top from the tree onward.

The first two are router settings (commit 0d04079). The estimates of the
tree stage and of global routing are taken from the extraction rules, which
put that leaf at 361.7 ps and moved the worst hold at global routing from
-36.5 ps to -5.9 ps. The router's hold repair by default also pads ends that
already meet the margin, so it keeps slack in hand; after global routing it
found 103 ends under 10 ps and inserted 2,312 buffers where 41 reach the
same 10.0 ps with that reserve turned off, and the reserve is now off in
every hold repair of the top.

The third is the extraction. With lean padding, sign-off read hold misses
that the flow did not: -2.5 ps from u_dir/dch_word[124] into u_hop where
the flow read +12.1 ps. The flow's timer, given sign-off's SPEF, read
-2.6 ps, so the cause is the router's own extraction, which gave the clock
tree up to 7 ps less delay a stage (clock_hub 61.0 ps against 68.2 ps at
FF, late). The routed ECO and the final report now read parasitics from
OpenROAD's extractor with the platform's via resistances, as sign-off's are
made (route_extract.tcl), and the ECO's margins came down to 3 ps in
function mode and 2 ps in shift mode beside the 8 ps of hold uncertainty.
The tree stage and global routing keep 4 ps.

Two further changes were tried and not kept. The bank's channel ready
output (dch_ready) now carries the same 25 fF as its requests (commit
5d67f39), after the top read 317.0 ps of slew at u_dir/dch_ready[3].
Nets into the inputs of banks 0 and 3 that face the next bank were then
kept without repeaters, after legalizing had moved one repeater
(rebuffer5704) to the die's south edge and sign-off read 334 ps of slew
there. Their placement gave 3,899 shift-mode buffers at the tree stage and
11.39% to 11.55% in all, and the rule was dropped. Instead the routed ECO
gives a standard cell's input over 300 ps at SS a driver of at least two
and a half times the drive (INVx4 to INVx11 before the port buffer
output2236, 377.0 ps in the flow and 332.7 ps in sign-off with an INVx6).
The steps are listed below; the hold buffers are those of make
layout-metrics, the sign-off figures those of --only slack,electrical with
the partitions' routed views.

============================================ ============== =============================================
Step (top from the tree onward)              Hold buffers   Sign-off slack and electrical
============================================ ============== =============================================
release 1.0 rebuilt (e6d5e01)                13,730, 21.93% as release 1.0
estimates from the extraction rules          8,983, 14.53%  shift hold -4.1 ps at lk0_wdata[72] into
                                                            bank 0; slew 331.7 ps at rebuffer5677/A
and no hold slack kept in hand (0d04079)     4,873, 8.85%   shift hold -0.6 ps at lk0_wdata[62]; slew
                                                            317.0 ps at u_dir/dch_ready[3]
bank dch_ready at 25 fF (5d67f39)            4,999, 9.15%   slack 42 of 42; slew 334.0 ps at
                                                            rebuffer5704/A
facing nets without repeaters (not kept)     6,227, 11.39%  hold -2.5 ps from u_dir/dch_word[124]
and extraction as sign-off's, margins 4, 3   5,562, 10.31%  not run
and 2 ps (not kept)
facing rule dropped, stronger slow drivers   4,460, 8.25%   slack 42 of 42, electrical 13 of 13;
                                                            setup +35.8 ps, hold +1.7 ps
============================================ ============== =============================================

The last row is the layout of this record's commit. Its flow reports read
setup +31.6 ps at SS and hold +3.1 ps at FF (+2.0 ps in shift mode); the
tree stage inserted 3,189 hold buffers, global routing 215, and the routed
ECO 43 in function mode and 1,036 in shift mode. The shift-mode repair
of the tree stage remains the largest share; its buffers stand mostly
before the fill link's input registers and the response registers, which
shift mode times from its earlier mean clock arrival.
