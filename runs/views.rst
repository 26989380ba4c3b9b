======================================
Hand-off views of the routed levels
======================================

1 Run
=====

``make views`` was run with the scripts of commit 42ad741 on a copy of the
build in which every level had been routed at commit 4746d64. The partitions'
final DEFs were held old (``-o``) on the first run, so that make could not
consider their layout stages. A plain ``make views`` afterwards found every
view up to date and only ran the check. The first run took under three
minutes with ``-j 3``, one thread a router session.

::

   make views -j3 -o build/flow/csc_bank/final/csc_bank.def -o build/flow/csc_dir/final/csc_dir.def
   make views-doc VIEWS_SOURCE="the layout of commit 4746d64"
   make views-check-bad

The partitions' LEF and timing views are the routed views that
``make routed-views-LEVEL`` had written in that build, copied. The top's
abstract, its three timing views and the constraints of both modes at every
level were written by the new sessions.

2 Results
=========

The check at the end of the target read every view.

::

   ok   csc_top/csc_top.gds (249,854,836 bytes)
   ok   csc_top/csc_top.lef (366,333 bytes)
   ...
   ok   csc_dir/csc_dir_shift.sdc (327,480 bytes)
   views: 33 of 33 whole

The merge counted every cell placed under the top, the partitions' cells
included.

::

   merged build/views/csc_bank/csc_bank.gds
   merged build/views/csc_dir/csc_dir.gds
   csc_bank: 4 placed, 4 expected
   csc_dir: 1 placed, 1 expected
   fakeram_256x128: 18 placed, 18 expected
   fakeram_256x64: 4 placed, 4 expected
   fakeram7_64x256: 2 placed, 2 expected
   wrote build/views/csc_top/csc_top.gds: 332 cells, top csc_top

The figures of the top's views are listed below. The mean arrival is over
the top's registers with the constraints' derates, as the port budgets take
it, and the tree paths are the timing views' rising insertion delays at the
lowest input slew.

====== ============ ============ ============ ===================================
Corner Mean arrival Shortest     Longest      Abstract
       (ps)         tree path    tree path
                    (ps)         (ps)
====== ============ ============ ============ ===================================
SS     607.5        291.9        653.6        420.174 x 630.450 um, 2,299 signal
TT     475.9        230.4        531.3        pins, VDD and VSS on 29 M8 and 20
FF     403.6        196.6        464.4        M9 straps each, M1 to M7 obstructed
====== ============ ============ ============ ===================================

The constraint sessions put the mean arrival at SS at 248.2 ps in the bank
and 277.2 ps in the directory, and the top's port budgets resolve against
u_reset.u_core_reset_sync.stage1 in both modes.

The scan shift simulation of the hand-off netlists flushed all twelve chains
(top 2,871 and 2,871 flip-flops, each bank 5,240 and 5,241, the directory
2,321 and 2,322) with 0 wrong bits.

::

   make scan-shift SCAN_NETLIST_csc_bank=build/views/csc_bank/csc_bank.v \
     SCAN_NETLIST_csc_dir=build/views/csc_dir/csc_dir.v \
     SCAN_NETLIST_csc_top=build/views/csc_top/csc_top.v SCAN_SHIFT_DIR=build/scan_shift_views

3 The check on a bad input
==========================

``make views-check-bad`` links the directory's views into a scratch folder,
empties the netlist and takes the fast timing view away. The check failed,
as it must.

::

   FAIL csc_dir/csc_dir.v: empty
   FAIL csc_dir/csc_dir_fast.lib: missing
   views: 9 of 11 whole
   the check failed a missing and an empty view, as it must

4 Sign-off on the partitions' views
===================================

The top's sign-off read the partitions' views from ``build/views`` in two
restricted runs, each in a folder of its own. The corners check judges that
the files of every corner, the partitions' timing views among them, suit the
corner that they claim, and the macros check compares each partition's LEF,
Liberty and model with the LEF that the top was laid out with. Both passed.

::

   signoff run signoff/csc_top.toml --only corners -D bank_views=build/views/csc_bank \
     -D dir_views=build/views/csc_dir -j 2 --out build/so_views
   PASS  corners      11 of 11 items passed, 882 s
           note: one set of RC rules serves the slow and the fast corner

   signoff run signoff/csc_top.toml --only macros -D bank_views=build/views/csc_bank \
     -D dir_views=build/views/csc_dir -j 2 --out build/so_views_macros
   PASS  macros       15 of 15 items passed, 675 s

The top's own new views are not read by any sign-off check, since no level
above the top exists in this project.

5 Found on the way
==================

The top's route stamp holds the absolute path of its router settings file,
so a checkout in another folder finds the stamp changed and lays the top out
again. In this worktree it differed from the stored stamp in that path
alone. ``make views`` reads the final layouts by the content of their files
and never starts a layout stage. The stamp itself was not mended, because
the route rules are an input of every level's route stamp and any change
there lays every level out again.

The flow's GDS of the top holds each library cell's shapes two or three
times over, once for each level's GDS that its merge read. A comparison in a
scratch script, not committed, found the same distinct shapes in every cell
of the flow's GDS and of the hand-off GDS, whose cells hold each shape once.
The merged csc_bank, csc_dir and csc_top cells have the same shape and
instance counts in both.

6 Not checked
=============

The hand-off GDS has not been through DRC or LVS. Its SRAM cells carry only
the outline and pins of their LEF, because the kit has no SRAM layout. No
timing model is written for shift mode. The three SPEF files of a level hold
one extraction, since ASAP7's rules have one corner. The timing views keep
the setup arc to scan_out that function mode cuts, and the top's session
warns that the tied cfg_stage pins of the banks may make gates inside the
model switch together. The check of the views reads their form and their
level, not their agreement with the layout.
