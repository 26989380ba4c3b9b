=======================================
Four-state check of the reset outputs
=======================================

1 Run
=====

``make xcheck`` simulates the top in four states (tb/csc_xcheck_tb.sv) from
unknown flip-flops and SRAMs, with idle inputs, both resets held for 16
cycles and then released. From the release on, every control output (lookup
ready, response valid, fill ready, memory valid, the AXI valid and ready
outputs, csr_phase and scan_out) must be known in every cycle for 600 cycles,
as must the response flags, the memory link's op, tag and mask and the AXI
responses whenever their valid is high. It was run on the RTL of commit fe74047 with
seeds 1, 2 and 3, and passed each in under a second.

::

   XCHECK PASS: every control output known for 600 cycles after reset

2 Check of the check
====================

The check was run once on a copy of the RTL in which the reset of the memory
link's valid register (csc_top_east.sv) was deleted. It failed as it should.

::

   XCHECK unknown control output at 19000: 0000000000000x000001000000000000 0
   ERROR: tb/csc_xcheck_tb.sv:175: XCHECK FAIL: control outputs unknown in 7 cycles after reset

3 Not checked
=============

The data outputs are not judged, and only reset from power-up with both
resets together is simulated. A reset of one domain alone is checked by the
top-level testbench in two states.
