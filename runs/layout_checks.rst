==================================
Layout metrics of every level
==================================

1 Check
=======

``scripts/layout_metrics.py`` reads a placed or routed DEF with the kit's
LEFs (and the partitions' LEF views at the top) and judges the layout targets
that sign-off does not measure. Its bars are listed below.

================== ================================================ ==================
Figure             Counted as                                       Bar
================== ================================================ ==================
Utilization        standard cells and taps plus macros, over the    54% +/- 3 points,
                   core (the rows' bounding box); partitions only   partitions
Plain channel      gap between a macro side without pins and the    at most 12 um
                   next macro or the core edge
Hold-buffer area   area of the hold repair's buffers (instances     under 10% of cell
                   named ``holdN``) over the standard cells without area
                   taps, filler and decap cells
SLVT share         cells whose master ends in ``_SL``, over the     at most 32%
                   same cells, counted by number
Outline            die height over width, top only                  1.5 +/- 0.01, long
                                                                    side north-south
================== ================================================ ==================

The utilization counts as the specification counts it (section 7.1), so the
macros are part of it. The density of the standard cells in the core outside
the macros is printed as well, without a bar.

Every side of every macro is measured to the nearest macro across from it or
to the core edge. A side that pins face is a pin channel and is printed with
its width only, since its width is set for the logic between the pins. A
plain side that faces one of the floorplan's logic regions (the bank's lookup
and ECC logic, the top's north band and spine) is listed in the script by
instance and side and printed without a bar. Every other plain gap is judged.

The script exits 1 on a miss and 2 on an input it can't read completely: a
missing file, a missing UNITS, DIEAREA, ROW or COMPONENTS section, a component
line it can't parse or an unplaced component, a count that differs from the
COMPONENTS header, or a master with no LEF macro.

2 Results
=========

The layouts were placed in this build from commit 2970c42 with 2 threads
(``make place-csc_dir place-csc_top FLOW_THREADS=2``), and measured by the
script of commit 709245a with ``make layout-metrics``. Every placed level
passed.
The figures of each level are listed below.

=================== =============== =============== ===================
Figure              csc_bank        csc_dir         csc_top
                    (placed)        (placed)        (placed)
=================== =============== =============== ===================
Utilization         56.4%           55.2%           54.3% (no bar)
Cell density        42.9%           40.8%           4.6%
outside macros
Widest plain        5.02 um (tag    8.84 um (north  11.99 um (directory
channel             macro to west   SRAM to north   to east edge)
                    edge)           edge)
Hold-buffer area    0% (placed)     0% (placed)     0% (placed)
SLVT share          13.7% (7,845    13.0% (2,997    13.0% (4,507
                    of 57,378)      of 23,035)      of 34,664)
Outline (um)        309.4 x 88.0    62.3 x 190.0    399.7 x 599.7,
                                                    ratio 1.500
=================== =============== =============== ===================

The bank's pin channels between the data pairs are 11.95 um wide. At the top
the pin channels are 3.92 um on the banks' west sides, 9.96 um between banks
0 and 1 and the directory, and 21.94 um east of the staging macros. The
specification gives 10 um for the last of these, a figure from the first
synthesis that the wider die has not kept. Placed layouts hold no hold
buffers yet, so that figure is zero at every level.

Lines of the placed runs:

::

   PASS  utilization 56.4% ((8745 um2 of cells and taps + 6320 um2 of macros) / 26719 um2 of core), bar 54% +/- 3 points
   PASS  u_data1.u_macro east to u_data2.u_macro: 3.96 um, plain channel, bar 12 um
   PASS  u_dir east to core edge: 11.99 um, plain channel, bar 12 um
   PASS  outline 399.7 x 599.7 um, height over width 1.500, bar 1.5 +/- 0.01 with the long side north-south
   LAYOUT METRICS PASS: 0 failed

The bank was also taken through its clock tree and hold repair
(``make cts-def-csc_bank FLOW_THREADS=2``, which writes the DEF of
``4_cts.odb``) and measured with ``make layout-metrics
LAYOUT_DEF_csc_bank=build/flow/csc_bank/route/cts/csc_bank.def``. Its
hold buffers pass, but its utilization misses the band by 0.2 points. The
figures before and after the tree are listed below.

=================== ==================== ====================
Figure              Placed               Clock tree and hold
                                         repair
=================== ==================== ====================
Utilization         56.4% (pass)         57.2% (fail)
Standard cells      8,629.6 um2 in       8,849.4 um2 in
                    57,378 cells         59,697 cells
Hold buffers        none                 2,117 buffers,
                                         171.9 um2, 1.94%
SLVT share          13.7%                14.6%
=================== ==================== ====================

The tree and the hold repair add 220 um2 of cells, and the utilization, which
was sized for 54% and placed at 56.4%, leaves the 3-point band. The
specification gives the 3 points for the port buffers and repair of
placement and says nothing of the tree and hold buffers, so either the band
must allow for them or the bank's outline must grow. The routed bank of the route record (commit
c675dd4) was at 57% too.

::

   FAIL  utilization 57.2% ((8965 um2 of cells and taps + 6320 um2 of macros) / 26719 um2 of core), bar 54% +/- 3 points
   PASS  hold buffers 1.94% of cell area (171.94 of 8849.43 um2 in 2117 buffers), bar under 10%

3 Bad inputs
============

``make layout-metrics-cases`` runs the script on the hand-written DEFs in
``tests/cases`` and passes when each ends with its expected exit code. On
commit 709245a every case failed as it must. The partition case is a 60 x
100 um layout with one SRAM 22.8 um from the east core edge, a hold buffer
and an SLVT cell as half its two cells, and far too little area.

::

   FAIL  utilization 24.1% ((0 um2 of cells and taps + 1404 um2 of macros) / 5827 um2 of core), bar 54% +/- 3 points
   FAIL  u_ways.u_macro east to core edge: 22.79 um, plain channel, bar 12 um
   FAIL  hold buffers 62.50% of cell area (0.07 of 0.12 um2 in 1 buffers), bar under 10%
   FAIL  SLVT share 50.0% of cells (1 of 2, taps, fill and macros left out), bar 32%
   FAIL  outline 100.0 x 100.0 um, height over width 1.000, bar 1.5 +/- 0.01 with the long side north-south
   ERROR tests/cases/layout_unparsed.def: unparsed component: - invert_0 INVx1_ASAP7_75t_R + PLACED ( 2160 ) N
   ERROR tests/cases/layout_no_components.def: no COMPONENTS section
   ERROR no DEF file tests/cases/layout_missing.def

4 Not checked
=============

No routed DEF of the current netlists exists (the bank stops at global
routing, and the directory and the top have no clock tree yet), so the
hold-buffer area was measured on the bank after its clock tree only. The SLVT share is judged per level and
not over the whole chip. Which gaps are logic regions rests on the floorplan
as the specification describes it, and a change of floorplan needs the list
in the script changed with it.
