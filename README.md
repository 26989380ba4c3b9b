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

The picture shows the routed top of commit 644ac37 (drawn by
`scripts/layout_picture.py` at 420 pixels from its final DEF; filler,
decap and tap cells, wires and straps left out): from north to south
bank 0 and bank 1, the middle band with the directory, the staging SRAMs on
its east side, the top's own cells in blue with the fenced register block
beside the directory's west edge, then bank 2 and bank 3, mirrored. The die
is 333.774 x 500.580 um (167,081 um2).

**Sign-off state at commit 644ac37: the stage bank (csc_bank) and the
directory (csc_dir) SIGNOFF PASS; the top (csc_top) SIGNOFF OPEN, not signed
off.** The RTL is that of commit a15a39b, whose bank inbound queue lets an
update pass older messages of other connections. `make signoff THREADS=8`
of commit ee45d15 (run record `runs/make_signoff_ee45d15.rst`) ended
SIGNOFF PASS at the bank (27 passed) and at the directory (27 passed). It
was stopped in the top's sign-off, whose electrical check had failed on one
slew between partitions. Commit 644ac37 adds a routed ECO step for such
nets, which changes the top alone, and the steps of make signoff that
follow the top's layout were run again at that commit in a copy of the
same build, with the partitions' sign-off results beside it: flat timing,
port slack, layout metrics, scan shift, views, the top's whole sign-off and
`make top-ir`. Every step passed, and the top's whole sign-off ended
SIGNOFF OPEN (28 passed); its one open check
is the drop check, which feeds each partition at one node, a fault of the
sign-off command listed as the `tool:` row `csc_top:ir:*` of
`signoff/pending`. `make top-ir`, the project's own drop check of the top,
passes under both solvers. The other open item of `signoff/pending` is one
miss of the 11-cycle update limit, the owner streaming one reader macro's
lines (`update_latency_owner_stream`, up to 12 cycles over a seed sweep).

## Targets and results

The bank's and the directory's figures come from the `make signoff` run of
commit ee45d15 and the top's and the flat run's from the steps run at
commit 644ac37 (both in `runs/make_signoff_ee45d15.rst`), unless the row
names another commit and run. Runs are recorded in `runs/` (table of runs
in `runs/README.rst`).

| Target | Limit | Measured | Step of the run, or commit and run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | sign-off: bank +3.1 ps (cfg_inject_mask[11]), directory +8.4 ps, top +66.4 ps (mem_ready into the fill port); flat timing +19.6 ps | signoff-csc_bank, -csc_dir (ee45d15); signoff-csc_top, flat-timing (644ac37) |
| Hold at SS and FF, both modes | >= 0 ps | sign-off: bank +5.3 ps, directory +4.0 ps, top +1.5 ps (lk0_wdata[83] into bank 0, shift mode, TT); flat timing +12.1 ps at SS, +2.8 ps at FF | same |
| Partition port budgets | inside share met | sign-off's slack, with each partition's budgets, passes both partitions. The router's port report reads the directory's dch outputs at -5.9 ps at SS and every other group of both partitions at +1.0 ps or more (the bank's dch_ready +1.0 ps); hold at FF +4.5 ps or more (specification, section 10.3) | signoff-LEVEL slack; port-slack |
| Hit latency | <= 9 cycles | 6 | sign-off bench at every level |
| Shared-word update latency | <= 11 cycles | 8 (workload); 8 with updates behind a reader's chain replay (miss_chain). Missed, listed in `signoff/pending`: up to 12 with the owner streaming 16 lines of one reader macro (`update_latency_owner_stream`, seed sweep on 4867a78; 14 on a testbench copy of 2b440bd) | sign-off bench; the runs named in `signoff/pending` |
| Hit lookups per stage per cycle | >= 1.0 | 1.000; 1.000 with 1, 2 or 3 misses outstanding at four miss entries | sign-off bench (workload) |
| ECC words counted | every word | every word in every listed run, 96 of 96 detected words in a burst of twelve lines a bank | sign-off bench (ecc) |
| Clock insertion delay, clk / clk_reg | <= 595 / 714 ps | every clk sink 394.7 to 458.5 ps at SS; clk_reg at most 410.0 ps | flat-timing |
| Skew, flat over the clk domain | <= 100 ps | 63.8 ps over 50,706 sinks | flat-timing |
| Clock latency budget by level and sink class | specification, section 9.2 | every class inside its budget; the top's own flip-flops 406.4 to 439.4 ps against at most 560 ps | flat-timing (make flat-clock-classes) |
| Clock slew, port skew | 60 ps at TT; 5% of the period | top 44.7 ps, bank 40.9 ps, directory 44.7 ps; top port registers 14.6 ps from their mean at SS against 47.15 ps | signoff-LEVEL clocks |
| Hold-buffer area | < 10% of cell area | bank 3.52%, directory 3.77%, top 7.14% (3,810 buffers) | layout-metrics |
| SLVT share | <= 32% of cells | bank 10.9%, directory 11.4%, top 11.7% | layout-metrics |
| Die area | <= 170,000 um2 | 167,081 um2 (333.774 x 500.580 um, 1.500:1, long side north-south) | layout-metrics; signoff-csc_top goals |
| Plain channels | <= 12 um | at most 3.96 um (top), 1.58 um (directory), 2.36 um (bank) | layout-metrics |
| Utilization per partition | 54 +/- 3% | bank 54.3% (sized at 54.5%), directory 55.9% | layout-metrics |
| Static IR drop | 0.5% per partition, 2.5% top | bank 0.38% (2.67 mV), directory 0.20% (1.40 mV); top 8.33% (VDD) and 6.75% (VSS) in sign-off, each partition fed at one node (open, `tool:` row `csc_top:ir:*`); the project's check with the partitions' cells and SRAMs loaded where they stand: VDD 2.10% under the router's solver and 2.00% under OpenROAD's, VSS 2.03% and 1.88%, worst sum with a partition's own drop 2.36% and 2.35% against 3% | signoff-LEVEL ir; top-ir |
| DRC and LVS | clean | every level passes (258 rules; LVS traces metal to the cells' pins, with no device extraction on this kit) | signoff-LEVEL drc, lvs |
| Mutants, all / control | 85% / 70% | bank 27 of 30 / 19 of 20, directory 27 / 15, top 28 / 14 | signoff-LEVEL mutants |
| Coverage, lines / branches | 90% | bank 99.6 / 98.6%, directory 97.2 / 96.1%, top 99.0 / 97.9% | signoff-LEVEL coverage |
| Netlist simulation | every listed run from random starts | every listed run at every level, from three random starts and all ones | signoff-LEVEL gatesim |
| Cells | size ceilings 57,000 (bank), 66,000 (directory), 33,000 (top, partitions aside) | bank 48,572, directory 16,328, top 21,236 (buffers and ties aside) | signoff-LEVEL size |
| Power at TT, workload | estimate | bank 73.18 mW, directory 30.15 mW, top 357.30 mW with the partitions | signoff-LEVEL power |
| Scan shift | every chain flushed | 12 chains of the routed top with the routed partitions (1,978 to 5,114 flip-flops), 0 wrong bits | scan-shift |
| Protocol and pipeline models | under 5 minutes, no error | 2,262,679 states in 89 s; 3,820,237 states in 49 s | 24cbfe5, make model (not part of make signoff) |

## Release 1.0

Release 1.0 is commit f2b556a, tagged `v1.0`. It is not signed off: sign-off
said SIGNOFF OPEN at every level (mutants at the bank and the directory; at
the top its drop check, a `tool:` row, and the partitions' verdicts). Its
`make signoff THREADS=8` from a clean checkout (`runs/release.rst`) ended
`18 passed, 2 failed`: the layout metrics, on the top's hold buffers
(21.93% of cell area), and the top's drop check script, which stopped on
the dont_touch nets between partitions (mended in commit ed99169). The
table above gives the figures of the present RTL, which supersede the
release's. The tools' versions are listed in `tools/README.rst`, and the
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
| `bench-miss-table` | 1 | the testbench's miss_chain run at twelve miss entries, the largest accepted size |
| `xcheck`, `reset-crossing`, `reset-crossing-bad`, `flat-timing-cases`, `layout-metrics-cases`, `floorplan-cases` | 1 each | the four-state reset check, the reset crossing test, the flat timing and layout metrics summaries and the floorplan check, each with the bad inputs that must fail |

On commit 6024473, `.ci/run` on a clean clone with an empty HOME took
953 s (15.9 minutes) on an otherwise idle machine and ended `16 passed,
0 failed`, within the aim of 20 minutes; the source checks, mostly the
mutant and coverage runs, take most of it. On commit ff3f4e7, on an
otherwise idle machine, it took 1,056 s (17.6 minutes) and ended `17 passed,
0 failed`. On commit 16d31d6, at the lowest priority beside a running
sign-off, it ended `16 passed, 1 failed`: the floorplan check held the
bank's outline setting to 54% (mended in commit ee45d15). On commits
ee45d15 and 644ac37, in the same way, it took 1,574 s and 1,599 s and ended
`17 passed, 0 failed`.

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
| `make bench-miss-table` | miss_chain in the simulator at `MISS_TABLE_ENTRIES` miss entries (default 12) |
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
