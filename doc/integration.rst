=====================================
Hillock-CSC integration notes
=====================================

1 The block in the chip
=======================

Hillock-CSC is delivered as one hard block, csc_top, with four stage banks and
a directory hardened inside it. The chip carries two instances, one for each
400GbE port. Each instance is a rectangle of 354.6 x 531.9 um, recomputed from
the first synthesis (specification, section 7), and its outline is fixed at
RTL freeze. Its signal pins lie on all four edges and its supply is fed from
above. Its ports, registers and behaviour are given in the interface
specification (Hillock-CSC interface specification), and its budgets and
floorplan in the specification (Hillock-CSC specification).

2 Views
=======

The hand-off views are listed below. The Makefile is to build them from a
clean checkout once the block is routed. At this revision it writes only the
partitions' LEF and SS timing views from their placed layouts, which the top's
placement reads, and no hand-off view has been built.

================ ===============================================================
View             Contents
================ ===============================================================
GDS              the top with the partitions' GDS merged in
LEF              outline, pins, obstructions on every layer up to M9
Liberty          SS, TT and FF, each written in a session of its own from
                 constraints without a driving cell on the clock port
Netlist          the final netlist of the top, with the partitions as
                 instances of their own netlists
SPEF             parasitics of the top and of each partition, per corner
SDC              the functional and shift constraints, with the port budgets
================ ===============================================================

Timing figures that rest on the SRAM macros come from their typical view
alone (clock-to-output 218 ps, setup and hold 50 ps) and are estimates. The
design has not signed off.

3 Clock
=======

The core clock enters at pin clk, at the middle of the south edge. From that
pin every flip-flop and SRAM clock pin inside is to be reached in 500 to
540 ps at SS, which the first clock tree run will check. The port budgets count from the mean of those arrivals, so the chip's tree
must drive clk early by the block's mean insertion delay, which the Liberty
view gives. The chip's skew against the block's port registers then stays
within the budgets.

The register clock clk_reg (clk divided by two) is made inside the block, and
the AXI4-Lite port is timed on it. The chip's AXI master must run on a clock
at half the core clock and in phase with clk_reg, which it finds from
csr_phase, a clk output that is high in each clk cycle ending with a rising
edge of clk_reg. In scan shift the block runs on clk alone at 100 MHz.

4 Boundary timing
=================

The chip must meet the port budgets of the specification, section 10.2, which
count from the mean clock arrival at the block's registers. Every input is
assumed driven by BUFx2_ASAP7_75t_L and every output loaded with 4 fF. The
lookup and response ports face the packet pipeline, the fill and memory links
the context DMA engine, which is far away and gets 520 ps both ways.

5 Duties of the context DMA engine
==================================

The cache's correctness depends on the DMA engine in the following ways.

1. It serves the memory link in order, so that a fill request returns, for
   each slot, the data of the last write-back transferred before it (interface
   specification, section 4.3).
2. It answers every transferred fill request with exactly one beat carrying
   the request's tag, in any order, also across core resets of the cache.
3. It keeps fill_valid and the beat stable until fill_ready, and takes a
   request from the memory link only with mem_valid and mem_ready both high. A
   core reset of the cache can withdraw mem_valid without a transfer.
4. It is reset whenever both of the cache's resets are asserted together, and
   returns no beat of a request made before such a reset.
5. It keeps, for every connection and stage, the initial context that a fill
   returns before the first write-back.

6 Resets
========

The block has two reset pins, rst_n for the core and s_axi_aresetn for the
registers, both low active and asserted asynchronously. Each must be held low
for at least 16 clk cycles with clk running. At power-on both are asserted
together with the DMA engine's reset, and they can be released in either
order. After rst_n rises, the lookup ports open within 300 cycles, when
STATUS.INIT_DONE is 1. After s_axi_aresetn rises, the AXI ready signals rise
within 12 cycles.

Either reset can be pulsed alone in traffic. A core reset alone drops the
cached contexts, and dirty data not yet written back is lost, while the
registers keep their values and the core takes them again. A register reset
alone leaves the traffic running. The AXI master must be reset with
s_axi_aresetn.

7 Scan
======

The block has 12 scan chains, two in each bank, two in the directory and two
in the top, each inside one level. They enter at scan_in and leave at
scan_out, in the bit order given in the interface specification, section 2.4.

Shift runs with test_mode and scan_en at 1 and clk at 100 MHz, with 4.0 ns
budgets on the scan ports. The chains use SDFH cells, whose QN output inverts,
so a pattern leaves each chain inverted once per cell. The chain lengths, and
therefore the polarity at each scan_out, are listed with the stitched netlist.
In functional mode test_mode and scan_en must be 0.

8 Power
=======

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh, and it uses
every layer up to M9, so the chip routes nothing over it. The mesh is to be fed
from bumps at about 38 um per rail over the block (specification, section 11),
which the drop check of the block takes as its sources. The block's static IR
drop must be within 3% per rail when it is fed at those points. No bump array
has been placed yet, and the drop check has not run. The estimated power is about
420 mW per instance at the workload (about 2.2 W/mm2, of which 180 mW is SRAM),
scaled from the plan by the synthesized cell count, an estimate that the
sign-off power check replaces.
