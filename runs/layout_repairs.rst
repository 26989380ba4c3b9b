==================================================
Layouts of the RTL repairs and the flow settings
==================================================

The RTL repairs (held lookups, per-cycle ECC counts, the CONN_INVAL wait,
the chained evict's shared word, the fill link's epoch check, the
directory's update grant) and the flow's dont-use lists at the directory and
the top were laid out together in a scratch checkout, at six flow threads,
before the clean ``make signoff``. Each run below decided a change. The
figures are the flow's own final reports (``report_slow.log`` and
``report_fast.log``) unless marked as sign-off's.

1 Bank outline
==============

The first top floorplan stopped in its outline script:

::

   Error: floorplan.tcl, 5 outline: the ratio gives 329.45 um of width, the bank row needs 334.79

The held-lookup table (three entries with connection, opcode and write
data) and the CONN_INVAL wait grew the bank's cells from 6,689.4 to
7,007.0 um2, which at 54% and 88 um of height made the bank 319.8 um wide.
The top's width comes from its 1.5:1 ratio and its height, and its bank row
(5 um margin, bank, 2 um gap, 8 um east strip) no longer fitted. The bank's
height became 89.64 um (332 rows). The bank is then 314.28 um wide, the row
329.28 um, and the die 333.774 x 500.580 um (167,081 um2 against 170,000).
The utilization stays at 54% in each partition.

============ =============== ===============
Figure       Bank 88.0 um    Bank 89.64 um
============ =============== ===============
Bank width   319.8 um        314.3 um
Bank row     334.8 um        329.3 um
Top width    329.5 um        333.8 um
Die area     (no outline)    167,081 um2
============ =============== ===============

2 Directory output ports
========================

The directory's final report read setup -2.7 ps at dch_word[60] (its
launching flip-flop on a leaf 34 ps later than the mean clock arrival, QN,
a BUFx6f, an inverter and the port buffer). Sign-off's slack check on the
same layout read setup +5.1 ps and hold +5.5 ps and passed, because its
extraction and its reference register differ from the flow's, as on the
earlier layouts (flow +0.7 ps, sign-off +2.4 ps on commit 2754db6). Two
routed ECO steps were tried on that layout and not kept:

- the output port registers of the misses moved to a BUFx3 of their own on
  their leaf buffer's input net: setup -0.8 ps, but hold at FF -2.4 ps at
  the ports;
- the BUFx6f between the register and its inverter taken out: setup
  -19.6 ps, because the register then drives its enable loop's wire as
  well.

The directory is therefore laid out with its existing ECO and judged by
sign-off.

3 Register block
================

With the top laid out on the repaired RTL, flat timing passed setup and
hold but failed its clock bars:

::

   FAIL  clk skew at SS (latest - earliest)           141.9 ps  (<= 100.0)
   setup TNS at SS 0.0 ps; clk at SS: 50202 sinks, 387.9 ps (u_bank3/u_data1.u_macro/clk)
         to 529.8 ps (u_registers.hit_count_q[0][30]$_DFFE_PP_/CLK)

The register block's 443 flip-flops stood over x = 1.2 to 99.5 um and
y = 278 to 499 um, along the north edge under the AXI pins, in the west
margin and in the channels, where the layout of commit 0a85f63 had them in
x = 2.5 to 46.5 um. Their clk_reg tree spread with them. The top's floorplan
now fences them, with the gates on the AXI input nets, in 26 x 16 um beside
the directory's west edge at the band's middle (443 cells and 55 gates,
181.6 um2, 44%), where the pin script already sends the AXI wires. The
clk_reg sinks then came at 412.4 to 416.8 ps at SS, and flat skew read
81.4 ps.

4 Hold buffers and far clock sinks of the lookup ports
======================================================

The same layout with the fence read setup -77.3 ps at SS into bank 1, and
max slew up to 560.8 ps against 320 ps on six of bank 1's lk_wdata pins:

::

   u_bank1/lk_wdata[77]                  319.53  560.78 -241.25 (VIOLATED)
   hold25821/Y                           320.00  557.37 -237.37 (VIOLATED)

Hold buffers of the route stages and of the routed ECO stood in the channel
at y = 308.9 um, 70 um from the input buffers and the bank's pins, because
the strip between the west edge and bank 1 is the lookup port's fence and
legalization found them no row there. A first change of the ECO (its new
buffers join their driver's fence) gave setup +18.7 ps, but sign-off's
quick checks still read slew 396.5 ps at lk_wdata[77] from a route-stage
hold buffer, hold -5.4 ps in shift mode at FF from lk0_valid to
u_lookup0.accepted_q, and port skew 47.8 ps against 47.15 ps at
u_lookup0.open_q (479.3 ps against a mean of 431.5 ps). Two intermediate
versions stopped in the ECO's placement check (cells moved onto the routed
layout were locked where they stood, off the site grid). The ECO as kept:

- moves the hold buffers behind each port into the fence beside it, as the
  clock tree stage does (55 buffers), and adds its own new buffers to the
  fence of their driver or load;
- locks only cells whose place and master are both unchanged;
- gives an HB1xp67 to HB3xp67 that drives a slow input, the partitions'
  pins included, an HB4xp67;
- runs a second round of hold buffers after the first round's routing;
- drives the far-sink clock buffer from its leaf buffer's input net.

============================== ============ ============ ============
Figure                         First layout First change Kept
============================== ============ ============ ============
Setup at SS (flow)             -77.3 ps     +18.7 ps     +42.0 ps
Hold at FF (flow)              +2.6 ps      +3.2 ps      +3.2 ps
Sign-off slack                 not run      hold -5.4 ps +43.2 ps,
                                            (shift, FF)  +1.95 ps
Sign-off electrical            not run      2 slew       13 of 13
                                            misses
Sign-off clocks                not run      port skew    13 of 13
                                            47.8 ps
Flat clk skew                  81.4 ps      79.3 ps      70.0 ps
============================== ============ ============ ============

5 Placed views at the top's route
=================================

One run of the top read the directory's placed view at its route stages,
because the directory had been placed again in the same make call and its
routed views did not exist when make read the rules. The top then did not
allow for the directory's own clock tree, and flat timing read hold
-39.3 ps into the directory and clk sinks up to 605.3 ps. The view copies
were removed and the top routed again. ``make signoff`` builds each
partition's routed views in a make call of its own before the top's layout,
so it is not exposed to this.

6 Directory grid
================

The ``make signoff`` of commit eef1d59 (bank SIGNOFF PASS, 27 passed) failed
the directory on its drop check, and was stopped during the top's sign-off:

::

   FAIL  ir           1 of 2 items passed, 456 s
           fail drop/VDD: 0.58614 % (at most 0.5), 4.1 mV at clkbuf_leaf_63_clk (99.792, 75.33)

The worst row holds two leaf clock buffers and an SRAM clock buffer side by
side, between M5 straps 5.4 um apart. The directory now has M5 straps every
2.7 um, as the bank has. Sign-off's checks of the directory laid out with
them (``--only ir,slack,electrical,clocks,drc,routing``) passed: setup
+8.4 ps, hold +4.0 ps, and the drop within 0.5%. The flow's own report of
that layout reads setup -5.9 ps at the dch outputs.

7 make signoff of commit bf1d86d
================================

``make signoff THREADS=8`` of commit bf1d86d ran from a clean clone into an
empty build folder from 11:01 UTC. Its steps up to the top's sign-off:

::

   === signoff-csc_bank: PASS in 1020 s
   SIGNOFF PASS csc_dir: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   === flat-timing: FAIL in 15 s
   FAIL  setup WNS at SS                              -17.8 ps  (>= 0.0)

The layout, placed views, floorplan checks, layout metrics, scan shift,
port slack, xcheck, reset crossing and views steps passed. The top's route
stages left the staging macros' reads into bank 0 at -17.9 ps (an INVx2
driving the wire north over bank 1). Commit 0d56a7a sizes the cells of such
paths in the routed ECO, in up to four rounds: -16.1, -7.9, -0.2 and +0.5 ps
extracted. On that layout in a scratch checkout sign-off's slack and
electrical checks passed (setup +0.24 ps, hold +2.6 ps) and flat timing
passed (setup +0.6 ps). The run was stopped during the top's sign-off, and
the top's steps started again in the same clone at commit 4b32cea did not
end before that build folder was lost. The make signoff of commit 03b0df8
(run record "make signoff of commit 03b0df8 from a clean checkout") laid
out and signed off every level of the same RTL and flow.
