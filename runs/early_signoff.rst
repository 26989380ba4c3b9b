==================================
Early sign-off of the constraints
==================================

1 Run
=====

Sign-off's early run holds each level's constraints to its limits in both
modes (func and shift) and judges the taps of the placed design. It was run
on the placed DEFs that the placement record describes, from the clean export
of commit 11b834f (``build/flow/rev-11b834f/flow/LEVEL/place/LEVEL.def``), and
at the top also on the synthesized netlist, as CI runs it. In a checkout the
same runs read the files under ``build/flow``:

::

   signoff run signoff/csc_bank.toml --early build/flow/csc_bank/place/csc_bank.def
   signoff run signoff/csc_dir.toml  --early build/flow/csc_dir/place/csc_dir.def
   signoff run signoff/csc_top.toml  --early build/flow/csc_top/place/csc_top.def
   signoff run signoff/csc_top.toml  --early build/flow/csc_top/synth/csc_top.v

Each took 1.5 to 4 minutes. The top's runs read the partitions' placed timing
views (``build/flow/views``), so the paths into and out of the partitions
were judged too.

2 Results
=========

The checks are listed below. PARTIAL with no failure is the best verdict of an
early run.

=============== ======= ========= ========== =========== ====== =========
Level, input    lock    placement exceptions constrained sdc    Verdict
=============== ======= ========= ========== =========== ====== =========
csc_bank, DEF   2 of 2  2 of 2    3 of 3     19 of 19    20/20  PARTIAL
csc_dir, DEF    2 of 2  2 of 2    3 of 3     19 of 19    20/20  PARTIAL
csc_top, DEF    2 of 2  2 of 2    3 of 3     19 of 19    19/20  FAIL
csc_top,        2 of 2  n/a       3 of 3     19 of 19    18/20  FAIL
netlist
=============== ======= ========= ========== =========== ====== =========

The top fails on the delays of the partitions' scan ports in function mode,
for which neither the specification's limits nor the top's sign-off
configuration give a budget:

::

   fail input_delay/func: scan_in[10], scan_in[11], scan_in[2] and 7 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 4] ns as written at SS)
   fail output_delay/func: scan_out[10], scan_out[11], scan_out[2] and 7 more: no [[timing.port]]
        gives output_ns (the SDC has [0, 4] ns as written at SS)

With a function-mode entry for scan_* (input_ns and output_ns of [0.0, 4.0])
added to a copy of the top's configuration, the same constraints passed every
early check, on the synthesized netlist and on the placed DEF alike
(exceptions 3 of 3, constrained 19 of 19, sdc 20 of 20, SIGNOFF PARTIAL).
That entry belongs in the top's sign-off configuration.

3 Earlier failures and what they decided
========================================

The first early runs, on the placements of the first RTL, failed only the sdc
check, since no port budget of the partitions was stated in their sign-off
configurations:

::

   fail input_delay/func: cfg_enable, cfg_inject_mask[0], cfg_inject_mask[10] and 297 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.754] ns as written at SS)

The configurations now state them (0.754 ns in function mode, 4.0 ns for every
port in shift mode), and the top's interface delays take the 4.0 ns budget in
shift mode too. Three other ways were tried and failed:

- Interface delays at the top only in function mode: the constrained check
  failed in shift mode (1,102 inputs and 1,132 outputs without a delay).
- The function-mode setup cut of the scan ports on the synthesized partition
  netlist, where no scan flip-flop exists yet: the exceptions check failed
  (2 of 6 exceptions match no path). The cut now applies only where scan
  flip-flops exist, and the layout reads the constraints again once they do.
- The top's scan ports bounded by set_max_delay in function mode, without a
  port delay: on the synthesized netlist the exceptions to scan_out matched
  no path and the constrained check failed on the partitions' scan inputs.

4 What was not run
==================

Only the early checks ran. Slack, clock, electrical and the other checks of a
whole run need a routed design and were not run.
