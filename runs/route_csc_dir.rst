==============================================
Clock tree, routing and GDS of the directory
==============================================

1 Run
=====

The placed directory was taken through clock tree synthesis, timing repair,
hold repair at SS and FF, global routing with port path sizing, detailed
routing, antenna check, filler cells, an ECO on the last port misses and GDS,
with the commands below. Every run used 4 threads (``FLOW_THREADS=4``, pinned
to four cores), from commit 2970c42 with the changes that commits 9bbba37 to
23ee7e9 hold. The final figures are those of commit 23ee7e9.

::

   make place-csc_dir FLOW_THREADS=4
   make final-csc_dir FLOW_THREADS=4
   make routed-views-csc_dir FLOW_THREADS=4
   signoff run signoff/csc_dir.toml --only slack,electrical,clocks -j 4 \
     --out build/signoff/dir_timing

From the placed database to the final DEF took about 5 minutes: 70 seconds
for the clock tree, 119 for global routing with its repairs and sizing, 20
for detailed routing and 34 for the ECO. The routed layout is timed by
``flow/route_report.tcl`` in one session per corner, on parasitics extracted
from the routed wires. Latency is read without derates, and slack with them.

2 Results
=========

The figures of the final layout are listed below, timed by the flow's own
extraction and by sign-off's (section 6). Cell area counts the standard cells
without filler, decap and tap cells. The two SRAMs add 2,809 um2. Clock
arrival is given halfway between a register's early and late arrival, as
sign-off counts it, with the early and late extremes in parentheses.

=============================== ======================= ====================
Figure                          Flow                    Sign-off
=============================== ======================= ====================
Stage reached                   GDS (``6_final.gds``),
                                final DEF, routed views
Placement WNS at SS             +33.9 ps
Setup WNS / TNS at SS           -3.1 / -32.5 ps         -1.2 / -2.6 ps,
                                                        4 endpoints
Hold WNS / TNS at SS            +5.0 ps / 0             met
Hold WNS / TNS at FF            +1.0 ps / 0             -0.4 / -0.6 ps,
                                                        3 endpoints
Global route overflow           0
Detailed route violations       0 (antennas 0)
Cell area                       3,725.0 um2 in
                                24,576 cells
Utilization                     57%
Clock arrival at SS             275.9 to 287.9 ps
                                (269.9 to 294.3)
Clock arrival at FF             148.5 to 159.1 ps
Hold buffers                    1,308 cells, 143.4 um2,
                                3.85% of cell area
SLVT share                      14.4% of cells
=============================== ======================= ====================

Setup misses only on an update input (``dupd_word[55]``) into the slots of
the update queue, and hold only at FF on request inputs (``dreq_conn_id``)
into a request queue. Both are port paths (section 5).

3 Clock tree
============

The tree builder places 106 buffers with BUFx6f at the root, with the bank's
settings: clock wires estimated on M5, routed on M4 to M6, and the SRAM clock
pins hung on the register tree, each on a leaf buffer of its own, after the
tree is built. Four RVT buffers at the clock pin (BUFx5 and three BUFx4) add
the delay that the budget of 280 +/- 10 ps asks for. With one LVT BUFx4 there, the registers' arrival at
SS was 265.4 to 275.9 ps. The chain was set from the routed tree, on which
one LVT BUFx4 at the pin adds 25 ps and an RVT BUFx4 in its place 7 ps more.

A register's early arrival at SS lies about 12 ps ahead of its late arrival,
because the early analysis reads less load on the clock nets (a leaf net
22.6 fF against 28.3 fF in run 2). The spacing rule below did not narrow it,
so it is not coupling to signal wires. The early and late extremes therefore
span 24.4 ps, and no chain puts both inside the 20 ps window. The arrivals
that sign-off counts (halfway) lie inside it.

The clock nets are routed at twice the spacing on M4 to M6. With the rule the
flow's routed setup at SS went from -15.8 to -8.3 ps and its clock arrival
fell by about 3 ps (runs 2 and 3 below). The early and late arrivals still lie
about 12 ps apart (run 4).

4 Cause and fix
===============

The first global route overflowed by 305 tracks on 248 gcell edges, all of
them horizontal (M2 81, M4 176, M6 45 edges), and all in one column of gcells
at x = 5.7 to 6.3 um:

::

   violation type: Horizontal congestion
     comment: capacity:17 usage:22 congestion:5
     bbox = (5.7000, 118.5600) - (6.2700, 119.1300)

That column is the east edge of the fence that holds the 2,042 west port
flip-flops, where an M5 supply strap stands. Every net between a fenced
flip-flop and its logic crosses it, and the strap's via stacks leave 9 to 17
tracks to a gcell edge there. Smaller reserves on the horizontal layers
(``flow/csc_dir/route_layers.tcl``) took the overflow to 28, 25 and then
13 tracks. The fence now ends halfway between two straps, 8.42 um wide in
place of 6.32 um (``flow/csc_dir/floorplan.tcl``), so that the strap column lies
inside it and carries the pin nets of the flip-flops west of it only. The
horizontal overflow went to none. Two edges in the logic stayed one track
over, on M3 and then on M5, until the vertical layers kept a reserve of 15%.

The routed port inputs missed setup at SS, by up to 14.1 ps on 115 endpoints
in sign-off's run on the first layout, on hold buffers that repair had placed
against estimated wires. The flow's worst path of run 1:

::

   stg_busy[6] (in)                                 1049.2
   hold5629/Y (BUFx4_ASAP7_75t_R)           42.0    1091.1
   input534/Y (BUFx2_ASAP7_75t_L)           24.1    1115.2
   hold7012/Y (BUFx2_ASAP7_75t_R)           28.7    1143.9
   _35613_/Y (OR2x2_ASAP7_75t_L)            28.8    1172.7
                                                    -15.9    slack (VIOLATED)

An input has 189 ps of the period inside the partition, 161 ps after the
setup uncertainty. The 5% derates on a clock latency of 280 ps take 28 ps of
it, because the input delay counts from a reference register and the timer
credits no common clock path to that reference (0.0 ps of reconvergence
pessimism). The early and late arrivals take about 12 ps more, and the scan
flip-flop's setup 13 to 23 ps. At FF the same derates and the uncertainty ask
for about 35 ps of delay on each input for hold, so each input path has a
window of a few ps. The clock spacing rule, the wider fence, sizing after
global routing and an ECO in the fill step closed most of it (table below).

After global routing, every cell on a setup miss takes the size and
threshold that meet setup with the most hold slack left, while hold keeps
6 ps at both corners (``flow/csc_dir/grt_sizing.tcl``). Port buffers,
which repair keeps as they are, are sized too. In the fill step, which only
copies the routed database, an ECO works on the last misses
(``flow/csc_dir/eco_ports.tcl``). Cells first change threshold only, which
moves no wire. Hold buffers right at an input port are then taken out where
hold keeps 2 ps without them, cells on the misses are sized, the 172 nets
that this touches are routed again once, and a last round of threshold swaps
reads the new wires. Its own log, in timing with both corners:

::

   Extracted: setup -8.9 ps, hold -3.1 ps
   Hold sizing: 411 misses, setup -8.9 ps, hold 0.1 ps
   Port hold buffers removed: 6 of 11, setup -2.5 ps, hold 0.1 ps
   Hold sizing: 48 misses, setup -2.3 ps, hold 3.0 ps
   Nets routed again: 172
   Extracted: setup -7.5 ps, hold 2.7 ps
   Sizing pass 2: 38 misses, setup -4.5 ps, hold 2.7 ps

The runs that decided the settings are listed below, all from the same
netlist. Runs 5 and 7 were stopped before their figures: run 5 for a change
of the clock chain, and run 7 ended once in global routing, when its router
process was terminated from outside, and once in the fill step, which erases
``HOLD_SLACK_MARGIN`` and now reads ``PORT_HOLD_MARGIN``. Run 8 had the
settings of run 10 with older comments, and gave the same database. A run
after 11 with a floor of 1 ps for taking out port hold buffers and the last
swaps aimed at 4 ps of hold gave the same database as run 11. Another, which
also took out hold buffers behind the port buffers and aimed the sizing at
5 ps of hold, routed 486 nets again and read setup -3.9 ps (TNS -60.4 ps) and
hold +2.6 ps at FF, against -3.1 ps and +1.0 ps, so it was not kept. Slack is
the flow's own, routed and extracted. Arrival is halfway between early and
late. Runs 0 to 3 used the 6.32 um fence.

=== ===================================== ======== ============== ========= ==============
Run Change                                Overflow Setup WNS /    Hold WNS  Arrival at SS
                                          (tracks) TNS (ps)       SS / FF   (ps)
                                                                  (ps)
=== ===================================== ======== ============== ========= ==============
0   one BUFx4 at the pin, 10 ps hold      305
    margin, stock reserves (to global
    route)
1   four LVT BUFx4 at the pin, 5% on      13       -15.9 / -717.9 -3.5 /    265.4 to 275.9
    M2, M4, M6                                                    -1.1
2   RVT BUFx5 and BUFx4 in the chain,     15       -15.8 / -708.4 +0.4 /    275.8 to 287.4
    6 ps hold margin                                              -2.7
3   clock nets at twice the spacing       23       -8.3 / -433.9  -6.3 /
                                                                  -2.5
4   fence to 8.42 um                      3        -8.6 / -94.2   +3.1 /    260.9 to 272.6
                                                                  -4.3
6   chain all RVT, 20% on M3, sizing      4        -5.8 / -131.2  +0.1 /    275.5 to 287.6
    after global routing                                          -2.2
9   15% on M3 and M5, threshold swaps,    0        -10.6 / -288.0 +6.7 /
    no sizing after global routing                                -1.5
10  as 9 with the sizing                  0        -7.5 / -113.4  +4.3 /    275.6 to 287.8
                                                                  -1.8
11  ECO with port hold buffers and sizes  0        -3.1 / -32.5   +5.0 /    275.9 to 287.9
    in the fill step (final)                                      +1.0
=== ===================================== ======== ============== ========= ==============

A wider routed ECO was tried on the databases of runs 2 and 4 and is not
part of the flow. It sized every cell on the misses, added hold buffers and
routed the touched nets again (100 to 700 nets a round) over three rounds.
On run 4 setup went from -10.1 to -3.3 ps before routing, and the new wires
took it to -9.0, -17.6 and -12.4 ps. The ECO of the flow therefore routes
once, and ends on threshold swaps. Runs 1 and 2, with hold margins of 10 and
6 ps, missed setup alike.

5 What fails
============

Setup at SS misses on 4 endpoints in sign-off, by up to 1.2 ps, in the
update queue's slots behind one update word input, where a hold buffer after
the port buffer feeds four of the sixteen slots:

::

   dupd_word[55] (in)                                   1.0647
   input493/Y (BUFx12_ASAP7_75t_SL)           0.0296    1.0944   (13 loads)
   hold8091/Y (BUFx5_ASAP7_75t_SL)            0.0314    1.1258   (4 loads)
   _34063_/Y (AO32x2_ASAP7_75t_SL)            0.0395    1.1652
                                                       -0.0012   slack (VIOLATED)

Hold at FF misses on 3 endpoints, by up to 0.4 ps, on request inputs into
the first request queue (``dreq_conn_id[1]`` to
``g_request[0].u_queue.input_data[4]``). Both misses are port windows of a
few ps. What is open:

- The port windows. The ECO times each path in one session with both
  corners, and sign-off one corner a session. They read the same path 1 to
  3 ps apart (sign-off reads setup better and hold worse), so sizing to zero
  in one leaves misses of that size in the other. Clocking the update
  queue's slots a few ps later and the request queues' input registers a few
  ps earlier than the mean arrival, or a budget that credits the common
  clock path, would open the windows. Neither is in the flow.
- The early and late extremes of the clock arrival span 24.4 ps against the
  20 ps window of the budget (section 3).
- The hold margin of 6 ps holds inside the block. On the port paths it is
  down to 1 to 3 ps where the ECO took hold buffers out or sized cells.

6 Sign-off timing
=================

``signoff run signoff/csc_dir.toml --only slack,electrical,clocks -j 4`` on
the final DEF of commit 23ee7e9 gave the lines below (the open rows quoted at
the end of each line are left out).

::

   PASS  electrical   13 of 13 items passed, 366 s
   OPEN  slack        33 of 36 items passed, 367 s
     fail setup/func/SS: -0.001219 ns (at least 0), dupd_word[55] to u_updates.slot_word[6][55]$_DFFE_PP_/D; 4 of 9560 endpoints miss, by 0.002569 ns in all
     fail hold/func/FF: -0.000427 ns (at least 0), dreq_conn_id[1] to g_request[0].u_queue.input_data[4]$_DFF_P_/D; 3 of 9562 endpoints miss, by 0.000633 ns in all
     fail hold/shift/FF: -0.000427 ns (at least 0), dreq_conn_id[1] to g_request[0].u_queue.input_data[4]$_DFF_P_/D; 3 of 9562 endpoints miss, by 0.000633 ns in all
   PASS  clocks       10 of 10 items passed, 1135 s

Setup and hold are met at TT, and hold at SS. The same command on the layout
of run 10 (commit 419b3ba, the same database as run 8) gave setup -5.9 ps on
39 endpoints and hold -1.6 ps at FF on 29. The clock figures are listed below
for runs 1, 10 and 11.

======================== ============= ============= ==============
Figure                   Run 1         Run 10        Run 11 (final)
======================== ============= ============= ==============
Mean arrival at SS       268.1 ps      279.6 ps      279.8 ps
Mean arrival at TT       196.3 ps      198.6 ps      198.7 ps
Mean arrival at FF       154.9 ps      152.7 ps      152.8 ps
Clock skew               11.7 ps       10.6 ps       10.4 ps
Port skew                6.9 ps        5.3 ps        5.3 ps
Clock slew at TT         43.4 ps       47.8 ps       47.7 ps
Setup WNS at SS          -14.1 ps      -5.9 ps       -1.2 ps
                         (115 ends)    (39 ends)     (4 ends)
Hold WNS                 -5.0 ps at SS -1.6 ps at FF -0.4 ps at FF
                         (1 end)       (29 ends)     (3 ends)
======================== ============= ============= ==============

7 Views and what was not run
============================

``make routed-views-csc_dir`` writes the routed directory's LEF and its
Liberty at slow, typical and fast, each corner in a session of its own, from
the extracted parasitics and the constraints without ``set_driving_cell``
(``build/flow/csc_dir/final/views``). The clock to ``dch_valid[0]`` reads 371,
264 and 202 ps at the three corners. The top still places by the placed views
of ``build/flow/views``.

Sign-off's layout checks (placement, macros, grid, routing, antenna, drc and
lvs) were not run on this layout. They were run on the layout of section 8
(section 9). The placement record
describes the placement with the 6.32 um fence. With the fence of 8.42 um the
placement reaches +33.9 ps at SS, the floorplan check (``make
check-floorplan-csc_dir``) passes with no miss, and sign-off's early run on
the placed DEF passes lock, placement, exceptions, constrained and sdc. No
flat timing with the top was run.

8 Port ECO timed per corner
===========================

The directory was routed again from commit 713a6ce, with the scan chains
that now enter and leave each fence once. Placement read +36.2 ps at SS. With
the port ECO of section 4 the routed layout read setup -8.1 ps at SS (TNS
-99.8 ps) and hold +1.5 ps at FF in the flow's timing, and sign-off's slack
check gave setup -6.0 ps on 59 endpoints (68.5 ps in all) with hold met
(+1.7 ps at FF). The ECO was then changed in three ways, all in the fill step
(``flow/csc_dir/eco_ports.tcl``, ``flow/csc_dir/port_sizing.tcl``).

The port budgets count from the register nearest the mean clock arrival.
With both corners in one session the constraints pick one register for both
corners, and sign-off picks one at each corner. After the first routing pass
the ECO therefore writes its constraints out and reads the port delays back
with the slow corner's register for setup and the fast corner's for hold.
The flow's slack then equals that of a session with one corner loaded.

The ECO took out hold buffers only where they sat right at a port. The
worst miss had 17.1 ps of hold at FF behind a buffer between the logic and
the register, which took 21 ps of setup at SS:

::

   dupd_conn_id[13] (in)                             1068.6
   input426/Y (BUFx6f_ASAP7_75t_SL)          27.4    1096.0   (16 loads)
   _27542_/Y (AO32x2_ASAP7_75t_SL)           59.6    1155.6
   hold8681/Y (BUFx3_ASAP7_75t_SL)           21.4    1177.0
                                                       -8.1   slack (VIOLATED)

Hold buffers anywhere on a miss now come out where hold keeps 4 ps at both
corners without them. Cells are not sized in that pass, because sizing also
routes the port nets again, and their new wires cost about 4 ps of setup in
a trial.

The slot registers of the update queue have about 550 ps of setup slack
behind them. A slot register on a miss with at least 20 ps of hold at SS and
14 ps at FF gets its clock from a BUFx3 in SLVT of its own on its leaf net.
Four registers qualified (``slot_conn_id[11][8]``, ``[0][8]``, ``[2][17]``
and ``slot_word[12][48]``). Their clock arrives up to 314.4 ps at SS without
derates, 26 ps after the latest of the other registers and outside the
budget of 280 +/- 10 ps. The ECO's own log of commit 7ebd06f:

::

   Nets routed again: 129
   Extracted: setup -9.8 ps, hold 2.2 ps
   Port hold buffers removed: 4 of 100, setup -9.8 ps, hold 2.2 ps
   Sizing pass 1: 126 misses, setup -4.7 ps, hold 2.0 ps
   Later capture clocks: 4 registers on 4 leaf nets, setup -2.0 ps, hold 2.0 ps
   Nets routed again: 8
   Extracted: setup -1.8 ps, hold 2.1 ps
   Hold sizing: 0 misses, setup -1.8 ps, hold 2.1 ps

The figures before and after are listed below. "Before" is the route of
commit 713a6ce with the ECO of section 4, "after" that of commit 7ebd06f.
The flow's figures come from ``make final-csc_dir FLOW_THREADS=4``, and
sign-off's from ``signoff run signoff/csc_dir.toml --only slack -j 4`` before
and ``--only slack,electrical,clocks -j 4`` after.

============================ ================== ==================
Figure                       Before             After
============================ ================== ==================
Flow setup WNS / TNS at SS   -8.1 / -99.8 ps    -1.8 / -2.7 ps
Flow hold WNS at SS / FF     +7.4 / +1.5 ps     +6.4 / +2.1 ps
Sign-off setup WNS at SS     -6.0 ps            -2.3 ps
                             (59 endpoints)     (9 endpoints)
Sign-off setup TNS at SS     -68.5 ps           -6.0 ps
Sign-off hold WNS at FF      +1.7 ps            +1.3 ps
Sign-off hold WNS at SS      +5.0 ps            +4.5 ps
Mean arrival at SS / FF      not read           284.2 / 155.4 ps
Clock skew / port skew       not read           25.5 / 20.3 ps
Clock slew at TT             not read           50.7 ps
============================ ================== ==================

Four trials were not kept. Per-corner references from the first pass on
routed 229 nets and read -10.7 ps after them, against -9.8 ps. A setup aim
of 2 ps in the last passes put five registers on later clocks and ended at
-2.7 ps in the flow. Swapping a leaf buffer to RVT (``clkbuf_leaf_71_clk``)
moved all 45 of its registers, 7.9 ps later at FF, and took hold to -4.0 ps.
Last swaps that aim at 2 ps of setup and take port hold down to 1.5 ps read
-0.4 ps on 3 endpoints and hold +1.5 ps at both corners in the flow. They
were not run through sign-off, and were not kept because they narrow every
port hold margin while one endpoint (``slot_conn_id[3][11]``) still has no
cell that meets both checks (RVT -0.4 ps setup and +4.0 ps hold at FF, LVT
+14.1 ps and +0.5 ps). The cut layers' resistance, which sign-off sets
before its extraction, changed none of the flow's figures when the ECO set
it too.

Setup at SS still misses on 9 endpoints in sign-off, by up to 2.3 ps, all
on port inputs: four update-queue slots (``dupd_conn_id[0]``, ``[11]``,
``dupd_word[31]``, ``[24]``), two request-queue inputs and three
configuration registers (``cfg_inval_conn_id[10]``, ``[4]``,
``cfg_readers[0]``). Sign-off extracts a database read back from the DEF, and
reads the same paths up to 2 ps apart from the flow in either direction
(the net of ``clkbuf_2_1__f_clk`` is 34.5 fF there and 39.6 fF in the flow).
The worst is ``dupd_conn_id[0]`` into ``slot_conn_id[8][0]``, whose AND-OR
cell reads setup -1.8 ps and hold +5.2 ps at FF in RVT but +11.6 ps and
+1.6 ps in LVT, so no single swap keeps the hold margin of 2 ps:

::

   dupd_conn_id[0] (in)                                   1.0758
   input422/Y (BUFx24_ASAP7_75t_SL)          0.0293    1.1051   (16 loads)
   _27729_/Y (AO32x1_ASAP7_75t_R)            0.0569    1.1620
                                                      -0.0023   slack (VIOLATED)

9 Layout checks
===============

Sign-off's layout and deck checks were run on the final DEF and GDS of
commit 7ebd06f, each with its own output folder, after
``make routed-views-csc_dir FLOW_THREADS=4``:

::

   signoff run signoff/csc_dir.toml --only placement,macros,grid,routing,antenna -j 4 \
     --out build/signoff/dir_layout
   signoff run signoff/csc_dir.toml --only drc,lvs -j 4 --out build/signoff/dir_decks

Every check that applies passes, as listed below.

========== ========= ============================================================
Check      Result    Lines of the report
========== ========= ============================================================
placement  pass      0 cells unplaced or outside the die, check_placement clean,
                     every cell within 12.42 um of a tap (at most 30)
macros     pass      0 overlaps, 0 macros off the 0.001 um grid, the SRAM's LEF,
                     Liberty and model agree
grid       pass      VDD and VSS fed, 0 pins or shapes cut off
routing    pass      0 of 25,838 signal nets open, 0 shorts, 0 router markers,
                     no net above M6
antenna    n/a       the kit has no antenna rules
drc        pass      36 of the die's 133 windows (748 s); 16,585 markers in 9
                     rules that stock blocks also break are not judged
lvs        pass      7 of 7 items (103 s); metal and vias traced to the cells'
                     pins, the SRAM taken as its LEF pins
========== ========= ============================================================

The placed cells number 24,960 with 3,765.6 um2 of cell area, and
utilization is 57.3% of the 11,557 um2 core. The signal wires are 204,323 um
long with 292,275 vias. The routed views read the clock to ``dch_valid[0]``
as 373, 264 and 202 ps at the three corners. The drc check reads only the
windows it draws, so the other 97 windows of the die were not checked. The
SRAM has no layout, so drc and lvs take it as its LEF pins only.
