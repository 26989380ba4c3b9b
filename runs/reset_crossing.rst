===========================
Reset crossing simulation
===========================

1 Run
=====

``make reset-crossing`` simulates two tops in four states side by side on one
clock and the same traffic (tb/csc_reset_crossing_tb.sv). Each case starts
both from both resets, sets SHARE, CONN_INVAL and ECC_INJECT away from their
reset values and runs lookups with fills and write-backs. One top then takes
rst_n alone or s_axi_aresetn alone for 20 cycles, at one of ten offsets from
one clk cycle before to three quarters of a cycle after a rising clk_reg edge
(at the edge and 10 ps to either side of it included). As that top's domain
clears, its registers that feed the other domain are forced for one cycle to
X, or in a second set of cases to their complement, and keep the value until
they next load. These are the core's event and copy views for a core reset,
and CTRL, SHARE, the CONN_INVAL and ECC_INJECT values and the four write
strobes for a register reset. From the assertion to the end of the case the
running domain must be known and equal to the other top in every cycle: the
register domain's registers, counters and AXI read data for a core reset
(lookups stopped), and the core's copies of CTRL and SHARE, its pulses and
status, every lookup port and response and both links for a register reset
(lookups running). On commit 2c1a77c, whose RTL is that of 760f528, all 40
cases passed in 12 s. ``make reset-crossing-bad`` runs the same test on two
patched copies of the RTL under build/. Without the counters' block
(tests/cases/reset_crossing_no_core_block.patch) all 20 core reset cases
failed, and without the register sampling block
(tests/cases/reset_crossing_no_register_block.patch) all 20 register reset
cases failed, while the other reset's cases passed on each copy. Forcing the
core's views one clk edge earlier (at the fall of core_reset_n) still passed,
and two edges earlier failed 10 of the 20 core reset cases, in a scratch copy
of the testbench that is not committed. Not checked: the STATUS views
(INIT_DONE, INVAL_BUSY, CORE_IN_RESET), which must follow the core's reset,
and the reset request flip-flops are not forced, and no netlist was run. The
simulator takes an unknown if condition as false, so an X spreads only
through assignments. In the X set the copy without the register block showed
just 2 unknown values a case, against 1,328 or more changed values a case in
the complement set. The test is not part of ``make ci``.

::

   RESET-CROSSING PASS: 40 cases, the running domain known and unchanged in each
   reset-crossing: 40 cases passed
   reset_crossing_no_core_block: 20 cases of rst_n failed as they must (0 of the other reset)
   reset_crossing_no_register_block: 20 cases of s_axi_aresetn failed as they must (0 of the other reset)
