==================
Hillock-CSC runs
==================

1 Table of runs
===============

Every layout run that decided something is listed below, with the furthest
stage it reached. Timing is at SS with 5% derates, 10% on the SRAMs and 28 ps
of setup uncertainty. Placement timing rests on ideal clocks. The cell area is synthesis's, without scan and repair, except for routed runs.
"s/o" marks sign-off's timing of the routed layout, and "flow" the flow's own. Hold,
overflow and DRC stay empty until a run reaches the clock tree or routing.
The record of each run is named in the last column.

======== ========= ============== ============ ============= ====== ========= ===== ============ ===================
Commit   Level     Stage reached  WNS (ps)     TNS (ps)      Hold   Overflow  DRC   Cell area    Record
                                                             (ps)                   (um2)
======== ========= ============== ============ ============= ====== ========= ===== ============ ===================
11b834f  all       synthesis      see record   see record                           5,486 bank   synthesis.rst
                                                                                    3,003 dir
                                                                                    2,880 top
ec539d4  csc_bank  placement      -122.9       -17,290                                           placement.rst
ec539d4  csc_bank  placement      -165.4       -49,507                                           placement.rst
                   (fences)
ec539d4  csc_bank  placement      +42.3        0                                                 placement.rst
                   (fences,
                   repair)
5e3dc68  csc_top   placement      -31.3        -75                                               placement.rst
4513c00  csc_bank  placement      +40.7        0                                                 placement.rst
4513c00  csc_top   placement      -21.4        -21.4                                             placement.rst
11b834f  csc_bank  placement      +30.1        0                                    see record   placement.rst
11b834f  csc_dir   placement      +24.2        0                                    see record   placement.rst
11b834f  csc_top   placement      -14.6        -387.8                               see record   placement.rst
c675dd4  csc_bank  GDS            +7.9 (s/o)   0 (s/o)       -12.0  2 (free)  0     6,752.8      route_csc_bank.rst
                                  -8.1 (flow)  -27.6 (flow)  at FF
5f6ef18  csc_bank  placement      +28.6        0                                                 bank.rst, section 12
f59faea  csc_dir   placement      +28.0        0                                                 CI placement
f59faea  csc_top   placement      -121.7       -6,695.8                                          CI placement
                   (die 399.7 x
                   599.7 um)
6501ad6  csc_bank  clock tree     -11.5 (cts)  -1,142 (cts)         35,312                       route_csc_bank.rst
                   (global route
                   fails)
2970c42  csc_bank  placement      +28.6        0                                                 layout_checks.rst,
                                                                                                 scan_shift.rst
2970c42  csc_dir   placement      +28.0        0                                                 layout_checks.rst,
                                                                                                 scan_shift.rst
2970c42  csc_top   placement      -121.7       -6,695.8                                          layout_checks.rst,
                                                                                                 scan_shift.rst
2970c42  csc_bank  clock tree     -11.5 (cts)  -1,142 (cts)  -6.7                                layout_checks.rst,
                                                             (cts)                               scan_shift.rst
299c786  csc_top   placement      +37.2        0                                                 placement.rst,
                                                                                                 section 7
7d2ac28  csc_top   placement      -67.6        -1,335.7                                          placement.rst,
                                                                                                 section 7
574fc18  csc_bank  placement      -1.8         -2.8                                              placement.rst,
                                                                                                 section 7
574fc18  csc_dir   placement      +28.2        0                                                 placement.rst,
                                                                                                 section 7
574fc18  csc_top   placement      +45.5        0                                                 placement.rst,
                                                                                                 section 7
96bd67f  csc_top   placement      -26.9        -36.7                                             placement.rst,
                   (30 um                                                                        section 7
                   channel)
38ab239  csc_bank  placement      +6.8         0                                                 placement.rst,
                                                                                                 section 7
38ab239  csc_top   placement      +29.5        0                                                 placement.rst,
                                                                                                 section 7
f0b772b  csc_top   placement      +31.1        0                                                 route_csc_top.rst
                   (4 threads)
83a03cb  csc_top   clock tree     +7.1 (cts)   0 (cts)       +6.9   124,825         5,127.4      route_csc_top.rst
                   (global route                             at FF
                   fails)
f131ed5  csc_top   GDS, test      +43.1 (flow) 0 (flow)      +7.7   63 (free) 0     6,717.8      route_csc_top.rst
                   floorplan with                            at FF
                   a 30 um
                   channel
8115797  csc_top   clock tree     +37.6 (cts)  0 (cts)       -1.7   120,233         5,113.5      route_csc_top.rst
                   (global route                             at SS,
                   fails)                                    shift
4482a0d  csc_top   clock tree     +29.0 (cts)  0 (cts)       +9.0   114,965         5,124.8      route_csc_top.rst
                   (global route                             at FF
                   fails; routed
                   directory
                   view)
998ce0b  csc_top   GDS (routed    -100.6 (s/o) -5,187 (s/o)  -13.9  219       0     6,937.0      route_csc_top.rst
                   partition      -117.6       -6,586.6      at SS  (free)
                   views, 30 um   (flow)       (flow)        (s/o)
                   channel)
419b3ba  csc_dir   placement      +33.9        0                                                 route_csc_dir.rst
                   (fence 8.42
                   um)
419b3ba  csc_dir   GDS            -5.9 (s/o)   -72.7 (s/o)   -1.6   0         0     3,695.0      route_csc_dir.rst
                                  -7.5 (flow)  -113.4 (flow) at FF
23ee7e9  csc_dir   GDS (port      -1.2 (s/o)   -2.6 (s/o)    -0.4   0         0     3,725.0      route_csc_dir.rst
                   ECO)           -3.1 (flow)  -32.5 (flow)  at FF
c02d767  csc_bank  placement      +23.6        0                    0                            route_csc_bank.rst,
                   (macro column,                                    (placed)                     section 8
                   global route)
9801a04  csc_bank  GDS            +5.6 (s/o)   0 (s/o)       -5.9   1 (M6)    0     8,697.2      route_csc_bank.rst,
                                  +2.9 (flow)  0 (flow)      at TT                               section 8
69e7095  csc_bank  GDS            -2.7 (s/o)   -2.7 (s/o)    -0.8   0         0     8,796.2      route_csc_bank.rst,
                                  -0.7 (flow)  -1.4 (flow)   at FF                               section 8
cecb262  csc_bank  GDS            -1.8 (s/o)   -2.4 (s/o)    -1.0   0         0     8,746.5      route_csc_bank.rst,
                                  -0.1 (flow)  -0.1 (flow)   at FF                               section 8
713a6ce  csc_dir   GDS (port      -6.0 (s/o)   -68.5 (s/o)   +1.7   0         0                  route_csc_dir.rst,
                   ECO, new       -8.1 (flow)  -99.8 (flow)  at FF                                  section 8
                   chains)
7ebd06f  csc_dir   GDS (port ECO  -2.3 (s/o)   -6.0 (s/o)    +1.3   0         0     3,765.6      route_csc_dir.rst,
                   per corner)    -1.8 (flow)  -2.7 (flow)   at FF                                  sections 8 and 9
d704903  csc_bank  GDS (routed    -2.9 (flow)  -8.7 (flow)   +2.7   1 (M6)    0                  route_csc_bank.rst,
                   ECO, RVT                                  at FF                               section 9
                   flip-flops)
629cfb5  csc_bank  GDS (routed    -0.3 (s/o)   -0.3 (s/o)    +2.7   1 (M6)    0     8,762.1      route_csc_bank.rst,
                   ECO)           +3.0 (flow)  0 (flow)      at FF                               section 9
d1a9574  csc_bank  GDS (routed    +2.9 (s/o)   0 (s/o)       +3.0   1 (M6)    0     8,762.1      route_csc_bank.rst,
                   ECO)           +3.0 (flow)  0 (flow)      at FF                               section 9
0f8236d  csc_bank  GDS (routed    +0.4 (flow)  0 (flow)      +2.1   1 (M6)    0     8,910        full_pass.rst,
                   ECO, RTL                                  at FF                  (cells and   section 2
                   4982345)                                  (flow)                 taps)
0f8236d  csc_dir   GDS (port ECO) -2.3 (s/o)   -7.5 (s/o)    -0.4   0         0     3,802        full_pass.rst,
                                  -3.4 (flow)  -17.2 (flow)  at FF                  (cells and   section 2
                                                             (s/o)                  taps)
0f8236d  csc_top   GDS (run 1, no -44.5 (flow) -80.8 (flow)  +8.2   90                           full_pass.rst,
                   crosstalk                                 at FF                               section 3
                   buffering)
8cd5a98  csc_top   GDS (run 2,    +6.5 (s/o)   0 (s/o)       -11.2  90              6,024.7      full_pass.rst,
                   routed ECO)    +7.3 (flow)  0 (flow)      shift,                              section 3
                                                             SS
                                                             (s/o)
8cd5a98  csc_top   GDS (run 3,    +10.4 (s/o)  0 (s/o)       +3.5   22                           full_pass.rst,
+ work             port buffers,  +0.7 (flow)  0 (flow)      (s/o)                               section 3
                   scan_en tree)
8cd5a98  csc_top   global route   -59.0 (cts)  -90.4 (cts)   +7.0   fails                        full_pass.rst,
+ work             fails (run 4)                             (cts)  (west                        section 3
                                                                    strip)
9c45f7c  csc_top   GDS (run 5)    +17.7 (s/o)  0 (s/o)       -3.7   25        0     6,241.9      full_pass.rst,
                                  +8.8 (flow)  0 (flow)      at FF                               section 3
                                                             (s/o)
75ba697  csc_top   GDS (run 6,    +8.8 (flow)  0 (flow)      +4.8   25        0     6,237.2      full_pass.rst,
                   ECO at each                               at FF                               sections 3
                   corner's                                  (flow)                              and 4
                   references)
0f8236d  csc_top   GDS, test with clk sinks to 657.7 ps                                          full_pass.rst,
+ test             clock on M6                                                                   section 3
                   and M7
7cc917a  csc_top   static drop    1.74% VDD,                                                     top_ir.rst
                   with loads     2.38% VSS
                   along the      (layout of
                   partitions'    75ba697)
                   straps
1f86ac1  csc_bank  GDS, rebuilt   +0.4 (flow)  0 (flow)      +2.1   1 (M6)    0     8,910        full_pass.rst,
                   (whole run                                at FF                               section 8
                   again)
1f86ac1  csc_dir   GDS, rebuilt   -2.3 (s/o)   -7.5 (s/o)    -0.4   0         0     3,802        full_pass.rst,
                   (whole run                                at FF                               section 8
                   again)                                    (s/o)
1f86ac1  csc_top   GDS, rebuilt   +8.8 (flow)  0 (flow)      +4.8   25        0     6,237.2      full_pass.rst,
                   (drop check                               at FF                               section 8
                   again)                                    (flow)
526e321  csc_bank  GDS (stacked   +3.0 (s/o)   0 (s/o)       +5.7             0     8,123.7      closure_floorplan.rst,
                   floorplan,     +1.3 (flow)  0 (flow)      at FF                               section 6
                   whole run)                                (s/o)
526e321  csc_dir   GDS (stacked   +2.4 (s/o)   0 (s/o)       +5.9             0     2,990.6      closure_floorplan.rst,
                   floorplan,     +0.7 (flow)  0 (flow)      at FF                               section 6
                   whole run)                                (s/o)
fb122bf  csc_top   GDS (HB1xp67   +8.2 (flow)  0 (flow)      +8.0             0     5,581.1      closure_floorplan.rst,
                   freed, not                                at FF                               sections 4
                   kept)                                     (flow)                              and 5
efd8905  csc_top   GDS (port      +21.1 (flow) 0 (flow)      -6.3             0                  closure_floorplan.rst,
                   buffers,                                  shift,                              section 5
                   routed ECO in                             FF
                   both modes)                               (s/o)
d069d29  csc_top   GDS (each      pass (s/o)   0 (s/o)       pass             0     5,350.2      closure_floorplan.rst,
                   corner's port  +23.6 (flow) 0 (flow)      (s/o)                               sections 5
                   registers,                                                                    and 6
                   nets between
                   partitions
                   bare)
d069d29  all       flat timing    +23.4        0             +6.0                                closure_floorplan.rst,
                                                             at FF                               section 6
a57f156  csc_bank  GDS (dreq\_    +1.4 (flow)  0 (flow)      +5.8             0     8,140.1      closure_floorplan.rst,
                   and dupd\_                                at FF                               section 5
                   loaded 25 fF)                             (flow)
c017a59  csc_top   GDS (register  +27.8 (s/o)  0 (s/o)       +3.2             0     5,691.0      closure_floorplan.rst,
                   block's shift  +24.6 (flow) 0 (flow)      (s/o)                               section 5
                   margin)
f2b556a  all       make signoff   see record   see record    see                                 release.rst
                   (release 1.0)                             record
f2b556a  all       flat timing    +24.6        0             +6.0                                release.rst
                                                             at FF
0d04079  csc_top   GDS (estimates +41.5 (flow) 0 (flow)      +11.8                  4,825.1      closure_floorplan.rst,
                   from the                                  at FF                               section 7
                   extraction                                (flow)
                   rules, no hold
                   reserve)
5d67f39  csc_bank  GDS (dch_ready +3.0 (s/o)   0 (s/o)       +5.8             0     8,153.4      closure_floorplan.rst,
                   at 25 fF,      +1.8 (flow)  0 (flow)      at FF                               section 7
                   whole run)                                (s/o)
5549e35  csc_top   GDS (sign-off  +35.8 (s/o)  0 (s/o)       +1.7   65 (free) 0     4,842.1      closure_floorplan.rst,
                   extraction in  +31.6 (flow) 0 (flow)      at FF                               section 7
                   the ECO)                                  (s/o)
5549e35  all       flat timing    +31.6        0             +3.1                                closure_floorplan.rst,
                                                             at FF                               section 7
2754db6  csc_top   GDS (a buffer  +35.8 (s/o)  0 (s/o)       +1.7             0     4,842.5      make_signoff_2754db6.rst
                   halfway to far +31.5 (flow) 0 (flow)      shift,
                   clock sinks,                              TT
                   whole run)                                (s/o)
2754db6  all       flat timing    +31.5        0             +3.1                                make_signoff_2754db6.rst
                                                             at FF
03b0df8  csc_bank  GDS (repaired  +3.4 (s/o)   0 (s/o)       +4.8             0     8,503.8      make_signoff_03b0df8.rst
                   RTL, whole     -10.7 (flow)  -10.7 (flow) at FF
                   run)                                      (s/o)
03b0df8  csc_dir   GDS (repaired  +8.4 (s/o)   0 (s/o)       +4.0             0     3,004.2      make_signoff_03b0df8.rst
                   RTL, whole     -5.9 (flow)  -5.9 (flow)   at FF
                   run)                                      (s/o)
03b0df8  csc_top   GDS (repaired  +0.24 (s/o)  0 (s/o)       +2.6             0     4,918.1      make_signoff_03b0df8.rst
                   RTL, whole     +0.5 (flow)  0 (flow)      shift,
                   run)                                      FF
                                                             (s/o)
03b0df8  all       flat timing    +0.6         0             +3.0                                make_signoff_03b0df8.rst
                                                             at FF
03b0df8  csc_top   static drop    VSS 3.01%,                                                     top_ir.rst,
                   with loads     VDD 2.08%                                                      section 4
                   where the      (router)
                   cells stand
228254c  csc_top   static drop    VSS 2.08%,                                                     top_ir.rst,
                   (bumps along   VDD 2.08%                                                      section 4
                   every edge)    (router)
ad8e262  csc_bank  GDS (three-   +3.5 (s/o)   0 (s/o)       +6.1             0     8,889.8      make_signoff_ad8e262.rst
                   list queue,    -4.7 (flow)  -4.7 (flow)   at FF
                   55%, whole                                (s/o)
                   run)
ad8e262  csc_top   GDS (three-   +3.5 (s/o)   0 (s/o)       +2.2             0     5,008.0      make_signoff_ad8e262.rst
                   list queue,    +3.3 (flow)  0 (flow)      shift,
                   whole run)                                FF
                                                             (s/o)
ad8e262  all       flat timing    +3.4         0             +3.2                                make_signoff_ad8e262.rst
                   (skew 113.8                               at FF
                   ps, missed)
======== ========= ============== ============ ============= ====== ========= ===== ============ ===================

2 Records
=========

The records below hold the commands, the report lines, the cause and fix of
each change, and what failed or was not run.

====================== ======================================================
Record                 Contents
====================== ======================================================
route_csc_bank.rst     clock tree, routing, GDS and sign-off timing of the bank
route_csc_top.rst      clock tree, routing, GDS and sign-off timing of the top
route_csc_dir.rst      clock tree, routing, GDS, routed views, sign-off timing and layout
                       checks of the directory
full_pass.rst          every level to GDS at the RTL freeze, the top's six route
                       runs, flat timing, the project's checks on the routed
                       layouts and the whole sign-off of every level
synthesis.rst          cell counts of every level at the first synthesis
placement.rst          floorplan to detailed placement of every level
floorplan_check.rst    the floorplan check, passing and failing on a bad input
early_signoff.rst      sign-off's early constraint checks of every placed level
xcheck.rst             the four-state reset check, passing and failing
reset_crossing.rst     each reset alone against the running domain, passing
                       and on copies of the RTL without one block
layout_checks.rst      utilization, channels, hold-buffer area, SLVT share
                       and outline of every level, and the bad inputs
scan_shift.rst         scan shift simulation of every chain, and a cut chain
mutants.rst            sign-off's mutant and coverage checks against the
                       testbench, and the misses its new cases found
top_ir.rst             the top's static drop with the partitions loaded along
                       their supply straps, against sign-off's point loads
flat_clock.rst         flat timing against the route stages' reports: the
                       same clock arrivals, and the port budgets' reference
                       register mended
views.rst              the hand-off views of every level, their check failing
                       on a bad input, and sign-off on the partitions' views
closure_floorplan.rst  the stacked floorplan, the designed top clock, the top's
                       hold buffers and routed ECO, and the layouts and
                       sign-off of the closure
release.rst            release 1.0: make signoff of commit f2b556a from a
                       clean checkout, its steps, the whole sign-off of
                       every level and the project's checks
make_signoff_6024473   make signoff of commit 6024473 from a clean
.rst                   checkout: the top's clock slew miss and its cause
make_signoff_2754db6   make signoff of commit 2754db6 from a clean
.rst                   checkout: every check passes, the top open only on
                       its drop check's tool row; the per-cycle ECC count
                       attempt that was not kept
make_signoff_03b0df8   make signoff of commit 03b0df8 from a clean
.rst                   checkout, the repaired RTL: bank and directory
                       SIGNOFF PASS, the top open on its drop check's tool
                       row; the make signoff after the bump change
make_signoff_ee45d15   the two-list inbound queue laid out: the bank's
.rst                   outline at 54.5%, make signoff of commit ee45d15
                       (bank and directory SIGNOFF PASS), the top's slew
                       miss between partitions and its routed ECO, and the
                       top's steps and sign-off at commit 644ac37
make_signoff_ad8e262   the three-list inbound queue: the repair and its
.rst                   cases, the layouts from 2322f38 to ad8e262 and the
                       top's routed ECO changes, make signoff of commit
                       ad8e262 (bank SIGNOFF PASS, directory and top OPEN,
                       flat skew and top hold buffers missed)
====================== ======================================================
