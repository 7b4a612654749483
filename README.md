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

The routed design of run `a1` (179.2 x 286.72 um): channel banks in the two west columns,
prefix banks on the east edge, xbuf (orange) and stacker (green) west of the lanes (red flops,
pink logic), the cell file (light pink) south-east, the boundary unit (blue), sequencer (purple)
and rate unit (brown) east and north, the interfaces (cyan) at the north and south edges.

## Targets and results

The figures come from commit 8c06bbb (RTL, frozen) with the flow of commit 6ef0d5e, run `a1`
(runs/a1-route.rst), on the routed and extracted layout unless another run is named. Run `a1` was
signed off in groups of checks run side by side (`signoff run --only`), not in one whole run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup at SS (5% OCV, 31 ps) | no negative slack | -10.6 ps, 2 endpoints, -12.5 ps in all | `a1` |
| hold at FF, func and shift | no negative slack | +0.8 ps | `a1` |
| 8-user evaluation, steady state | at most 550 cycles | 509 cycles | bench `+test=workload` |
| two-candidate extension of a 7-user prefix | at most 286 cycles | 258 cycles | bench `+test=workload` |
| testbench against the model | every run passes | 12 of 12 runs | `make bench` |
| gate-level simulation | every run passes | passes on the synthesised and final netlists | `a1` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `make mutants` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | `make coverage` |
| cells | about 50,000 | 132,660 at LANES 4 | `place-750` synthesis (runs/synth-sizing.rst) |
| utilisation | 50% to 54% on the final database | 52.18% | `a1` |
| skew within clk | at most 80 ps | 93.2 ps at SS, 76.9 at TT, 67.8 at FF | `a1` |
| register clock pin transition at TT | at most 60 ps | 29.7 ps; the `clocks` check of run `a1` had not ended at this commit | `a0` |
| hold buffers | under 8% of cell area | 2.67% | `a1` |
| SLVT share | at most 35% | 6.25% | `a1` |
| transitions | 250 ps data | worst 240.6 ps at SS, every port buffered | `a1` |
| static IR drop | at most 3% | 2.46% VSS, 1.87% VDD | `a1` |
| idle standard-cell power against the workload's, TT | at most 15% | 14.05% (9.09 mW idle); not measured on run `a1` yet | `a0` |
| scan shift through all 12 chains | 0 failing | 0 failing | `a1` |
| LVS | pass | pass | `a1` |
| DRC | pass | pass on 105 of 522 windows | `a1` |
| detailed routing | no violation | 0 violations; sign-off's `routing` check of run `a1` had not ended at this commit | `a1` |
| RTL against the final netlist (`rtl`) | pass | 279 registers and 64 SRAM inputs unmatched, cause found | `a1` |
| sign-off | SIGNOFF PASS | not signed off; open items in `signoff/pending` | `a1` |

## State

Closed: the specification, the reference model, the full-size RTL at its throughput, the
testbench with mutants and coverage, the constraints of both modes, placement on the designed
floorplan, the clock tree with the root clock gates at the clk pin and the SRAMs on leaf buffers
of their own, routing without violations, the power grid (static drop within 3%), hold,
transitions, utilisation and LVS (runs/a0-route.rst, runs/a1-route.rst).

RTL freeze: commit 8c06bbb. The clock tree and routing runs called for no RTL change.

Open: every check listed in `signoff/pending` with its figure, and the B0 revision. The design is
not signed off. Two setup endpoints miss by up to 10.6 ps, which the ECO stage (`make eco`) is
written for but has not yet run on run `a1`. The `rtl` check pairs some flip-flops with the wrong
RTL elements because synthesis widens the memories that it infers from unpacked arrays. The
design is about 2.7 times the requirements' 50,000 cells at every lane count
(runs/synth-sizing.rst). Four lanes are kept because three cannot meet the 550-cycle limit.

## Building

The project needs the installed EDA tools (OpenROAD, Yosys with read_slang, Verilator, Icarus,
KLayout, and OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform) and the sign-off
command `signoff`, which is the project's sign-off: only `SIGNOFF PASS` from it signs the design
off. The project's own checks (`scripts/`, described in `doc/checks.rst`) cover the targets that
`signoff` does not measure.

The test command is `make ci`, which `.ci/run` calls after installing what a fresh machine
lacks. It runs `signoff run --only lock,design,bench,mutants,coverage` beside the flow through global
placement (which stops on a constraint that matches nothing, an unconstrained endpoint, an illegal
macro or an unconnected supply), then `signoff run --early` on the placed database, the floorplan
and scan check, the four-state reset simulation and the cell-file row check. It took 34 minutes in a clean clone on this machine, most of it
synthesis and global placement, against an aim of 20 minutes.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage; each stage saves its database under `build/flow` and is rebuilt only when the content of its inputs changes. The stages run on 8 threads (`NUM_CORES`), routing and the final stage on 12 (`ROUTE_CORES`); results repeat exactly only at the same counts. Detailed routing of run `a1` on 12 threads took 2 h 44 min and peaked at 47.7 GB, beyond the machine's 47 GB, so the machine needs swap space (about 20 GB of it was in use) |
| `make eco` | an ECO on the routed database of the revision (`FLOW_VARIANT`), written as the revision with `e` appended (`flow/eco.tcl`). Threshold swaps come first, since a cell's R, L and SL flavours share one layout: clock buffers until the skew at SS is 70 ps or less, then the data cells of paths with under 5 ps of setup slack. Only a violation that the swaps leave brings slew, setup and hold repair with new cells, legalisation of the touched cells only, rerouting of their nets and fill. The final report and the GDS follow |
| `make bench`, `make mutants`, `make coverage` | the testbench, mutation and coverage runs through `signoff` |
| `make model` | regenerates the scenario vectors from the reference model, replays them and checks the planned schedule |
| `make lanes` | the cell count at LANES 3, 4 and 5 |
| `make xcheck`, `make docs` | the four-state reset simulation, and a check of the documents |
| `make rangecheck` | the testbench's runs with a check bound into the cell file that stops on any access past the last row of a column, and that check seen to fail on a bad write and a bad read (`tb/cell_file_bounds.sv`) |
| `make signoff` | the flow to GDS, then the whole sign-off of the routed database with the project's own checks beside it; `make signoff ECO=1` runs the ECO first and signs off its revision (`make own-checks` alone runs the checks) |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC) in `build/views` |

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the schedule, the units, memories,
  clocking, floorplan, power grid and the derived sizes and margins.
- `doc/interface.rst`: ports, formats, register map and ordering rules.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs/runs.rst`) and a record of each run that decided something.
