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

The picture shows the placed top (commit 574fc18): the four banks stacked on the
west side in stage order, the directory on the east spine with the two staging
SRAMs 12 um north of it, and the top's own cells in blue, with the fill link's
port register at the north end of the west edge and the response registers in
the east strip.

**The design is not signed off.** Every level is synthesized and placed at full
size within 5% of the period (placement at SS with ideal clocks). The stage bank
and the directory are taken through clock tree, routing and GDS, and the top's
clock tree and routing are under way on their views. Sign-off has run its
source checks at every level and its timing, electrical and clock checks on the
routed partitions. Open items are listed in `signoff/pending` and in the table
below.

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in `runs/` (table of runs in `runs/README.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | bank +28.6 ps, directory +28.0 ps, top -121.7 ps at placement (ideal clocks); routed bank +7.9 ps at sign-off | f59faea, placement in CI; c675dd4, runs/route_csc_bank.rst |
| Hold at SS and FF | >= 0 ps | routed bank -5.2 ps at SS, -12.0 ps at FF on lookup inputs; other levels not routed | c675dd4, runs/route_csc_bank.rst |
| Hit latency | <= 9 cycles | 6 | 5f6ef18, testbench workload run |
| Shared-word update latency | <= 11 cycles | 8 | 5f6ef18, testbench workload run |
| Hit lookups per stage per cycle | >= 1.0 | 1.000 | 5f6ef18, testbench workload run |
| Clock insertion delay (clk / clk_reg) | <= 595 / 714 ps | bank alone 251 to 291 ps at SS; top not built | c675dd4, runs/route_csc_bank.rst |
| Skew, flat over the core domain | <= 100 ps | bank alone 40 ps at SS; flat run not written | c675dd4, runs/route_csc_bank.rst |
| Hold-buffer area | < 10% of cell area | bank 1.70% | c675dd4, runs/route_csc_bank.rst |
| SLVT share | <= 32% of cells | bank 16.4% routed; 8.8 to 13.5% placed | c675dd4 and 11b834f, runs/ |
| Outline | 1.5:1, long side north-south | 399.7 x 599.7 um | f59faea, placement in CI |
| Utilization per partition | 54% | bank 56.4%, directory 55.3% | 5f6ef18 and 11b834f, floorplan check |
| Static IR drop | 0.5% per partition, 2.5% top | not run |  |
| Cells | about 109,000 placed | synthesized bank 48,797 (x4), directory 20,882, top 19,557 | 5f6ef18 and 11b834f, synthesis |
| Protocol and pipeline models | under 5 minutes, no error | 2,262,679 states in 73 to 99 s; 3,614,896 states in 65 s | 5bde96a, make model |

## Building and checking

The test command of continuous integration is `make ci` (run by `.ci/run`).
It runs the sign-off command's source checks (lock, design, bench and mutants)
at every level, the four-state reset check, synthesis and placement of every
level, the equivalence check of the placed stage bank, the floorplan check of
every level and sign-off's early constraint checks on every placed level, and
ends with a `N passed, N failed` line.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make model` | both Murphi models of the protocol and of the bank pipeline (outside CI) |
| `make xcheck` | four-state simulation: every control output known after reset |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of csc_bank, csc_dir or csc_top |
| `make check-floorplan-LEVEL` | the placed design held to the floorplan and scan targets |
| `make equivalence-bank-placed` | the placed stage bank proved equal to its RTL |
| `make views-csc_bank`, `make views-csc_dir` | the partitions' LEF and timing views at SS, TT and FF |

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
