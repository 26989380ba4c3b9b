==============================================
Clock tree, routing and GDS of the directory
==============================================

1 Run
=====

The placed directory was taken through clock tree synthesis, timing repair,
hold repair at SS and FF, global routing with port path sizing, detailed
routing, antenna check, filler cells, threshold swaps on the last port misses
and GDS, with the commands below. Every run used 4 threads
(``FLOW_THREADS=4``, pinned to four cores), from commit 2970c42 with the
changes that commits 9bbba37 to 419b3ba hold. The final figures are those of
commit 419b3ba.

::

   make place-csc_dir FLOW_THREADS=4
   make final-csc_dir FLOW_THREADS=4
   make routed-views-csc_dir FLOW_THREADS=4
   signoff run signoff/csc_dir.toml --only slack,electrical,clocks -j 4 \
     --out build/signoff/dir_timing

From the placed database to the final DEF took about 5 minutes: 70 seconds
for the clock tree, 119 for global routing with its repairs and sizing, 20
for detailed routing and 14 for the threshold swaps. The routed layout is timed by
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
Setup WNS / TNS at SS           -7.5 / -113.4 ps        -5.9 / -72.7 ps,
                                                        39 endpoints
Hold WNS / TNS at SS            +4.3 ps / 0             met
Hold WNS / TNS at FF            -1.8 / -8.1 ps          -1.6 / -19.2 ps,
                                                        29 endpoints
Global route overflow           0
Detailed route violations       0 (antennas 0)
Cell area                       3,695.0 um2 in
                                24,582 cells
Utilization                     57%
Clock arrival at SS             275.6 to 287.8 ps
                                (269.6 to 294.1)
Clock arrival at FF             148.3 to 159.1 ps
Hold buffers                    1,314 cells, 127.8 um2,
                                3.46% of cell area
SLVT share                      14.4% of cells
=============================== ======================= ====================

Setup misses only on the update inputs (``dupd_word``) into the sixteen slots
of the update queue, and hold only at FF on the request inputs
(``dreq_*``) into the request queues. Both are port paths (section 5).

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
span 24.5 ps, and no chain puts both inside the 20 ps window. The arrivals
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
window of a few ps. The clock spacing rule, the wider fence and two sizing
steps closed most of it (table below). After global routing, every cell on a setup miss takes the
size and threshold that meet setup with the most hold slack left, while hold
keeps 6 ps at both corners (``flow/csc_dir/grt_sizing.tcl``). Port buffers,
which repair keeps as they are, are sized too. In the fill step, which only
copies the routed database, cells on the last setup and hold misses change
threshold only, so that no wire moves (``flow/csc_dir/eco_threshold.tcl``).
In run 10 the swaps changed 380 cells and took hold from -3.1 to +0.1 ps in
their own timing with both corners, and left setup as it was.

The runs that decided the settings are listed below, all from the same
netlist. Runs 5 and 7 were stopped before their figures: run 5 for a change
of the clock chain, and run 7 ended once in global routing, when its router
process was terminated from outside, and once in the fill step, which erases
``HOLD_SLACK_MARGIN`` and now reads ``PORT_HOLD_MARGIN``. Run 8 had the
settings of run 10 with older comments, and gave the same database. Slack is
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
10  as 9 with the sizing (final)          0        -7.5 / -113.4  +4.3 /    275.6 to 287.8
                                                                  -1.8
=== ===================================== ======== ============== ========= ==============

A routed ECO was tried on the databases of runs 2 and 4 and is not part of
the flow. It sized the same cells, added hold buffers and routed the touched
nets again (100 to 700 nets a round), in a session with both corners. On
run 4 setup went from -10.1 to -3.3 ps before routing, and the new wires took
it to -9.0, -17.6 and -12.4 ps after three rounds. Runs 1 and 2, with hold
margins of 10 and 6 ps, missed setup alike.

5 What fails
============

Setup at SS misses on 39 endpoints in sign-off, by up to 5.9 ps, all in
the update queue's slots behind a few update word inputs, with a hold buffer
at the pin that the hold margin keeps. The flow's worst path:

::

   dupd_word[5] (in)                                 1065.7
   hold3520/Y (BUFx6f_ASAP7_75t_SL)          19.1    1084.8
   input494/Y (BUFx12f_ASAP7_75t_SL)         17.7    1102.5
   rebuffer4561/Y (INVx8_ASAP7_75t_SL)       18.1    1133.7   (16 loads)
   _34971_/Y (AO32x1_ASAP7_75t_SL)           27.3    1161.1
                                                     -7.5    slack (VIOLATED)

Hold at FF misses on 29 endpoints, by up to 1.6 ps, on request inputs into
the request queues (``dreq_type[2]`` to ``g_request[0].u_queue.input_data[2]``),
whose paths already hold an RVT hold buffer and an RVT port buffer. Both
misses are port windows of a few ps. What is open:

- The port windows. The sizing hooks time each path in one session with both
  corners, and sign-off one corner a session, and the two read the same path
  1 to 3 ps apart, so sizing to zero in one leaves misses of that size in the
  other. Clocking the update queue's slots a few ps later and the request
  queues' input registers a few ps earlier than the mean arrival, or a budget
  that credits the common clock path, would open the windows. Neither is in
  the flow.
- The early and late extremes of the clock arrival span 24.5 ps against the
  20 ps window of the budget (section 3).
- The hold margin of 6 ps holds inside the block except on these port
  paths, where it is lower.

6 Sign-off timing
=================

``signoff run signoff/csc_dir.toml --only slack,electrical,clocks -j 4`` on
the final DEF gave the lines below. It ran on the layout of run 8, whose
final database is identical (same SHA-1) to that of run 10 at commit
419b3ba, which differs from it in comments only.

::

   PASS  electrical   13 of 13 items passed, 307 s
   FAIL  slack        33 of 36 items passed, 307 s
     fail setup/func/SS: -0.005893 ns (at least 0), dupd_word[5] to u_updates.slot_word[15][5]$_DFFE_PP_/D; 39 of 9560 endpoints miss, by 0.07267 ns in all
     fail hold/func/FF: -0.001593 ns (at least 0), dreq_type[2] to g_request[0].u_queue.input_data[2]$_DFF_P_/D; 29 of 9562 endpoints miss, by 0.01915 ns in all
     fail hold/shift/FF: -0.001593 ns (at least 0), dreq_type[2] to g_request[0].u_queue.input_data[2]$_DFF_P_/D; 29 of 9562 endpoints miss, by 0.01915 ns in all
   PASS  clocks       10 of 10 items passed, 1080 s

Setup and hold are met at TT, and hold at SS. The clock figures are listed
below, for run 1 and the final layout.

======================== ============= =============
Figure                   Run 1         Final
======================== ============= =============
Mean arrival at SS       268.1 ps      279.6 ps
Mean arrival at TT       196.3 ps      198.6 ps
Mean arrival at FF       154.9 ps      152.7 ps
Clock skew               11.7 ps       10.6 ps
Port skew                6.9 ps        5.3 ps
Clock slew at TT         43.4 ps       47.8 ps
Setup WNS at SS          -14.1 ps      -5.9 ps
                         (115 ends)    (39 ends)
Hold WNS                 -5.0 ps at SS -1.6 ps at FF
                         (1 end)       (29 ends)
======================== ============= =============

The request inputs that miss hold at FF have 14 to 21 ps of setup slack at
SS in the flow's own timing, but their paths already hold RVT cells only,
and the smallest buffer that could be added takes about 15 ps at SS.

7 Views and what was not run
============================

``make routed-views-csc_dir`` writes the routed directory's LEF and its
Liberty at slow, typical and fast, each corner in a session of its own, from
the extracted parasitics and the constraints without ``set_driving_cell``
(``build/flow/csc_dir/final/views``). The clock to ``dch_valid[0]`` reads 371,
264 and 202 ps at the three corners. The top still places by the placed views
of ``build/flow/views``.

Sign-off's layout checks (placement, macros, grid, routing, antenna, drc and
lvs) were not run, because the timing run did not pass. The placement record
and CI still describe the placement with the 6.32 um fence, and the placement
of these runs reaches +33.9 ps at SS. No flat timing with the top was run.
