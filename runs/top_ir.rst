==================================================
Static drop of the top with the partitions loaded
==================================================

1 Cause
=======

The whole sign-off of the top on the layout of 75ba697 read a static drop of
12.84% on VDD and 14.0% on VSS against the specification's 2.5% (section 11).
Its solver gives each partition instance one node at the middle of the
instance, and every M6 supply strap of the partition feeds that node at its
middle column. The whole power of a bank (73.65 mW) or of the directory
(31.59 mW) therefore flows along the pin straps to one column. Its voltage
file shows it:

::

   u_bank3,VDD,M1,159.9260,46.8330,0.610126
   u_bank0,VDD,M1,159.9260,325.7130,0.620717
   u_dir,VDD,M1,376.0020,313.3170,0.683544

The average drop over the die is 1.87 mV. A partition's cells draw their
current along the whole length of those straps, through the partition's own
grid, whose drop the partition's own sign-off measures. The check below
stands in for the top's drop check for as long as sign-off models a partition
as one point load.

2 Method
========

``make top-ir`` runs ``scripts/top_ir.py``, then ``flow/top_ir.tcl`` in the
router, then the script's summary. The layout script reads the routed top
into a scratch session and never writes it back. Its inputs are listed below.

==================== =========================================== ================================
Input                Source                                      Make variable
==================== =========================================== ================================
Routed top           6_1_fill.odb of the top's route stages      TOP_IR_ODB
Partition power      figure power_mw of each partition's         TOP_IR_SIGNOFF
                     whole sign-off (report.json)
Partition own drop   figures ir_drop_mv and ir_drop_pct there    TOP_IR_SIGNOFF
Top cell power       column total_w of the top's sign-off power  TOP_IR_SIGNOFF
                     run (power/instances.tsv)
Sources              sources.VDD and sources.VSS of              TOP_IR_BUMPS
                     signoff/csc_top.bumps.toml
Limits               ir_drop_pct and macro_mw of the levels'
                     limits files
==================== =========================================== ================================

The steps are these:

1. Layer resistances are those of the technology in the database. M8 and M9
   carry none in the platform, so they are set to the extraction rules'
   8.447 and 8.895 ohm/um at their 40 nm minimum width (0.338 and 0.356 ohm
   per square). A layer or cut of the grid left without a resistance stops
   the check.
2. Each instance of csc_bank and csc_dir is removed. Its VDD and VSS pin
   shapes are first copied, in die coordinates, onto the top's VDD and VSS
   nets as stripes, so that the top's V6 vias still land on them.
3. Along every copied strap a load cell with one M6 supply pin stands every
   5 um, each carrying its length's share of the partition's power. A bank
   gets 992 loads a rail (16 straps of 308.8 um) and the directory 420 (35
   straps of 61.2 um).
4. Every instance of the power run gets its power. The two staging macros
   take the 8 mW a macro that the specification counts them at, in place of
   the power run's 3.1 mW. A listed instance that is not placed, or a placed
   one that is not listed, stops the check.
5. Each rail is fed at its 176 bump points by 1.6 um squares on M9, checked
   for connection and solved at 0.7 V. The drop is read at every instance
   pin of the voltage files in build/flow/top_ir/.

The worst drop of each rail is judged against the 2.5% share of the top. The
worst drop at each partition's loads is also added to the partition's own
worst drop and shown against the 3% of the whole hierarchy. That sum is a
bound, because the two levels' worst points need not lie together, and it is
not judged, since each level is held to its own share. The summary exits 1
on a miss and 2 on an input that is missing or can't be read.

3 Results
=========

The check of commit 7cc917a ran on the routed top of 75ba697 with the whole
sign-off's reports of that build:

::

   make top-ir FLOW_THREADS=2 \
     TOP_IR_ODB=<routed top of 75ba697>/6_1_fill.odb TOP_IR_SIGNOFF=<sign-off folder of that build>

It took 20 s on 2 threads and passed. The drops of each rail are listed below
against sign-off's point-load figures of the same layout.

====== ======================= =============================== ====================================
Rail   Sign-off (point loads)  This check                      Worst point
====== ======================= =============================== ====================================
VDD    12.84% (89.9 mV)        1.74% (12.15 mV)                u_staging_high.u_macro
                                                               (380.5, 445.5) um
VSS    14.0%                   2.38% (16.64 mV)                bank 3's loads at its west end
                                                               (8.0, 11.3) um
====== ======================= =============================== ====================================

The check was run again at commit 1f86ac1 on the top built again from the
committed files, with the partitions' power and drop from their runs of that
build, and gave the same figures to the last digit (``runs/full_pass.rst``,
section 8).

The worst drop at each partition's supply pins is listed below with the
partition's own worst drop (bank 4.76 mV, 0.68%, directory 1.61 mV, 0.23%).

========= ============== ============== ============== ==============
Instance  VDD at pins    VDD sum        VSS at pins    VSS sum
========= ============== ============== ============== ==============
u_bank0   9.88 mV        14.64 mV       9.76 mV        14.52 mV
                         (2.09%)                       (2.07%)
u_bank1   9.27 mV        14.03 mV       10.43 mV       15.19 mV
                         (2.00%)                       (2.17%)
u_bank2   10.04 mV       14.80 mV       10.24 mV       15.00 mV
                         (2.11%)                       (2.14%)
u_bank3   10.25 mV       15.01 mV       16.64 mV       21.40 mV
                         (2.14%)                       (3.06%)
u_dir     8.51 mV        10.12 mV       7.71 mV        9.32 mV
                         (1.45%)                       (1.33%)
========= ============== ============== ============== ==============

Bank 3's VSS sum exceeds the hierarchy's 3% by 0.06 points because the bank
exceeds its own 0.5% share, which stands as a miss of the bank's sign-off.
Its top-level drop is worst at the die's south-west corner. The VSS bump
lattice lies half a pitch off the VDD one, which leaves that corner 33 um from
its nearest VSS bump and 8 um from its nearest VDD bump. With a load every 2.5 um instead of 5 um the VSS worst drop
read 16.66 mV.

4 Agreement with sign-off's model
=================================

With one load a strap at the strap's middle (``make top-ir
TOP_IR_LOAD_PITCH=1000 TOP_IR_DIR=build/flow/top_ir_centre``, commit 7cc917a),
the check puts each partition's power at the middle column as sign-off does.
It then read 10.80% on VDD and 11.67% on VSS, worst at the banks' middle
column, against sign-off's 12.84% and 14.0%. The cause of sign-off's figure
is thereby reproduced, and its size to within 2.3 points. Two differences
remain. Sign-off ties the 16 straps of a bank together at its node, and its
solver is OpenROAD's, which reports 362 mW where this check sets 356 mW.

The solvers were compared on the same inputs in one-off sessions that are
not kept (OpenROAD 26Q2 on a DEF written from this check's scratch session).
With the partitions left in place as point loads, OpenROAD read 12.02% on
VDD, which is near sign-off's 12.84%. With the distributed loads it read
2.97% on VDD and 4.76% on VSS, about twice the router's figures, and the gap
lies in the M8 and M9 mesh: at an M9 point 22 um from the nearest VDD bump
OpenROAD read 17.6 mV and the router 8.3 mV. A mesh of 9 by 9 straps of
1.6 um on M8 and M9 at 21.6 um, joined by 196-cut vias, with 72 loads of
0.1 mA and one source, was then solved by both and by direct nodal analysis
in a one-off script. The results are listed below.

============================== ============ ============ ============
Source                         Nodal        Router       OpenROAD
============================== ============ ============ ============
on a strap between crossings   20.4 mV      19.1 mV      51.4 mV
on a crossing                  15.1 mV      14.5 mV      21.7 mV
============================== ============ ============ ============

Single straps and stacks of via arrays from M9 to M6 agreed in all three,
but a single-cut via from M8 to M9 read 13 ohm more in the router than its
6.3 ohm. The top's grid has arrays there, and its M2 to M5 vias have two or
three cuts, where such an excess would raise the router's figures. The
router's solver is therefore taken for the check. Note that a solver like sign-off's would
still read this layout over 2.5% with the partitions loaded at their pins.

5 Bad inputs
============

``make top-ir-bad`` runs the check with only the middle bump point of each
rail (tests/cases/top_ir_one_bump.toml) and requires the summary to exit 1.
At commit 7cc917a it read 1,491.65 mV on VDD and 1,311.64 mV on VSS (the
solver is linear, so the figures are meaningless beyond the miss) and
printed:

::

   top-ir VDD worst 1491.65 mV (213.09 %, limit 2.5 %) at top_ir_load_u_bank3_VDD_806 (8.030, 17.133) MISSED
   TOP IR FAIL
   one bump point a rail failed, as it must

Without the whole sign-off's reports in this build, ``make top-ir`` stopped
with exit 2 (``build/signoff/csc_bank/report.json: no sign-off report of
csc_bank``). A copy of the layout script with M9 left at zero stopped with
``top-ir: layer M9 has no resistance`` and exit 1.

6 Not modelled
==============

- The partitions' own grids, between their pins and their cells, are not
  solved here. Their drops come from the partitions' own sign-off.
- A partition's power is spread evenly by strap length, so the SRAMs (52 mW
  of a bank's 73.65 mW) are not placed where they stand.
- Part of each staging macro's supply pin (4.9% of its area) has no wire or
  via of the top's grid, and the solver joins it to the pin's nearest metal.
  The top's worst VDD point lies at that macro.
- The drop is read at instance pins, not at every node of the grid.
- The power run and the partition reports are taken as of the same layouts
  as the top. Instance names are matched, but the reports' layout hashes are
  not compared.
- The check does not run in CI. ``make signoff`` runs it, with its bad
  input, after the top's whole sign-off, whose power run and partition
  reports it reads.

7 Release 1.0
=============

The make signoff of release 1.0 (commit f2b556a) runs this check after the
top's whole sign-off. On that layout the layout script of the release
stopped before it solved anything, with exit 1: since commit d069d29 the
nets between partitions are dont_touch, and the script could not take the
partitions out of its scratch session (first at u_bank0/dch_ready). Commit
ed99169 clears that flag in the scratch session, before the partitions are
taken out. Its check was run from the main checkout on the release's routed
top and whole sign-off reports, while the release's own top DRC still ran::

   make top-ir top-ir-bad TOP_IR_DIR=<scratch folder> \
     TOP_IR_ODB=<release build>/flow/csc_top/route/orfs/results/asap7/csc_top/base/6_1_fill.odb \
     TOP_IR_SIGNOFF=<release build>/signoff

It took 14 s for both and printed:

::

   top-ir VDD worst 10.42 mV (1.49 %, limit 2.5 %) at u_staging_high.u_macro (298.289, 223.296) met
   top-ir VSS worst 13.85 mV (1.98 %, limit 2.5 %) at clock_trunk_root (165.348, 2.160) met
   top-ir VSS u_bank3 at its pins 13.10 mV (1.87 %) at (203.628, 16.347), own 2.58 mV, sum 15.68 mV (2.24 %, hierarchy 3 %)
   TOP IR PASS
   ...
   TOP IR FAIL
   one bump point a rail failed, as it must

Every partition's drop at its pins plus its own worst drop stays under the
hierarchy's 3%; the largest sum is bank 3's on VSS, 2.24%. Sign-off's drop
check of the same layout, whose point loads this check stands in for, read
10.641% on VDD and 13.3% on VSS at the middle of u_bank3 (row csc_top:ir:*
of the open items). The bumps are those of ``signoff/csc_top.bumps.toml``,
119 on VDD and 100 on VSS, 38 um apart along 9 M9 straps of each rail.
