# Hillock-CSC

Hillock-CSC is the per-connection state cache of one 400GbE port of a
full-offload TCP SmartNIC. Four offload stages (receive, ACK and window
update, transmit scheduling, retransmit timing) each look up their own
112-bit connection context in a stage bank at one lookup per cycle. A strictly
inclusive directory tracks which banks hold each connection and forwards
writes of the shared word from its owner stage to the stages that keep a copy.
The top routes traffic, stages fills and write-backs through a 512-bit buffer
and holds the AXI4-Lite control registers. The design is SystemVerilog,
implemented in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as four
instances of the stage bank (csc_bank), one directory (csc_dir) and the top
(csc_top), with 24 SRAM macros.

![Routed top level](doc/figures/csc_top_routed.png)

The picture shows the routed top of release 1.0 (commit f2b556a, drawn by
`scripts/layout_picture.py` from the final DEF; filler, decap and tap cells
left out): from north to south bank 0 and bank 1, the middle band with the
directory, the two staging SRAMs on its east side and the top's own cells
in blue (fill link and register logic west of the directory, memory link
east), then bank 2 and bank 3, mirrored. The die is 329.5 x 494.1 um
(162,783 um2).

**State at commit 6024473.** One `make signoff THREADS=8` of that commit
from a clean checkout into an empty build folder (run record
`runs/make_signoff_6024473.rst`, 5,238 s) ended `19 passed, 1 failed`:
the stage bank and the directory are SIGNOFF PASS (26 passed each), and
the top is SIGNOFF FAIL on one clock slew figure, 70.9 ps against 60 ps at
TT on two lookup-port flip-flops that the tree builder hung on a leaf
buffer 106 um away, with its drop check open as a `tool:` row (the project's
`make top-ir` reads 1.50% and passes). Top hold buffers are 8.25% of its
cell area, flat timing passes at SS and FF (setup +31.6 ps, hold +3.1 ps at
FF, skew 67.3 ps), and `.ci/run` on that commit took 15.9 minutes and
ended `16 passed, 0 failed`. The table below still gives release 1.0's
figures where it names that release.

**The design is not signed off.** Release 1.0 is commit f2b556a, whose
`make signoff THREADS=8`, run once from a clean checkout into an empty build
folder (run record `runs/release.rst`), gave the figures below, except
where a row of the table names another run.
Sign-off says SIGNOFF OPEN at every level: the bank (25 checks passed) and
the directory (25 passed) miss only the mutant bar of 26 of 30 (24 and 25
caught), and the top (26 passed) misses its drop check (a `tool:` row, below) and
its levels check, which reads the partitions' OPEN verdicts. Every
level meets setup and hold at every corner and mode, slew, capacitance, clock
and port-register checks, netlist simulation, equivalence, LVS and DRC on the
windows that sign-off's deck draws; the partitions pass their drop check.
The top's drop check in sign-off feeds each partition at one point and
reads 10.64% on VDD and 13.3% on VSS against 2.5%; this stays open as a
`tool:` row of `signoff/pending`, and the project's own drop check with the
partitions loaded along their supply straps (`make top-ir`) stands in for
it: 1.49% and 1.98% on the release's layout. The release run's own top-ir
step stopped on the nets between partitions, which the layout marks
dont_touch; the script's fix (commit ed99169) gave those figures on the
release's layout from another checkout. Hold buffers take 21.93% of the
top's cell area against 10%, and the top's own flip-flops are clocked 11.7
ps earlier than their budget in the specification allows, while every
clock limit of the specification is met. The closed and open items are
listed in the table below and in `signoff/pending`.

## Targets and results

Each figure comes from the `make signoff` run of commit f2b556a (run record
`runs/release.rst`), and names its step, unless the row names another
commit and run. Runs are recorded in `runs/` (table of runs in
`runs/README.rst`).

| Target | Limit | Measured | Step of the release run, or commit and run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | sign-off: bank +3.2 ps, directory +2.4 ps, top +27.8 ps (mem_ready into the memory link FIFO); flat timing +24.6 ps | signoff-csc_bank, -csc_dir, -csc_top; flat-timing |
| Hold at SS and FF, both modes | >= 0 ps | sign-off: bank +8.4 ps, directory +5.9 ps, top +3.2 ps (lk2_wdata[21] into bank 2, shift mode, TT); flat timing +17.0 ps at SS, +6.0 ps at FF | same |
| Partition port budgets | inside share met | worst routed slack of any port group: setup +0.7 ps (directory cfg inputs) and +1.4 ps (bank dch inputs) at SS, hold +5.8 ps at FF (bank lookup data); specification, section 10.3 | port-slack |
| Hit latency | <= 9 cycles | 6 | sign-off bench at every level |
| Shared-word update latency | <= 11 cycles | 8 (workload); 14 with the owner writing 16 lines of one reader macro every cycle (open, `update_latency_owner_stream`) | sign-off bench; 2b440bd, a testbench copy outside the repository |
| Hit lookups per stage per cycle | >= 1.0 | 1.000 | sign-off bench |
| Clock insertion delay, clk / clk_reg | <= 595 / 714 ps | every clk sink 477.0 to 538.6 ps at SS; clk_reg at most 529.8 ps | flat-timing |
| Skew, flat over the clk domain | <= 100 ps | 61.6 ps over 48,430 sinks | flat-timing |
| Clock latency budget by level and sink class | specification, section 9.2 | every class inside its budget but the top's own flip-flops, 488.3 ps against 500 to 560 ps (open, `top_clock_latency`) | flat-timing (make flat-clock-classes) |
| Hold-buffer area | < 10% of cell area | bank 3.63%, directory 4.25%, top 21.93% (13,730 buffers; open, `top_hold_buffers`) | layout-metrics |
| SLVT share | <= 32% of cells | bank 10.3%, directory 11.1%, top 9.9% | layout-metrics |
| Die area | <= 170,000 um2 | 162,783 um2 (329.454 x 494.100 um, 1.500:1, long side north-south) | layout-metrics; signoff-csc_top goals |
| Plain channels | <= 12 um | at most 3.98 um (top), 1.58 um (directory), 1.38 um (bank) | layout-metrics |
| Utilization per partition | 54 +/- 3% | bank 54.0%, directory 55.9% | layout-metrics |
| Static IR drop | 0.5% per partition, 2.5% top | bank 0.29% (VDD) and 0.37% (VSS), directory 0.46% and 0.47%; top 10.64% (VDD) and 13.3% (VSS) in sign-off, each partition fed at one point (open, `tool:` row `csc_top:ir:*`); 1.49% and 1.98% in the project's check with the partitions loaded along their straps, worst sum with a partition's own drop 2.24% against 3% | signoff-LEVEL ir; make top-ir at ed99169 on the release's layout |
| DRC and LVS | clean | bank and directory pass (LVS traces metal to the cells' pins; no device extraction on this kit); top passes on 330 of its 1,650 windows (6,718 s) | signoff-LEVEL drc, lvs |
| Mutants, all / control | 26 of 30 / 14 of 20 | bank 24 / 15, directory 25 / 16 (open), top 29 / 14 | signoff-LEVEL mutants |
| Coverage, lines / branches | 90% | bank 99.5 / 98.8%, directory 97.2 / 96.4%, top 98.9 / 98.0% | signoff-LEVEL coverage |
| Netlist simulation | every listed run from random starts | bank 24 of 24, directory 24 of 24, top 24 of 24 | signoff-LEVEL gatesim |
| Cells | size ceilings 57,000 (bank), 66,000 (directory), 33,000 (top, partitions aside) | bank 44,486, directory 16,196, top 21,086 (buffers and ties aside) | signoff-LEVEL size |
| Power at TT, workload | estimate | bank 72.14 mW, directory 30.19 mW, top 354 mW with the partitions | signoff-LEVEL power |
| Scan shift | every chain flushed | 12 chains of the routed top with the routed partitions (2,896 to 4,832 flip-flops), 0 wrong bits | scan-shift |
| Protocol and pipeline models | under 5 minutes, no error | 2,262,679 states in 89 s; 3,820,237 states in 49 s | 24cbfe5, make model (not part of make signoff) |

## Release 1.0

Release 1.0 is commit f2b556a, tagged `v1.0`. It is not signed off: sign-off
says SIGNOFF OPEN at every level (mutants at the bank and the directory; at
the top its drop check, a `tool:` row, and the partitions' verdicts), and each miss is listed with its figure in the
table above and in `signoff/pending`. The figures come from one
`make signoff THREADS=8` of that commit from a clean checkout into an empty
build folder (`runs/release.rst`), which ended `18 passed, 2 failed`: the
layout metrics, on the top's hold buffers, and the top's drop check, whose
script stopped on the dont_touch nets between partitions. The commits after
it change documents and records, and mend that script (commit ed99169),
whose figures on the release's layout the table gives. The tools' versions are listed in `tools/README.rst`, and the
sign-off command was `signoff` 1.6d.

## Building and checking

The test command of continuous integration is `make ci`, which `.ci/run`
calls on a clean checkout. Its steps run side by side on the machine's 15
cores, each on a fixed thread count, and the last line is `N passed, N
failed`. A step whose input step failed is not run and counts as failed. The
steps and their thread counts are listed in the table below.

| Step | Threads | Checks |
|---|---|---|
| `sources-csc_top`, `-csc_bank`, `-csc_dir` | 5, 3, 3 | sign-off's lock, design, bench, mutants and coverage checks of each level |
| `synthesis`, `placement-csc_bank` | 4 | synthesis of every level, then the stage bank's floorplan and placement |
| `equivalence-csc_bank` | 4 | the placed stage bank proved equal to its RTL |
| `early-csc_bank`, `-csc_dir`, `-csc_top` | 4, 2, 2 | sign-off's early constraint and tap checks, the bank on its placed DEF, the directory and the top on their synthesized netlists |
| `floorplan-csc_bank`, `layout-metrics-csc_bank` | 1 each | the floorplan and scan targets and the layout metrics of the placed bank |
| `xcheck`, `reset-crossing`, `reset-crossing-bad`, `flat-timing-cases`, `layout-metrics-cases` | 1 each | the four-state reset check, the reset crossing test and the flat timing and layout metrics summaries, each with the bad inputs that must fail |

On commit e38cc6c, `.ci/run` on a clean clone with an empty HOME took
1,674 s (27.9 minutes) on an otherwise idle machine and ended `16 passed,
0 failed`; on commit f2b556a it took 1,909 s, with that commit's
`make signoff` beside it on up to 8 more threads (machine load 14 to 18). The source checks take most of it (bank 1,669 s, directory 1,447 s and top
1,486 s on commit e38cc6c), mostly the mutant and coverage runs. That
is over the aim of 20 minutes. On commit 332b63c, whose files differ only
in `signoff/pending` and the Makefile, the same run ended `15 passed,
1 failed`: the bank's source checks failed on an open-items row that
sign-off no longer needed (csc_bank:mutants:control).

The layout steps of `make ci` run on four threads (`CI_FLOW_THREADS`) instead
of the default six, so the bank that it places is not the one that
`make place-csc_bank` lays out. The top's early check reads the synthesized
netlist without views of the partitions, so the paths into and out of them
are not judged there. The placement of the directory and the top, the
partitions' placed views, the floorplan checks and layout metrics of the
placed directory and top, scan shift on the placed netlists and the early
checks of the placed directory and top run in `make signoff`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above, side by side on `CI_CORES` cores (15) |
| `make signoff` | every level placed with the checks that `make ci` leaves out (placed views, floorplan checks, layout metrics, scan shift and the early checks of the placed directory and top), then every level routed to GDS, flat timing and its clock classes, the partitions' port slack, the project's checks on the routed layouts, the hand-off views, the whole sign-off of each level (recorded in `runs/signoff.csv`) and the top's own drop check; `THREADS` sets sign-off's thread count (default 4) |
| `make model` | both Murphi models of the protocol and of the bank pipeline (outside CI) |
| `make xcheck`, `make xcheck-bad` | four-state simulation: every control output known after reset; the same on a copy whose memory link FIFO read pointer has no reset, which must fail |
| `make reset-crossing` | four-state simulation of each reset alone at ten offsets around a clk_reg edge, the crossing registers of the domain being reset forced to X or their complement: the running domain must stay known and unchanged |
| `make reset-crossing-bad` | the same test on copies of the RTL without one block each, every copy failing the cases of its reset |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of csc_bank, csc_dir or csc_top |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | clock tree, global route, detailed route and the final layout with its GDS |
| `make routed-views-LEVEL` | a routed partition's LEF and timing views at SS, TT and FF, one corner a session |
| `make views` | the hand-off views of every routed level in `build/views` (merged GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode), ending with a check that each is present and whole; `make views-check-bad` must fail |
| `make views-doc` | the integration notes' outline, pin and clock tables, generated from the top's views |
| `make flat-timing` | the top timed flat with every partition's routed netlist and parasitics |
| `make flat-clock-classes` | the clock insertion delay of each level and sink class at SS, flat, for the specification's latency budget |
| `make port-slack-LEVEL` | a routed partition's worst slack from and to each port group, one corner a session, against its budgets |
| `make check-floorplan-LEVEL`, `make layout-metrics`, `make scan-shift` | the project's own layout and scan checks |
| `make bumps` | the top's bump feed points for sign-off's drop check |
| `make top-ir`, `make top-ir-bad` | the top's static drop with the partitions loaded along their supply straps, standing in for sign-off's drop check at the top; one bump point a rail must fail |
| `make equivalence-bank-placed` | the placed stage bank proved equal to its RTL |

`build/` holds every result and is rebuilt from committed files; it may be a
link to a cache folder. Stages are redone when the content of their inputs
changes, every file of a level's flow folder counting for its placement.
The thread count of the layout tools (`FLOW_THREADS`, default 6) is part of
every stage's inputs, since placement depends on it: the recorded layouts
were made with the default, and a check target given another count lays
every level out again.

## Tools

The project needs the sign-off command `signoff` (configured in `signoff/`,
with the locked limits of the specification), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout's Python module, Rumur
(installed by `.ci/run`) and the synthesis, place-and-route, simulation and
equivalence programs listed with their versions in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the specification: function, pipeline, budgets, floorplan, clocking, power, verification |
| `doc/interface.rst` | ports and registers as seen from outside, with every outcome where requests meet |
| `doc/partitions.rst` | partition ports and the messages between the levels |
| `doc/protocol.rst` | the coherence protocol, its model and what the model found |
| `doc/bank.rst` | the stage bank's micro-architecture |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
