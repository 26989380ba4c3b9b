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

The picture shows the routed top of commit ad8e262 (drawn by
`scripts/layout_picture.py` at 420 pixels from its final DEF; filler,
decap and tap cells, wires and straps left out): from north to south
bank 0 and bank 1, the middle band with the directory, the staging SRAMs on
its east side, the top's own cells in blue with the fenced register block
beside the directory's west edge, then bank 2 and bank 3, mirrored. The die
is 333.774 x 500.580 um (167,081 um2).

**Sign-off state at commit ad8e262: the stage bank (csc_bank) SIGNOFF PASS;
the directory (csc_dir) and the top (csc_top) SIGNOFF OPEN, not signed
off.** The RTL is that of commit 086cc96, whose bank inbound queue keeps
messages, FILL data and updates in three lists, so that no update waits for
a message and a reader's messages never lower its dch_ready. `make signoff
THREADS=8` of commit ad8e262 (run record `runs/make_signoff_ad8e262.rst`)
ended `18 passed, 2 failed`. The bank's whole sign-off passed (27 passed).
The directory's is open on its mutant score (25 of 30 against 85%): two
directory mutants that core_reset's blocked fill caught while a blocked
bank lowered dch_ready now survive, since no such input remains
(`csc_dir:mutants:all` in `signoff/pending`). The top's is open on the drop
check, which feeds each partition at one node, a fault of the sign-off
command listed as the `tool:` row `csc_top:ir:*`, and on its levels check,
which reads the directory's open verdict. `make top-ir`, the project's own
drop check of the top, passes under both solvers. Two project checks of the
top fail and are listed as misses below: the flat clock skew (113.8 ps
against 100 ps) and the top's hold-buffer area (11.22% against 10%). The
other open item of `signoff/pending` is one miss of the 11-cycle update
limit, the owner streaming one reader macro's lines
(`update_latency_owner_stream`).

## Targets and results

Every figure comes from the `make signoff` run of commit ad8e262
(`runs/make_signoff_ad8e262.rst`), unless the row names another commit and
run. Runs are recorded in `runs/` (table of runs in `runs/README.rst`).

| Target | Limit | Measured | Step of the run, or commit and run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | sign-off: bank +3.5 ps, directory +8.4 ps, top +3.5 ps (a staging SRAM read into bank 3's dch_data); flat timing +3.4 ps | signoff-LEVEL slack; flat-timing |
| Hold at SS and FF, both modes | >= 0 ps | sign-off: bank +6.1 ps, directory +4.0 ps, top +2.2 ps (fill_data[111] into the fill port, shift mode, FF); flat timing +19.8 ps at SS, +3.2 ps at FF | same |
| Partition port budgets | inside share met | sign-off's slack, with each partition's budgets, passes both partitions. The router's port report reads the bank's dch_ready at -4.7 ps and the directory's dch outputs at -5.9 ps at SS, and every other group of both partitions at +0.1 ps or more; hold at FF +4.5 ps or more (specification, section 10.3) | signoff-LEVEL slack; port-slack |
| Hit latency | <= 9 cycles | 6 | sign-off bench at every level |
| Shared-word update latency | <= 11 cycles | 8 (workload); 8, 8, 6 and 8 in miss_chain's update cases behind a reader's chain replay, 6 and 8 at twelve miss entries (`make bench-miss-table`). Missed, listed in `signoff/pending`: the owner streaming one reader macro's lines, up to 12 cycles at four miss entries and 14 at twelve (`update_latency_owner_stream`, pressure run seed sweep on 2322f38) | sign-off bench; bench-miss-table; the runs named in `signoff/pending` |
| Hit lookups per stage per cycle | >= 1.0 | 1.000; 1.000 with 1, 2 or 3 misses outstanding at four miss entries | sign-off bench (workload) |
| ECC words counted | every word | every word in every listed run, 96 of 96 detected words in a burst of twelve lines a bank | sign-off bench (ecc) |
| Clock insertion delay, clk / clk_reg | <= 595 / 714 ps | every clk sink 378.7 to 492.5 ps at SS; clk_reg at most 405.6 ps | flat-timing |
| Skew, flat over the clk domain | <= 100 ps | **missed**: 113.8 ps over 51,454 sinks, from bank 1's data macro 1 (378.7 ps) to the staging SRAMs (492.5 ps) | flat-timing |
| Clock latency budget by level and sink class | specification, section 9.2 | every class inside its budget; the top's own flip-flops 402.1 to 489.4 ps against at most 560 ps | flat-timing (make flat-clock-classes) |
| Clock slew, port skew | 60 ps at TT; 5% of the period | top 43.7 ps, bank 40.2 ps, directory 44.7 ps; top port registers 37.8 ps from their mean at SS against 47.15 ps | signoff-LEVEL clocks |
| Hold-buffer area | < 10% of cell area | bank 3.56%, directory 3.77%; top **missed**: 11.22% (6,243 buffers; 7.14% at commit 644ac37) | layout-metrics |
| SLVT share | <= 32% of cells | bank 10.3%, directory 11.4%, top 11.7% | layout-metrics |
| Die area | <= 170,000 um2 | 167,081 um2 (333.774 x 500.580 um, 1.500:1, long side north-south) | layout-metrics; signoff-csc_top goals |
| Plain channels | <= 12 um | at most 3.96 um (top), 1.58 um (directory), 2.36 um (bank) | layout-metrics |
| Utilization per partition | 54 +/- 3% | bank 54.8% (sized at 55%), directory 55.9% | layout-metrics |
| Static IR drop | 0.5% per partition, 2.5% top | bank 0.30% (2.12 mV), directory 0.20% (1.40 mV); top 8.27% (VDD) and 6.72% (VSS) in sign-off, each partition fed at one node (open, `tool:` row `csc_top:ir:*`); the project's check with the partitions' cells and SRAMs loaded where they stand: VDD 2.10% under the router's solver and 1.96% under OpenROAD's, VSS 2.04% and 1.89%, worst sum with a partition's own drop 2.27% under both against 3% | signoff-LEVEL ir; top-ir |
| DRC and LVS | clean | every level passes (258 rules; LVS traces metal to the cells' pins, with no device extraction on this kit) | signoff-LEVEL drc, lvs |
| Mutants, all / control | 85% / 70% | bank 28 of 30 / 19 of 20, top 28 / 14; directory **open**: 25 of 30 / 15 of 20 (`csc_dir:mutants:all`) | signoff-LEVEL mutants |
| Coverage, lines / branches | 90% | bank 99.4 / 98.5%, directory 97.2 / 96.1%, top 98.9 / 97.9% | signoff-LEVEL coverage |
| Netlist simulation | every listed run from random starts | every listed run at every level, from three random starts and all ones | signoff-LEVEL gatesim |
| Cells | size ceilings 57,000 (bank), 66,000 (directory), 33,000 (top, partitions aside) | bank 50,402, directory 16,328, top 21,236 (buffers and ties aside) | signoff-LEVEL size |
| Power at TT, workload | estimate | bank 73.52 mW, directory 30.15 mW, top 358.83 mW with the partitions | signoff-LEVEL power |
| Scan shift | every chain flushed | 12 chains of the routed top with the routed partitions (1,978 to 5,208 flip-flops), 0 wrong bits | scan-shift |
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
0 failed`. The runs below were made at the lowest priority beside layout and
sign-off runs. On commit 7cf4786 it ended `16 passed, 2 failed`: the
directory's mutant score (now the pending row `csc_dir:mutants:all`) and
the placed bank's equivalence, which ran out of its budget (mended in
commit 086cc96). On commit 9da9e07 it took 1,141 s and on commit cb15f53
1,755 s, each ending `18 passed, 0 failed`. On commit 6847941, on an
otherwise idle machine, it took 1,023 s (17.1 minutes) and ended `18 passed,
0 failed`.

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
