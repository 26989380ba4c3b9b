=====================================================
make signoff of commit 6024473 from a clean checkout
=====================================================

``make signoff THREADS=8`` was run once on a clean clone of commit 6024473
into an empty build folder, with an empty HOME, on an otherwise idle machine.
It ran from 12:07 to 13:35 UTC, 5,238 s, and ended ``19 passed, 1 failed``
(``failed checks: signoff-csc_top``).

Verdicts and figures (``--record`` lines in ``runs/signoff.csv``):

========== =============== ===============================================
Level      Verdict         Figures
========== =============== ===============================================
csc_bank   SIGNOFF PASS    26 passed; setup +3 ps, hold +6 ps (FF);
                           mutants 86.7%, control 75%; IR 0.30%;
                           power 72.12 mW; clock slew 40.2 ps
csc_dir    SIGNOFF PASS    26 passed; setup +2 ps, hold +6 ps (FF);
                           mutants 90.0%, control 80%; IR 0.47%;
                           power 30.20 mW; clock slew 59.8 ps
csc_top    SIGNOFF FAIL    26 passed; failed: clocks; open: ir (a
                           ``tool:`` row); setup +36 ps, hold +2 ps
                           (shift); mutants 96.7%; levels and goals pass
========== =============== ===============================================

The top's clocks check failed on clock slew at TT, in both modes:
70.9 ps against 60 ps at u_lookup0.open_q$_DFF_P_/CLK, 2 of 5,799 pins
over. The cause, read from the routed DEF: the tree builder hung the
lookup-port flip-flops u_lookup0.open_q and u_lookup0.accepted_q (and those
of u_lookup1) on the fill-link leaf clknet_leaf_15_clock_hub_net, whose
BUFx12 stands at (17.1, 305.6) um, while u_lookup0.open_q stands at
(1.6, 411.8) um, 106 um away. The flow times only SS and FF, and its
sign-off runs between layouts (``--only slack,electrical``) do not include
the clocks check, so this was not seen before the whole run. A fix (a
buffer of its own for sinks more than 60 um from their leaf buffer, placed
before the ECO's hold repair) is written but not run, and is not part of
this commit; the item is open.

The top's drop check in sign-off read 10.64% on VDD and 13.30% on VSS
(the ``tool:`` row of ``signoff/pending``, tried again here); the project's
own check, ``make top-ir``, read 1.50% on VDD at u_staging_high, every
partition's sum with its own drop 1.51% to 1.60% against 3%, and passed,
and its one-bump copy failed as it must.

Other steps: hold buffers 3.71% (bank), 4.25% (directory) and 8.25% (top,
399.62 of 4,842.06 um2 in 4,460 buffers) of cell area, all under 10%;
flat timing FLAT PASS 10 of 10 (setup +31.6 ps at SS, hold +11.9 ps at SS
and +3.1 ps at FF, clk skew 67.3 ps against 100 ps), and its bad bar fails
as it must; port slack, scan shift, views, xcheck and reset crossing pass.

``.ci/run`` on a clean clone of the same commit with an empty HOME, on the
idle machine after this run, took 953 s (15.9 minutes) and ended
``16 passed, 0 failed``.
