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

The picture shows the routed top (commit 9c45f7c, the route of the final
layout; filler, decap and tap cells left out): the four banks stacked on the
west side in stage order, the 30 um routing channel, the directory on the
east spine with the two staging SRAMs 12 um north of it, and the top's own
cells in blue, with the fill link's port register at the north end of the
west edge and the response registers in the east strip.

**The design is not signed off.** Every level has been taken from RTL to GDS
at the RTL freeze (commit 4982345, specification section 14.4), and sign-off
has run whole at every level: the directory and the bank on their layouts of
commit 0f8236d (and again, with the same figures, on those layouts rebuilt
from the committed files at commit 1f86ac1), the top on its layout of commit 75ba697 with the partitions'
routed views (run record `runs/full_pass.rst`, section 4). The bank passes
sign-off's timing (setup +3.1 ps, hold +3.2 ps at every corner and mode),
electrical, clock, layout, DRC and LVS checks and misses IR drop (0.68%
against 0.5%); the directory passes DRC and IR drop and misses setup by 2.3
ps and hold by 0.4 ps on port inputs; the top meets setup (+17.7 ps) and hold
(+5.3 ps) at every corner and mode, passes DRC on all 551 windows that the
deck drew and LVS, and misses port-register clock skew (77.9 ps against 47.2
ps) and slew at one response register (428 ps). Sign-off reads the top's
static drop at 12.8% on VDD and 14.0% on VSS against 2.5%, because its drop
check feeds each partition at one point in its middle; this stays open as a
`tool:` row of `signoff/pending` (sign-off 1.6d, tried again on the top rebuilt
at commit 1f86ac1, read the same figures), and the project's own drop check with the
partitions loaded along their supply straps (`make top-ir`,
`runs/top_ir.rst`) stands in for it: 1.74% on VDD and 2.38% on VSS on the same
layout, on the solver of the layout tools (OpenROAD's own solver read about
twice that on the same loads, see the record). At every level the netlist
simulation from random starts fails one check of the core_reset run (a
spurious corrected-ECC count, traced to the bank). Open items are listed in
`signoff/pending` and in the table below; the run record of the first full
pass holds the report excerpts.

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in `runs/` (table of runs in `runs/README.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | sign-off, whole runs: bank +3.1 ps, directory -2.3 ps; top +17.7 ps; flat timing +8.8 ps | 0f8236d (partitions), 75ba697 (top); runs/full_pass.rst section 4; flat timing at c5c4d77 (flat timing against the route stages' reports, section 5) |
| Hold at SS and FF | >= 0 ps | sign-off, whole runs: bank +3.2 ps, directory -0.4 ps at FF; top +5.3 ps (shift mode, FF); flat timing +23.4 ps at SS, +4.8 ps at FF (fill link inputs) | same |
| Hit latency | <= 9 cycles | 6 | 4982345, testbench workload run (sign-off bench at every level) |
| Shared-word update latency | <= 11 cycles | 8 (workload); 8 with a reader's data macro busy three cycles in four, under the bank's update hold; 14 with the owner writing one reader macro's lines every cycle (open item) | 4982345, workload run; 2b440bd, core_reset +bank_update_pressure and a harsher case, on a testbench copy with 16 tracker entries (specification, section 2.3) |
| Hit lookups per stage per cycle | >= 1.0 | 1.000 | 4982345, testbench workload run |
| Clock insertion delay (clk / clk_reg) | <= 595 / 714 ps | flat timing at SS: clk sinks 567.8 to 673.4 ps, clk_reg at most 607.4 ps; partition pins 284 to 340 ps against 230 +/- 10 ps; inside the bank 228.9 to 279.8 ps, the directory 276.3 to 318.5 ps (280 +/- 10 ps) | 75ba697, make flat-timing; route stages' reports at 0f8236d and 75ba697 |
| Skew, flat over the core domain | <= 100 ps | 105.6 ps at SS (make flat-timing) | 75ba697, runs/full_pass.rst section 5 |
| Hold-buffer area | < 10% of cell area | bank 3.28%, directory 4.98%, top 23.35% (routed, make layout-metrics) | 0f8236d and 75ba697, runs/full_pass.rst section 6 |
| SLVT share | <= 32% of cells | bank 9.7%, directory 14.3%, top 13.9% (routed) | same |
| Outline | 1.5:1, long side north-south | 420.2 x 630.5 um (ratio 1.500), derived in the specification, section 7 | 88c6108, make layout-metrics |
| Utilization per partition | 54 +/- 3% | routed: bank 56.9%, directory 57.2% (over by 0.2 points) | 0f8236d, make layout-metrics |
| Static IR drop | 0.5% per partition, 2.5% top | directory 0.23%, bank 0.68%; top 12.8% (VDD) and 14.0% (VSS) with each partition as one point load (tool row); top 1.74% (VDD) and 2.38% (VSS) with the partitions loaded along their straps (make top-ir, stands in) | whole sign-off runs; 7cc917a, make top-ir on the routed top of 75ba697 (runs/top_ir.rst) |
| DRC and LVS | clean | DRC and LVS pass at every level (top: 551 windows, 9,163 s) | whole sign-off runs, 0f8236d and 75ba697 |
| Mutants (all / control) | 26 of 30 / 14 of 20 | directory 26 / 17, bank 24 / 16, top 25 (control met) | whole sign-off runs |
| Coverage, lines / branches | 90% | directory 98.4 / 97.6%, bank 100 / 99.7%, top passes (at least 90%; 99.2 / 98.5% at fcf688e) | whole sign-off runs |
| Cells | planned: bank 44,901 (x4), directory 16,188, top 21,098 (synthesis at 2b440bd, MISS_ENTRIES = 4) | placed and routed: bank 58,730 (x4), directory 24,814, top 51,722; synthesized 49,073, 20,931 and 20,977 (top, partitions as blocks) | whole sign-off runs |
| Scan shift simulation | every chain flushed | 12 chains of the routed top with the routed partitions, 0 wrong bits | 75ba697, make scan-shift |
| Protocol and pipeline models | under 5 minutes, no error | 2,262,679 states in 89 s; 3,820,237 states in 49 s | 24cbfe5, make model |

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

On commit 97f597f, `.ci/run` on a clean clone with an empty HOME took 1,344 s
(22.4 minutes) and ended `13 passed, 3 failed`, while other layout and
sign-off runs kept the machine's load between 7 and 28. The three failures
are the source checks of every level. The testbench fails core_reset at four
miss entries (16 of 22 fill requests made), so the mutant and coverage checks
end in an error without a result. The testbench's fix (commit 26fd20e) is not
merged here. With it merged into a clone of 731c24b (the top on 7 threads,
the other levels on 2), the top's source checks passed in 1,682 s with the
mutant bar open as listed, and the bank's and the directory's had not
finished after 28 minutes, so a landing whose testbench passes takes longer
than 22 minutes. Before these changes the steps ran one after another, and
the logs of one `.ci/run` at commit 4746d64 span 36 minutes.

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
| `make signoff` | every level placed with the checks that `make ci` leaves out (placed views, floorplan checks, layout metrics, scan shift and the early checks of the placed directory and top), then every level routed to GDS, flat timing, the project's checks on the routed layouts, the whole sign-off of each level and the top's own drop check |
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
