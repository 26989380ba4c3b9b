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

![Placed top level](doc/figures/csc_top_placed.png)

The picture shows the placed top (commit 38ab239): the four banks stacked on the
west side in stage order, the 30 um routing channel, the directory on the east
spine with the two staging SRAMs 12 um north of it, and the top's own cells in
blue, with the fill link's port register at the north end of the west edge and
the response registers in the east strip.

**The design is not signed off.** Every level is synthesized and placed at full
size within 5% of the period (placement at SS with ideal clocks), and every
level has been taken through clock tree, routing and GDS. The directory passes
sign-off's layout, DRC, LVS, electrical and clock checks and misses setup by
2.3 ps on port inputs; the stage bank, after a scripted ECO stage on its
routed database (d1a9574), passes sign-off's setup and hold at every corner,
electrical, clocks, layout checks and LVS, with DRC run on an earlier ECO of
the same wires; the top reaches GDS with the partitions' routed views but
misses setup by about 100 ps. Open items are
listed in `signoff/pending` and in the table below.

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in `runs/` (table of runs in `runs/README.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | placed, ideal clocks: bank +6.8 ps, directory +28.2 ps, top +29.5 ps; routed at sign-off: bank +2.9 ps (d1a9574), directory -2.3 ps (7ebd06f), top -100.6 ps (998ce0b) | 38ab239, runs/placement.rst section 7; route records of the bank (section 8), the directory (section 8) and the top |
| Hold at SS and FF | >= 0 ps | routed at sign-off: bank met (+3.0 ps at FF, d1a9574), directory met (+1.3 ps at FF, 7ebd06f), top -13.9 ps at SS (998ce0b) | route records |
| Hit latency | <= 9 cycles | 6 | 4982345, testbench workload run |
| Shared-word update latency | <= 11 cycles | 8 (workload); 17 with a reader's data macro busy three cycles in four (listed miss) | 4982345, workload run; fcf688e, core_reset +bank_update_pressure |
| Hit lookups per stage per cycle | >= 1.0 | 1.000 | 4982345, testbench workload run |
| Clock insertion delay (clk / clk_reg) | <= 595 / 714 ps | bank alone 273 to 296 ps, directory alone 275 to 314 ps at SS; top: clk sinks 508 to 603 ps, clk_reg 675 to 684 ps at SS | cecb262, 7ebd06f and 998ce0b, route records |
| Skew, flat over the core domain | <= 100 ps | top's own figure 74.7 ps at SS; the flat run (make flat-timing) has not run | 998ce0b, route record of the top |
| Hold-buffer area | < 10% of cell area | bank 3.08%, directory 3.85%, top 7.4% | d1a9574, 23ee7e9 and 998ce0b, route records |
| SLVT share | <= 32% of cells | bank 9.5%, directory 14.4% routed; top 14.0% placed | route records; runs/layout_checks.rst |
| Outline | 1.5:1, long side north-south | 419.5 x 629.4 um (ratio 1.500), derived in the specification, section 7 | 96bd67f, make layout-metrics |
| Utilization per partition | 54% | placed: bank 56.4%, directory 55.2% | runs/layout_checks.rst |
| Static IR drop | 0.5% per partition, 2.5% top | not run; bump points generated (38 um per rail) | c054387, make bumps |
| Mutants (all / control) | 26 of 30 / 14 of 20 | directory 26 / 16 (met), bank 24, top 25 (control met at both) | CI at 6a9fd20; runs/mutants.rst |
| Coverage, lines / branches | 90% | directory 97.2 / 96.4%, bank 100 / 99.7%, top 99.2 / 98.5% | fcf688e, runs/mutants.rst |
| Cells | about 109,000 placed | synthesized bank 48,835 (x4), directory 20,933, top 21,489 | 574fc18, synthesis |
| Protocol and pipeline models | under 5 minutes, no error | 2,262,679 states in 73 to 99 s; 3,614,896 states in 65 s | 5bde96a, make model |

## Building and checking

The test command of continuous integration is `make ci` (run by `.ci/run`).
It runs the sign-off command's source checks (lock, design, bench and mutants)
at every level, the four-state reset check, synthesis and placement of every
level, the equivalence check of the placed stage bank, the floorplan check,
the layout metrics and the scan shift simulation of every level (each with its
failing inputs), sign-off's early constraint checks on every placed level and
the partitions' placed views, and ends with a `N passed, N failed` line.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make signoff` | every level routed to GDS, flat timing, the project's checks on the routed layouts and the whole sign-off of each level |
| `make model` | both Murphi models of the protocol and of the bank pipeline (outside CI) |
| `make xcheck` | four-state simulation: every control output known after reset |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of csc_bank, csc_dir or csc_top |
| `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | clock tree, global route, detailed route and the final layout with its GDS |
| `make routed-views-LEVEL` | a routed partition's LEF and timing views at SS, TT and FF, one corner a session |
| `make flat-timing` | the top timed flat with every partition's routed netlist and parasitics |
| `make check-floorplan-LEVEL`, `make layout-metrics`, `make scan-shift` | the project's own layout and scan checks |
| `make bumps` | the top's bump feed points for sign-off's drop check |
| `make equivalence-bank-placed` | the placed stage bank proved equal to its RTL |

`build/` holds every result and is rebuilt from committed files; it may be a
link to a cache folder. Stages are redone when the content of their inputs
changes.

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
