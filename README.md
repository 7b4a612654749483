# Geirrod-QRD: MU-MIMO group rate evaluator

`qrd` scores candidate MU-MIMO user groups for a MAC scheduler. For a group of up to eight users
of one subband it reduces the stacked channel and noise matrix to its triangular factor with a
row-updating complex Givens array, and returns each layer's SINR and the group's sum rate. A
stored partial group (a prefix) can be extended by one or two candidate users in about half the
time of a full evaluation. The block runs at 983.04 MHz on ASAP7 with 8 channel banks and 4
prefix banks of SRAM, a 64-bit channel stream, a 64-bit descriptor stream, a 128-bit result
stream and an AHB-Lite register port on a 400 MHz fabric clock. It is implemented flat, so flat
timing is the level's own timing.

![routed layout](runs/layout.png)

The routed design of run `a2e` (179.2 x 286.72 um, A0 after its ECO): channel banks in the two west
columns, prefix banks on the east edge, xbuf (orange) and stacker (green) west of the lanes (red
flops, pink logic), the cell file (light pink) south-east, the boundary unit (blue), sequencer
(purple) and rate unit (brown) east and north, the interfaces (cyan) at the north and south edges.

## Targets and results

The figures come from commit 8c06bbb (RTL, frozen) with the flow of commit 6ef0d5e (run `a1`,
runs/a1-route.rst) and the ECO of commit 7de3b17 (run `a1e`, runs/a1e-eco.rst), from the whole
sign-off run of run `a1e` on the routed and extracted layout unless another run is named. The ECO
changed eight clock buffers to SLVT and no wire, so the layout is run `a1`'s.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup at SS (5% OCV, 31 ps) | no negative slack | +12.5 ps | `a1e` |
| hold at FF, func and shift | no negative slack | +6.1 ps | `a1e` |
| 8-user evaluation, steady state | at most 550 cycles | 509 cycles | bench `+test=workload` |
| two-candidate extension of a 7-user prefix | at most 286 cycles | 258 cycles | bench `+test=workload` |
| testbench against the model | every run passes | 12 of 12 runs | `make bench` |
| gate-level simulation | every run passes | passes on the synthesised and final netlists | `a1e` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `make mutants` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | `make coverage` |
| cells | about 50,000 | 132,660 at LANES 4 | `place-750` synthesis (runs/synth-sizing.rst) |
| utilisation | 50% to 54% on the final database | 52.18% | `a1e` |
| skew within clk | at most 80 ps | 67.0 ps at SS | `a1e` |
| register clock pin transition at TT | at most 60 ps | 23.2 ps | `a1e` |
| hold buffers | under 8% of cell area | 2.67% | `a1e` |
| SLVT share | at most 35% | 6.26% | `a1e` |
| transitions | 250 ps data | worst 240.6 ps at SS, every port buffered | `a1e` |
| static IR drop | at most 3% | 2.46% VSS, 1.87% VDD | `a1e` |
| idle standard-cell power against the workload's, TT | at most 15% | 13.89% | `a1e` |
| scan shift through all 12 chains | 0 failing | 0 failing | `a1e` |
| LVS | pass | pass | `a1e` |
| DRC | pass | pass on 105 of 522 windows | `a1e` |
| detailed routing | no violation | 0 violations, 0 opens, 0 shorts | `a1e` |
| RTL against the final netlist (`rtl`) | pass | pass (1 of 52,107 points on random cycles); `a1e` left 279 registers and 64 SRAM inputs unmatched | `a2` |
| sign-off | SIGNOFF PASS | not signed off; `a1e` ended SIGNOFF OPEN on `rtl`, and A0 (run `a2e`) has no whole sign-off run yet | `a1e` |

## State

Closed: the specification, the reference model, the full-size RTL at its throughput, the
testbench with mutants and coverage, the constraints of both modes, placement on the designed
floorplan, the clock tree with the root clock gates at the clk pin and the SRAMs on leaf buffers
of their own, routing without violations, the power grid (static drop within 3%), hold,
transitions, utilisation and LVS (runs/a0-route.rst, runs/a1-route.rst), and setup and clock skew
after the ECO (runs/a1e-eco.rst). The whole sign-off run of run `a1e` ends `SIGNOFF OPEN`: every
check passes but `rtl`, and its figures are recorded in runs/signoff.csv.

RTL freeze: commit 8c06bbb. The clock tree, routing and ECO runs called for no RTL change.

Run `a2` (the default `FLOW_VARIANT`) maps the register arrays to flip-flops before the memory
pass (`flow/array_map.tcl`), and its final netlist passes `rtl`, which runs `a0` to `a1e` had left
open, so `signoff/pending` is empty. It is routed and streamed to GDS (runs/a2-route.rst): the
clock-tree stage balanced the tree by threshold swaps (skew at SS on estimated wires 118.5 to
72.7 ps), the grid's M3 pads are obstructions to both routers, and detailed routing took 1 h 38 min
and left 29 violations for the ECO. Read with extracted parasitics, run `a2` has -19.9 ps of setup
slack at SS, +1.0 ps of hold slack and 82.9 ps of clock skew at SS before its ECO.

Open: the ECO of run `a2` (run `a2e`, runs/a2e-eco.rst). Its threshold swaps took the skew at SS
from 82.9 to 67.9 ps and setup from -19.9 to +5.1 ps, and it added 31 hold buffers, but its
incremental detailed routing stopped on a pin without access point (DRT-1231), and the retry, which
found the pin, routed as if the whole design had lost its wires, and was stopped. New and resized
ECO cells now keep a free site on either side, which has not yet been run through routing. Still to
come after it: the whole sign-off of A0, the B0 revision (`make b0`, whose script is written and has
not yet run on A0's final database), the views of both revisions and release 1.0. The design is not
signed off, and the targets table above still gives run `a1e`'s figures. The design is about 2.7
times the requirements' 50,000 cells at every lane count (runs/synth-sizing.rst). Four lanes are
kept because three cannot meet the 550-cycle limit.

## Building

The project needs the installed EDA tools (OpenROAD, Yosys with read_slang, Verilator, Icarus,
KLayout, and OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform) and the sign-off
command `signoff`, which is the project's sign-off: only `SIGNOFF PASS` from it signs the design
off. The project's own checks (`scripts/`, described in `doc/checks.rst`) cover the targets that
`signoff` does not measure.

The test command is `make ci`, which `.ci/run` calls after installing what a fresh machine
lacks. It runs the flow through global placement (which stops on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected supply), and beside it
`signoff run --only lock,design,bench,mutants,coverage`, the four-state reset simulation and the
cell-file row check. Once the flow has placed, `signoff run --early` on the placed database runs
beside the floorplan and scan check. The steps in the background write their logs to `build/ci`,
and every log is printed before the count of failed steps.

CI time is that of the flow and of `signoff run --early` after it, against an aim of 20 minutes.
A clean clone of commit 0e2149c took 11.3 minutes (0 steps failed), with the machine otherwise
running one clock-tree stage. Beside heavier load (load average 6 to 9 of the 15 cores) and with the
flow held to 4 threads and each `signoff` run to 3, the steps in sequence took 19.7 minutes and side
by side 23.2, because the flow itself slowed from 14.4 to 20.0 minutes.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, each after the one before it; each stage saves its database under `build/flow` and is rebuilt only when the content of its inputs changes. The stages run on 8 threads (`NUM_CORES`), routing and the final stage on 12 (`ROUTE_CORES`); results repeat exactly only at the same counts. Before detailed routing, `make route` checks that memory and swap together reach `ROUTE_MEMORY_GB` (76 GB) and otherwise stops with a message saying what is needed (`scripts/route_memory.sh`, seen to stop on a 47 GB machine without swap by `make route-memory`). Detailed routing of run `a2` on 12 threads took 1 h 38 min, with 71.2 GB of memory and swap in use at the peak, so this machine of 47 GB needs about 30 GB of swap space (runs/a2-route.rst) |
| `make eco` | an ECO on the routed database of the revision (`FLOW_VARIANT`), written as the revision with `e` appended (`flow/eco.tcl`). Threshold swaps come first, since a cell's R, L and SL flavours share one layout: clock buffers until the skew at SS is 70 ps or less, then the data cells of paths with under 5 ps of setup slack. Only a violation that the swaps leave, or a net in the router's last violation report, brings slew, setup and hold repair with new cells, legalisation of the touched cells only, rerouting of their nets and of the nets with a routing violation, and fill. The first session writes the database with those nets unrouted, and detailed routing runs in OpenROAD sessions of its own (`flow/eco_route.tcl`): a session that stops on a pin without access point (DRT-1231) names the pin's net, and the next one starts again from the unrouted database with that net's wires removed too, at most five sessions in all. The final report and the GDS follow |
| `make bench`, `make mutants`, `make coverage` | the testbench, mutation and coverage runs through `signoff` |
| `make model` | regenerates the scenario vectors from the reference model, replays them and checks the planned schedule |
| `make lanes` | the cell count at LANES 3, 4 and 5 |
| `make xcheck`, `make docs` | the four-state reset simulation, and a check of the documents |
| `make rangecheck` | the testbench's runs with a check bound into the cell file that stops on any access past the last row of a column, and that check seen to fail on a bad write and a bad read (`tb/cell_file_bounds.sv`) |
| `make b0` | revision B0: an ECO of A0's routed database to B0's limits (`flow/b0_eco.tcl`, constraints `constraints/qrd_b0_*.sdc`): pins over 180 ps and hold endpoints under the 10 ps uncertainty are found by query and fixed by resizing first and new buffers where that is not enough; only new and resized cells are legalised and only their nets rerouted, in routing sessions of their own as in `make eco`; the clock tree and macros are held. Then fill, the final report and the GDS in `build/flow/results/asap7/qrd/b0` |
| `make signoff` | the flow to GDS, then the whole sign-off of A0 (`signoff/qrd.toml`) with the project's own checks beside it, while B0 is built on A0's routed database and signed off (`signoff/qrd_b0.toml`) with its own checks; `make signoff ECO=1` runs the ECO first and signs off its revision as A0, and `RECORD=1` writes each run's figures to `runs/signoff.csv`. `make signoff-a0` and `make signoff-b0` run one revision (`make own-checks` runs the checks alone) |
| `make views` | the hand-off views of both revisions (GDS, LEF abstract, Liberty at SS, TT and FF, SPEF at each corner, netlist, standalone SDC of each mode, pin order) in `build/views`; see `doc/integration.rst` |

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the schedule, the units, memories,
  clocking, floorplan, power grid and the derived sizes and margins.
- `doc/interface.rst`: ports, formats, register map and ordering rules.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs/runs.rst`) and a record of each run that decided something.
