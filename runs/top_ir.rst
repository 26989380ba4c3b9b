==================================================
Static drop of the top with the partitions loaded
==================================================

Sign-off's drop check at the top gives each partition instance one node at
the middle of the instance, and every M6 supply strap of the partition feeds
that node at its middle column. A bank's whole power then flows along its pin
straps to one column, which read 10.641% on VDD and 13.3% on VSS at the
middle of u_bank3 on the layout of release 1.0. A partition's cells draw
their current where they stand, through the partition's own grid, whose drop
the partition's own sign-off measures. ``make top-ir`` stands in for the
top's check. It solves the top's grid with each partition's cells loaded at
the nearest points of its supply pins, once in the router's solver and once
in OpenROAD's, which sign-off runs.

1 Method
========

``make top-ir`` runs ``scripts/top_ir.py``, then ``flow/top_ir.tcl`` in the
router, then ``flow/top_ir_openroad.tcl`` in OpenROAD, then the script's
summary. Its inputs are listed below.

==================== =========================================== ================================
Input                Source                                      Make variable
==================== =========================================== ================================
Routed top           6_1_fill.odb of the top's route stages      TOP_IR_ODB
Partition layouts    final DEF of each partition                 (the build's final folders)
Partition pins       LEF view of each partition, as the top      (the build's views folder)
                     was laid out with it
Partition cell power column total_w of each partition's          TOP_IR_SIGNOFF
                     sign-off power run (power/instances.tsv)
Partition power      figure power_mw of each partition's whole   TOP_IR_SIGNOFF, or
                     sign-off (report.json)                      TOP_IR_FIGURES
Partition own drop   figures ir_drop_mv and ir_drop_pct there    TOP_IR_SIGNOFF, or
                                                                 TOP_IR_FIGURES
Top cell power       column total_w of the top's sign-off power  TOP_IR_SIGNOFF
                     run (power/instances.tsv)
Sources              sources.VDD and sources.VSS of              TOP_IR_BUMPS
                     signoff/csc_top.bumps.toml
Limits and macro     ir_drop_pct and macro_mw of the levels'
power                limits files
==================== =========================================== ================================

The steps are these:

1. Each rail's M6 pin straps of a partition are cut into pieces of about
   5 um (TOP_IR_LOAD_PITCH). Every cell's power from the partition's power
   run goes to the piece of each rail nearest the cell's middle. An SRAM
   gets the figure of its limits file on top of its own, as sign-off's power
   run adds it (8 mW a fakeram_256x128, 5 mW a fakeram_256x64), and its
   power is spread over its outline in 1 um squares, because its M4 supply
   rails cover the macro and reach every pin strap that crosses it. The
   loads are scaled to the partition's power figure. Each bank carries
   52.04 of its 72.12 mW in its SRAMs, and the directory 22.06 of 30.20 mW.
2. In the router, M8 and M9 get the extraction rules' 8.447 and 8.895 ohm/um
   at their 40 nm minimum width (0.338 and 0.356 ohm per square), which the
   platform leaves at zero. Every other layer and cut of the grid keeps the
   database's value, and one without a resistance stops the check.
3. Each partition instance is removed. Its supply pin shapes are copied onto
   the top's VDD and VSS nets as stripes, and a load cell with one M6 supply
   pin stands at each piece, checked to lie on a copied shape of its rail.
   A bank gets 904 loads a rail and the directory 368.
4. Every instance of the top's power run gets its power, and the two staging
   macros get 8 mW each on top of theirs. A listed instance that is not
   placed, or a placed one that is not listed, stops the check.
5. The router writes this scratch layout as DEF and LEF, with a list of
   every instance's power, and solves each rail at 0.7 V from its bump
   points, each a 1.6 um square on M9. OpenROAD reads the DEF and LEF, which
   carry the same layer resistances, takes the same powers and sources, and
   solves again. Both sessions print the same layer table and load
   352.99 mW a rail.

The worst drop at any instance pin of each rail is judged against the top's
2.5%. The worst drop at each partition's loads plus the partition's own
worst drop is judged against the 3% of the whole hierarchy. That sum is a
bound, because the two levels' worst points need not lie together. Each
solver's figures are judged alike. The summary exits 1 on a miss and 2 on an
input that is missing or can't be read, and ``TOP IR PASS`` needs both
solvers within every limit.

2 Results
=========

The check of commit 2834e00 ran on a build of commit 0a85f63. The partitions
of that build had no whole sign-off, so their power and own drop were taken
from the make signoff of commit 2754db6 (``tests/cases/top_ir_figures.toml``:
bank 72.12 mW and 0.30%, directory 30.20 mW and 0.47%). Sign-off's power
check alone, run on that build's bank, directory and top, gave the cells'
power. It read 72.124 and 30.195 mW for the partitions, the same figures,
and 34.3 mW for the top's own cells::

   make top-ir top-ir-bad FLOW_THREADS=3 TOP_IR_ODB=<routed top>/6_1_fill.odb \
     TOP_IR_SIGNOFF=<power runs of that build> TOP_IR_FIGURES=tests/cases/top_ir_figures.toml

``make top-ir`` took 101 s on 3 threads, most of it in OpenROAD, and failed
on both solvers. The worst drop of each rail is listed below.

====== ========== ==================== ================== ===========================
Rail   Solver     Worst drop           Limit              Worst point
====== ========== ==================== ================== ===========================
VDD    router     18.57 mV (2.65%)     17.5 mV (2.5%)     u_bank3 loads (43.18, 42.96)
VDD    OpenROAD   34.81 mV (4.97%)     17.5 mV (2.5%)     u_bank3 loads (43.18, 15.96)
VSS    router     23.11 mV (3.30%)     17.5 mV (2.5%)     u_bank3 loads (63.24, 16.35)
VSS    OpenROAD   38.95 mV (5.56%)     17.5 mV (2.5%)     u_bank3 loads (63.24, 16.35)
====== ========== ==================== ================== ===========================

The worst drop at each partition's pins is listed below with its sum with
the partition's own drop (bank 2.10 mV, directory 3.29 mV), against the
hierarchy's 21 mV (3%).

========= ===== ================ ================= ================= =================
Instance  Rail  Router at pins   Router sum        OpenROAD at pins  OpenROAD sum
========= ===== ================ ================= ================= =================
u_bank0   VDD   17.12 mV         19.22 mV (2.75%)  19.96 mV          22.06 mV (3.15%)
u_bank1   VDD   18.29 mV         20.39 mV (2.91%)  25.70 mV          27.80 mV (3.97%)
u_bank2   VDD   17.78 mV         19.88 mV (2.84%)  23.22 mV          25.32 mV (3.62%)
u_bank3   VDD   18.57 mV         20.67 mV (2.95%)  34.81 mV          36.91 mV (5.27%)
u_dir     VDD   9.29 mV          12.58 mV (1.80%)  11.93 mV          15.22 mV (2.17%)
u_bank0   VSS   19.48 mV         21.58 mV (3.08%)  20.64 mV          22.75 mV (3.25%)
u_bank1   VSS   20.60 mV         22.70 mV (3.24%)  29.55 mV          31.65 mV (4.52%)
u_bank2   VSS   18.21 mV         20.31 mV (2.90%)  22.38 mV          24.48 mV (3.50%)
u_bank3   VSS   23.11 mV         25.21 mV (3.60%)  38.95 mV          41.05 mV (5.86%)
u_dir     VSS   11.68 mV         14.97 mV (2.14%)  15.10 mV          18.39 mV (2.63%)
========= ===== ================ ================= ================= =================

Every bank's worst point lies in its SRAM column, which stands along the
die's west side (x of 18 to 63 um), and the worst of all at bank 3's end of
that column in the south-west.

3 Cause of the miss
===================

The bumps stand on a 38 um lattice, and each point is moved only onto the
nearest M9 strap of its rail, while the M8 straps that cross those M9 straps
lie 21.6 um apart. A bump therefore feeds its M9 strap up to 10.8 um from
the nearest via array to M8. For example, the VSS bump at (77.027, 38.0)
nearest bank 3's worst point lies 10.32 um from the VSS M8 strap at
y = 27.68 um. Each bump's current runs along that length of one 1.6 um strap
before it reaches the mesh. With about 5 mA a VSS bump (353 mW over 100
bumps at 0.7 V) and M9 at 0.356 ohm per square, a point midway between
crossings sees 1.2 ohm, about 6 mV, where the specification gives the whole
M8 and M9 mesh 4.4 mV (section 11). The bumps along the SRAM columns carry
more than the average.

OpenROAD's solver reads far more of that length than the router's. With the
same bumps moved onto crossings, the two solvers agree to within 0.1 mV at
every partition's pins, so their difference lies in how a source between two
crossings feeds the strap, and not in the mesh itself.

A bumps file was made with the change that this points to: each lattice
point moves onto the nearest crossing of its M9 strap with an M8 strap of
its rail, by at most 10.8 um in y. That gives 117 VDD points (two at the
north edge merge) and 100 VSS points, and leaves the grid as it is. It was
tried with ``TOP_IR_BUMPS`` on the same layout and inputs, and then taken
into ``scripts/bumps.py`` (commit ce55ff3). The figures are listed below.

========================== ================== ==================
Figure                     Bumps as committed Bumps on crossings
========================== ================== ==================
VDD worst, router          2.65%              2.10%
VDD worst, OpenROAD        4.97%              2.11%
VSS worst, router          3.30%              2.26%
VSS worst, OpenROAD        5.56%              2.19%
Largest sum, router        3.60% (u_bank3)    2.48% (u_bank0)
Largest sum, OpenROAD      5.86% (u_bank3)    2.49% (u_bank0)
========================== ================== ==================

With the bumps on crossings, the worst VDD point lies at bank 2's SRAM
column (43.18, 125.19) under both solvers. The worst VSS point lies at
u_staging_low under the router and at bank 0's SRAM column under OpenROAD.

4 The layout of the make signoff of 03b0df8
===========================================

``make signoff THREADS=8`` of commit 03b0df8 from a clean checkout (run
record ``runs/make_signoff_03b0df8.rst``) ran ``make top-ir top-ir-bad`` on
its routed top, with the power runs and figures of that run's whole sign-off
of every level (bank 72.80 mW and 2.20 mV of its own drop, directory
30.15 mW and 1.40 mV). The bumps were those of the outline of section 7 of
the specification on crossings, 119 VDD and 100 VSS points. VDD met 2.5%
under both solvers (2.08% under the router at the staging macro
u_staging_low, 1.98% under OpenROAD at bank 3's loads), and VSS did not: 21.06 mV (3.01%)
under the router and 21.01 mV (3.00%) under OpenROAD, at bank 2's loads at
(18.009, 123.435), and every bank's sum with its own drop was 3.11% to
3.32% against 3%. The two solvers now agree to within 0.1 mV at every
partition.

The VSS lattice is shifted by half a pitch in both directions, and each
lattice point stood inside the die, so its first column stood at x = 38 um
and moved to the VSS M9 strap at 46.787 um, while the banks' SRAM columns
begin at x = 18 um and their VSS pins at 18.009 um. The VDD lattice's first
column stood at 19 um and moved to 27.787 um. The VSS loads along the west
side were therefore fed from 29 um away, the VDD loads from 10 um.

Commit 228254c lets both lattices run on to half a pitch beyond each edge
of the die, each point beyond an edge taken to the edge and then to the
nearest crossing of its rail. VSS then has a column at 3.587 um and at
327.587 um and a row at 6.08 um and at 481.28 um: 140 VSS points, and
121 VDD points (two more along the north edge). The layout is unchanged.
On the same layout and inputs (``TOP_IR_BUMPS`` pointing at the new file,
``FLOW_THREADS=8``, 148 s) the check passed under both solvers:

========================== ================ ================
Figure                     Router           OpenROAD
========================== ================ ================
VDD worst                  14.56 mV (2.08%) 13.89 mV (1.98%)
                           u_staging_low    u_bank3 loads
                           (300.665,        (62.751, 66.243)
                           273.888)
VSS worst                  14.54 mV (2.08%) 13.11 mV (1.87%)
                           u_staging_low    u_bank0 loads
                           (300.665,        (27.951, 444.789)
                           273.504)
Largest sum with a         16.15 mV (2.31%) 16.09 mV (2.30%)
partition's own drop       u_bank3, VDD     u_bank3, VDD
========================== ================ ================

The make signoff of commit 6c626c5 ran the check with these bumps in the
same clone and on the same layouts (run record
``runs/make_signoff_03b0df8.rst``, section 2), and read the same figures
under both solvers; its one-bump copy and its missing OpenROAD solution
failed as they must.

5 Sign-off's point loads
========================

With one load a strap at the strap's middle (``TOP_IR_LOAD_PITCH=1000``),
the check puts each partition's power at its middle column, as sign-off
does. On the layout of section 2 it read 10.37% on VDD and 11.97% on VSS
under the router and 13.33% and 15.20% under OpenROAD, worst at the banks'
middle column. Sign-off itself was not run on that layout. On the layout of
section 4, with the bumps of commit ce55ff3, sign-off read 8.570% on VDD and
7.638% on VSS at the middle of u_bank0 (162.18, 450.573), and with those of
commit 228254c 8.569% on VDD there and 6.887% on VSS at the middle of
u_bank2 (162.18, 145.035), in the make signoff of commit 6c626c5.

6 Bad inputs
============

``make top-ir-bad`` runs the check with only one bump point a rail
(``tests/cases/top_ir_one_bump.toml``) and requires the summary to exit 1.
It then removes OpenROAD's VSS voltage file and requires exit 2. On the
same layout it took 110 s and printed, among other lines:

::

   top-ir router VDD worst 993.77 mV (141.97 %, limit 2.5 %) at top_ir_load_u_bank0_VDD_52 (18.113, 478.077) MISSED
   top-ir openroad VSS worst 2640.39 mV (377.20 %, limit 2.5 %) at top_ir_load_u_bank0_VSS_102 (18.115, 472.293) MISSED
   TOP IR FAIL
   one bump point a rail failed, as it must
   top-ir: build/flow/top_ir_bad/openroad/VSS.voltage.csv: [Errno 2] No such file or directory: ...
   TOP IR FAIL
   no VSS solution of the second solver failed, as it must

The solvers are linear, so these figures mean nothing beyond the miss. Without
TOP_IR_FIGURES and without the partitions' whole sign-off, ``make top-ir``
stopped with exit 2 (``build/signoff/csc_bank/report.json: no sign-off report
of csc_bank``).

7 Not modelled
==============

- The partitions' own grids, between their pins and their cells, are not
  solved here. Their drops come from the partitions' own sign-off (in the
  run of section 2 from that of commit 2754db6).
- A cell's current is taken to the nearest point of the pin straps, so the
  spreading through the partition's M5 straps is left out.
- The drop is read at instance pins, not at every node of the grid.
- The power runs and reports are taken as of the same layouts as the top.
  Instance names are matched, but the reports' layout hashes are not
  compared.
- The check does not run in CI. ``make signoff`` runs it, with its bad
  inputs, after the top's whole sign-off, whose power runs and partition
  reports it reads.
