=====================================================
make signoff of commit 2754db6 from a clean checkout
=====================================================

``make signoff THREADS=8`` was run once on a clean clone of commit 2754db6
into an empty build folder. It ran from 17:43 to 19:18 UTC, 5,718 s, and
ended ``20 passed, 0 failed``. A layout of the ECC change of commit 43aaba4
ran beside it for part of the time, on up to six more threads.

Verdicts and figures (``--record`` lines in ``runs/signoff.csv`` of that
clone; the committed file keeps those of the later run):

========== =============== ===============================================
Level      Verdict         Figures
========== =============== ===============================================
csc_bank   SIGNOFF PASS    26 passed; setup +3.0 ps, hold +5.8 ps;
                           mutants 26 of 30, control 15 of 20; IR 0.30%;
                           power 72.12 mW; clock slew 40.2 ps
csc_dir    SIGNOFF PASS    26 passed; setup +2.4 ps, hold +5.9 ps;
                           mutants 27 of 30, control 16 of 20; IR 0.47%;
                           power 30.20 mW
csc_top    SIGNOFF OPEN    27 passed; open: ir (the ``tool:`` row of
                           ``signoff/pending``); setup +35.8 ps, hold
                           +1.7 ps (shift, TT); mutants 29 of 30,
                           control 14 of 20; power 353 mW
========== =============== ===============================================

The top's clocks check passed 13 of 13 items. Clock slew at TT read
44.6 ps at u_response.rsp_data[117]/CLK, against 60 ps, where the layout of
commit 6024473 read 70.9 ps at u_lookup0.open_q/CLK: the routed ECO of commit
2754db6 gives the far lookup-port flip-flops of u_lookup0 and u_lookup3 a
BUFx8 of their own halfway along the wire from their leaf buffer. Their
clock now arrives at 479.3 ps at SS against a mean of 439.7 ps over the
1,734 port registers of clk, 39.6 ps apart against the limit of 47.15 ps.
A first version of that ECO, with a BUFx4 beside the flip-flops, cleared the
slew but put them at 487.7 ps, over the port skew limit by 0.8 ps, and left
lk0_valid to u_lookup0.accepted_q at -3.7 ps of hold in shift mode
(``--only clocks,slack,electrical`` on the layout in the main checkout).

The top's drop check read 10.639% on VDD and 13.298% on VSS, as before
(tried again in this run). The project's own check, ``make top-ir``, read
1.50% on VDD at u_staging_high and 1.97% on VSS, every partition's sum with
its own drop 1.51% to 1.79% against 3%, and passed; its one-bump copy failed
as it must.

Other steps: hold buffers 3.71% (bank), 4.25% (directory) and 8.25% (top,
399.68 of 4,842.47 um2 in 4,461 buffers) of cell area; SLVT 9.6%, 11.1% and
11.5% of cells; flat timing FLAT PASS 10 of 10 (setup +31.5 ps at SS, hold
+11.7 ps at SS and +3.1 ps at FF, clk skew 73.8 ps against 100 ps, every clk
sink at 412.0 to 485.8 ps), and its bad bar fails as it must; port slack,
scan shift (12 chains, 0 wrong bits), views, xcheck and reset crossing
pass.

Per-cycle ECC counts: an attempt that was not kept
==================================================

The open item ``ecc_burst_count`` (each bank reading twelve lines with two
detected words each counted 64 of 96 in ECC_DET, because a bank's three-bit
backlog of words wrapped) was taken up after this run in a scratch branch,
which is not part of the repository:

- Each bank sent the count of each cycle's words, cfg_ecc_corrected (0 to
  3) and cfg_ecc_detected (0 to 2), in place of one pulse a cycle from the
  backlog, and the top summed the four banks' counts over the two core
  cycles of each register cycle (increments up to 24, added into the low
  five bits of each counter).
- The ecc run read twelve damaged lines a bank with two detected words a
  read, then twelve with two corrected words a read, and checked that
  ECC_DET and ECC_CORR each rose by 96. All twelve listed runs passed
  (27 s of processor time); on a copy of the present RTL the run failed
  with ``ECC_DET rose by 64, expected 96 to 96``, and with the detected
  burst cut to six, ``ECC_CORR rose by 64``.
- The bank laid out on it missed setup by 3.0 ps at dch_ready (the SLVT
  swap of its flip-flop would have left 2.8 ps of hold at FF, against the
  ECO's 3 ps), which the branch answered by giving dch_ready the 660 ps
  outside budget of the requests it travels with (specification, section
  10.1). The bank then passed its whole sign-off in a ``make signoff`` of
  the branch (26 passed; setup +3.3 ps, hold +4.2 ps; mutants 27 of 30,
  control 15 of 20).
- The top laid out on it passed sign-off's clocks, slack and electrical
  checks (setup +3.8 ps, staging SRAM to bank 0's dch_data[45]; hold
  +2.0 ps) and the layout metrics (hold buffers 9.77% of cell area, 5,455
  buffers), but flat timing failed: clk skew 156.7 ps against 100 ps. The
  register clock (clk_reg) sinks arrived at 543.1 to 547.4 ps at SS, where
  this run's layout has them at 461.5 to 479.4 ps. The divider's branch
  already taps the trunk, its earliest point, and the register tree from
  the clock mux had five levels (BUFx6f, BUFx4, BUFx8, BUFx4, BUFx4) where
  this layout's has four, since the register block's flip-flops spread
  over x = 13.8 to 89.6 um (3.1 to 46.5 um here).

The branch's ``make signoff`` was stopped after the bank's sign-off, since
the flat timing step had failed. The change is not kept, and the item
stays open in ``signoff/pending``; a fence for the register block, which
would keep its tree at four levels, was not tried.
