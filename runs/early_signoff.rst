================================
Early sign-off of the constraints
================================

1 Run
=====

Sign-off's early run holds each level's constraints to its limits in both
modes (func and shift) and judges the taps of the placed design. It was run
on the DEFs that the placement record describes, from the clean export of
commit 4513c00 (``build/flow/rev-4513c00/flow/LEVEL/place/LEVEL.def``); in a
checkout the same runs read ``build/flow/LEVEL/place/LEVEL.def``:

::

   signoff run signoff/csc_bank.toml --early build/flow/csc_bank/place/csc_bank.def
   signoff run signoff/csc_dir.toml  --early build/flow/csc_dir/place/csc_dir.def
   signoff run signoff/csc_top.toml  --early build/flow/csc_top/place/csc_top.def

Each took 2 to 4 minutes. The top was run again with the constraints of
commit b29c760, which give every top port the 4.0 ns scan budget in shift
mode.

2 Results
=========

Every level ended SIGNOFF PARTIAL with no failure, the best verdict of an
early run. The checks are listed below.

========== ======= ========= ========== =========== ====== =====================
Level      lock    placement exceptions constrained sdc    Verdict
========== ======= ========= ========== =========== ====== =====================
csc_bank   2 of 2  2 of 2    3 of 3     19 of 19    20/20  PARTIAL
csc_dir    2 of 2  2 of 2    3 of 3     19 of 19    20/20  PARTIAL
csc_top    2 of 2  2 of 2    3 of 3     12 of 12    20/20  PARTIAL
========== ======= ========= ========== =========== ====== =====================

At the top the early run left out the paths into and out of the partitions,
since it was given no Liberty of them, and the ten partition scan outputs,
which have no driver until the partitions are stitched in:

::

   note: 10 scan pins have no driver yet, which only an early run allows
   note: there is no Liberty yet for csc_bank (build/flow/views/csc_bank_slow.lib),
         csc_dir (build/flow/views/csc_dir_slow.lib), so its paths, unconstrained
         endpoints and unclocked registers were not judged

3 Earlier failures
==================

The first early runs, on the placements of the first RTL, failed only the
sdc check. At the partitions no port budget was stated in the sign-off
configuration, so every port delay of the constraints was unmatched:

::

   fail input_delay/func: cfg_enable, cfg_inject_mask[0], cfg_inject_mask[10] and 297 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.754] ns as written at SS)

At the top the interfaces had budgets in function mode only, so their delays
in shift mode were unmatched too. Dropping those delays in shift mode instead
was tried and failed the constrained check (1,102 inputs and 1,132 outputs
without a delay). The configurations now state the partitions' budgets (0.754
ns in function mode) and a 4.0 ns budget for every port in shift mode, and
the constraints were left as they were, but for the top's shift-mode
interface delays, which now take the 4.0 ns budget as well.

4 What was not run
==================

Only the early checks ran. Slack, clock, electrical and the other checks of a
whole run need a routed design and were not run.
