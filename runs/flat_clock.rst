==============================================
Flat timing against the route stages' reports
==============================================

1 Runs
======

The top's route stages time the top with the partitions as their routed
views, and the flat run times it with every partition's routed netlist and
parasitics. The first full pass found the flat run 50 to 60 ps later in the
north-east than the route stages' report, with setup -12.9 ps at SS and hold
-25.9 ps at FF where the route stages and sign-off met both. Both sessions
were read again here on the layouts of 75ba697 (top) and 0f8236d
(partitions) as rebuilt at 1f86ac1, at commit 4746d64 and after the fix.
No layout was rebuilt.

The flat figures come from the recipe of the flat run's make rule, run by
hand on 2 threads with ``FLAT_CORNER``, ``FLAT_NETLISTS``, ``FLAT_SPEFS`` and
``FLAT_SDC`` as the make file sets them: the router runs
``flow/flat_timing.tcl`` once a corner, slow then fast, and
``scripts/flat_summary.py`` reads both logs. ``make flat-timing`` itself was
not run, because its logs depend on the layouts' content stamps, which hold
the thread count, so that make would have laid out every level again. The
route stages' side is the session of the top's final report
(``flow/csc_top/route_report.tcl``) without its DEF and extraction step. It
reads the final database, the SPEF that the slow session wrote and the views
that the route stages read.

2 Register
==========

The register is ``u_east.tag_q[0]`` (SDFHx1_ASAP7_75t_L), the memory link's
tag register, which launches the flat run's worst setup path to
``mem_tag[0]``. Its clock path is listed below at SS, rising edge, late,
without derates, as both sessions report it with
``report_checks -format full_clock_expanded``. Every net on it has the same
pin and wire capacitance in both sessions (``report_net``), and every cell
the same input slew, effective load and delay (``report_dcalc``).

=================== ============= ========= ========= ============ ============
Cell output         Cell          Load (fF) Slew (ps) Flat (ps)    Route (ps)
=================== ============= ========= ========= ============ ============
clk (port)          BUFx2 driver  4.94      34.54     13.44        13.44
clkbuf_0_clk        BUFx6f SLVT   21.31     45.45     39.40        39.40
clkbuf_1_0_0_clk    BUFx12 SLVT   14.81     25.64     96.52        96.52
clkbuf_2_0_0_clk    BUFx12 SLVT   22.31     28.70     138.02       138.02
clkbuf_3_0__f_clk   BUFx8 SLVT    49.43     80.88     211.03       211.03
clkbuf_4_1__f_clk   BUFx12 SLVT   40.52     52.90     284.98       284.98
clkbuf_5_2_0_clk    BUFx8 SLVT    5.04      19.27     338.21       338.21
clkbuf_6_3_0_clk    BUFx8 SLVT    23.76     41.18     372.86       372.86
clkbuf_7_4__f_clk   BUFx12 SLVT   55.68     64.07     418.10       418.10
clkbuf_8_8_0_clk    BUFx4 SLVT    5.43      26.62     483.68       483.68
clkbuf_9_10_0_clk   BUFx4 SLVT    28.78     85.18     538.18       538.18
clkbuf_10_16__f_clk BUFx8 SLVT    23.18     42.56     590.74       590.74
clkbuf_leaf_63_clk  BUFx4 SLVT    15.96     49.00     640.30       640.30
tag_q[0]/CLK        SDFHx1 LVT              49.18     641.96       641.96
=================== ============= ========= ========= ============ ============

The two sessions' settings are compared below.

========================= ================================ ================================
Item                      Flat run                         Route stages' report
========================= ================================ ================================
Libraries                 SS or FF NLDM cells, the three   the same cells, fakeram7_64x256
                          SRAM views                       and the partitions' routed views
Netlist                   every level's 6_final.v, linked  the top's 6_final.odb
Parasitics                csc_top.spef, csc_bank.spef      csc_top.spef
                          under -path u_bank0 to u_bank3,
                          csc_dir.spef under -path u_dir
Constraints               csc_top.sdc, clocks propagated   the same
Derates                   the SDC's for paths, 1.0 for     the same
                          arrivals
Clock port                BUFx2_ASAP7_75t_L, 34.5 ps       the same
Unannotated drivers       1,922, all inside partitions     1 (a half adder's CON)
                          (CON outputs, unread SRAM bits,
                          one port buffer each), no clock
Clock net to u_bank0 and  28.62 to 28.91 fF: 27.85 fF      28.62 to 28.91 fF: 25.99 fF
u_bank1                   wire (the top's 25.99 and 0.93   wire and the views' pins
                          fF inside each bank)             (1.32 to 1.46 fF each)
Port reference at SS      u_bank1/buf_data[11][11]         u_reset.u_core_reset_sync.stage1
Port reference at FF      u_bank2/u_dchq.slots[5][58]      u_writeback.data_q[0][48]
========================= ================================ ================================

At both corners all 6,195 clock pins of the top's own clk and clk_reg
registers have the same early and late rising arrival in both sessions, to
0.0 ps. No net is left without parasitics on the clock, and the wire at a
partition's clock pin is counted once, the top's part from the top's SPEF and
the part inside from the partition's.

3 Cause
=======

Neither session clocks the north-east registers later. The route stages'
report shows those registers only as capture registers of input paths, under
the early derate (``u_east.conn_id_q[14]`` and ``u_east.tag_q[6]`` at 614.7
ps), and the flat run's worst paths show them as launch registers under the
late derate (``u_east.tag_q[0]`` at 674.1 ps, ``u_east.tag_q[6]`` at 693.1
ps). The 59.4 ps between 674.1 and 614.7 ps comes from comparing a launch
clock with a capture clock. ``u_east.tag_q[6]`` alone reads 693.1 ps as
launch and 614.7 ps as capture, in both sessions.

The flat run's misses come from the port budgets. The constraints count them
from the register nearest the mean clock arrival, and the helper that picks
it leaves macros out. The route stages and sign-off read the partitions as
macros, so the mean is that of the 5,749 register clock pins of the top
that clk reaches, clk_reg's 445 among them (624.6 ps at SS, 408.6 ps at FF). Flat, the partitions' 46,589 flip-flops are registers too,
and the mean fell to 601.2 ps at SS (383.0 ps at FF), so the reference
register became a bank's flip-flop, on a branch that leaves the east
registers' path at ``clkbuf_3_0__f_clk``. The capture side of
``u_east.tag_q[0]`` to ``mem_tag[0]`` reads as follows in the flat run before
the fix:

::

    943.0  943.0   clock clk (rise edge)
    564.1 1507.1   clock network delay (propagated)
    -28.0 1479.1   clock uncertainty
     23.9 1503.0   clock reconvergence pessimism
          1503.0 ^ u_bank1/buf_data[11][11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -520.0  983.0   output external delay
          -12.9   slack (VIOLATED)

The route stages' session gives the same path (``report_checks -to
mem_tag[0]``, two digits):

::

   943.00  943.00   clock clk (rise edge)
    ...
     0.05 1534.58 ^ u_reset.u_core_reset_sync.stage1$_DFF_PP0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
   -28.00 1506.58   clock uncertainty
    32.06 1538.64   clock reconvergence pessimism
  -520.00 1018.64   output external delay
            22.81   slack (MET)

On ``u_east.tag_q[0]`` to ``mem_tag[0]`` the earlier reference costs 27.5 ps
and the shorter common path 8.2 ps, 35.7 ps in all. At FF the fill link's
hold (``fill_data[313]`` to ``u_fill.port_data_q[313]``) launches from the
reference at 360.1 ps in place of 390.7 ps, which gives -25.9 ps in place of
+4.8 ps. The flat run was therefore the wrong one. It held the top's ports
to budgets counted from another register than the one the top is routed and
signed off against, and the shift follows from the netlist that it reads,
not from the layout.

4 Fix
=====

``flow/flat_timing.tcl`` disables timing through the input pins on each
partition's own clock net (``u_bank0/clk`` to ``u_dir/clk``) while the
constraints are read, so that the mean and the reference come from the top's
own registers, and enables it again before any report. It prints each
clock's reference register, and stops if a partition has no clock root. The
summary fails a reference register that lies inside a partition and stops
on a log without reference lines. ``make flat-timing-cases`` runs three
hand-written logs (``tests/cases/flat_*.log``): the top's references pass
(exit 0), a bank's flip-flop as the SS reference fails (exit 1) and a log
without reference lines is not read (exit 2). With one expectation turned
round (``FLAT_CASES=flat_slow_bank_reference.log:0``) the target fails. The
fix needs nothing from the other levels' flows.

5 Results
=========

The figures before the fix (4746d64) and after it (c5c4d77) are listed
below, beside the route stages' report of the same layout.

================================ =============== =============== ===============
Figure                           Flat, before    Flat, after     Route stages
================================ =============== =============== ===============
Setup WNS / TNS at SS            -12.9 / -12.9   +8.8 / 0.0      +8.8 / 0.0
Setup WNS at FF                  +178.6          +168.0          +168.0
Hold WNS at SS                   -4.1            +23.4           +23.4
Hold WNS at FF                   -25.9           +4.8            +4.8
clk sinks at SS, no derates      567.8 to 673.4  567.8 to 673.4  to 673.4
clk skew at SS                   105.6           105.6
clk_reg sinks at SS, latest      607.4           607.4           607.4
================================ =============== =============== ===============

After the fix the flat run's worst paths are the route stages' own
(``u_registers.inject_written`` to ``u_config.cfg_inject_mask[5]`` for
setup, ``fill_data[313]`` for hold at FF), so no path through a partition
is worse. The summary now reads:

::

   PASS  setup WNS at SS                                8.8 ps  (>= 0.0)
   PASS  hold WNS at SS                                23.4 ps  (>= 0.0)
   PASS  hold WNS at FF                                 4.8 ps  (>= 0.0)
   FAIL  clk insertion delay at SS (latest)           673.4 ps  (<= 595.0)
   FAIL  clk skew at SS (latest - earliest)           105.6 ps  (<= 100.0)
   PASS  clk_reg insertion delay at SS (latest)       607.4 ps  (<= 714.0)
   FLAT FAIL: 8 of 10 checks passed

The insertion delay and skew misses stand. They belong to the top's own
tree, which the route stages' report gives the same way (673.4 ps at
``u_response.rsp_data[11]``), and stay listed.

6 Not checked
=============

- Sign-off was not run. That its mean leaves the partitions out rests on its
  help text (macros by their Liberty) and on its earlier results.
- Shift mode was not timed flat, as before.
- The hierarchical pin ``u_dir/clk`` reads 7 ps earlier flat (261.4 against
  268.5 ps, early, SS) while the bank pins agree to 0.1 ps. The directory's
  own sinks were not compared with its route report.
- The hold-off covers the one clock port of each partition. A partition with
  a second clock input would need it there too.
- The summary takes a name with "/" before its last part for a partition's
  flip-flop, since the top's registers are named with dots.
