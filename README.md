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

The routed design of A0 (run `a5e` of the release 1.2 build, 179.2 x 286.72 um), drawn by
`scripts/layout_dump.tcl` and `scripts/layout_image.py`: channel banks in the two west columns
with the stacker (green) and the channel loader (cyan) between them, prefix banks on the east edge,
xbuf (orange) west and north-west of the lanes (red flops, pink logic), the cell file (light pink)
south-east of them, the boundary unit (blue) east, the sequencer (purple) and rate unit (brown)
north and north-east, and the other interfaces (cyan) at the north-east and south-east corners.

## Targets and results

Release 1.2 signs off both revisions of the RTL of commit 213bec5. Both columns come from one
uninterrupted `make signoff ECO=1 RECORD=1` with `build/` linked to an empty folder, on a machine
with 47 GiB of memory and no swap (below, and runs/release-1.2.rst): A0 is run
`a5e` (the flow of run `a5` from RTL to GDS, and A0's ECO of it), B0 is run `b0` (B0's ECO of
`a5e`'s routed database). Each figure comes from the whole sign-off run of its revision (`signoff
run signoff/qrd.toml -D rev=a5e --record`, `signoff run signoff/qrd_b0.toml -D base=a5e --record`)
on the routed and extracted layout, with the project's own checks beside it, and is recorded in
runs/signoff.csv. `make signoff` with no options (the ECO is on unless `ECO=0`) in a clean clone of
commit 0f6c52a built the same A0 and signed it off with every figure equal to those below; its B0
had passed its ECO with the same changes when the record was written, and its sign-off had not
ended (runs/release-1.2.rst, "Repeat").

| Target | Limit | A0, run `a5e` | B0, run `b0` |
|---|---|---|---|
| clk setup at SS (5% OCV, 31 ps) | no negative slack | +5.7 ps | +15.7 ps |
| hold at SS, TT and FF, func and shift | no negative slack, with 5 ps (A0) or 10 ps (B0) of uncertainty | +7.1 ps (FF; +14.0 TT, +22.3 SS) | +3.7 ps (FF; +12.1 TT, +18.6 SS) |
| 8-user evaluation, steady state | at most 550 cycles | 509 cycles | 509 cycles (the same RTL) |
| two-candidate extension of a 7-user prefix | at most 286 cycles | 258 cycles | 258 cycles (the same RTL) |
| testbench against the model | every run passes | 12 of 12 runs | 12 of 12 runs |
| gate-level simulation | every run passes | passes on the synthesised and final netlists | passes on the synthesised and final netlists |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | 99.5% of lines, 98.5% of branches |
| cells | about 50,000 | 131,985 synthesised (119,517 without buffers and ties) | the same netlist, 437 cells added by the ECO |
| utilisation | 50% to 54% on the final database | 51.79% | 51.95% |
| skew within clk | at most 80 ps | 70.0 ps at SS, 64.7 at TT, 64.8 at FF (own check); 55.3 ps (sign-off's figure) | 71.9 ps at SS, 66.9 at TT, 66.8 at FF (own check); 56.6 ps (sign-off's figure) |
| port skew at FF (sign-off's port budgets) | at most 50.9 ps | 37.0 ps | 38.4 ps |
| register clock pin transition at TT | at most 60 ps | 41.6 ps | 41.6 ps |
| hold buffers | under 8% of cell area | 2.74% | 2.75% |
| SLVT share | at most 35% | 3.65% | 3.69% |
| data transitions | at most 250 ps (A0), 180 ps (B0) | worst 224.9 ps at FF, 0 pins over | worst 170.1 ps at SS, 0 pins over |
| static IR drop | at most 3% | 2.38% VSS, 1.65% VDD | 2.38% VSS, 1.67% VDD |
| idle standard-cell power against the workload's, TT | at most 15% | 12.89% | 12.85% |
| power, workload at TT | reported | 123.1 mW | 123.3 mW |
| scan shift through all 12 chains | 0 failing | 0 failing | 0 failing |
| LVS | pass | pass | pass |
| DRC | pass | pass on 105 of 522 windows | pass on 105 of 522 windows |
| detailed routing | no violation | 0 violations, 0 opens, 0 shorts; the flow's own route 0 after pass 5 | 0 violations, 0 opens, 0 shorts |
| RTL against the final netlist (`rtl`) | pass | pass (1 of 52,143 points on random cycles, u_rate.noise[13]) | pass (the same point on random cycles) |
| B0 frozen against A0 (ports, logic, clock tree, pins, pin order, outline) | no change | | no change (`frozen`); no clock-tree cell or macro changed or moved and 0 of 725 clock nets with other wires (own check `frozen_tree`) |
| instances moved by the B0 ECO | at most 3% | | 15 (0.011% of the synthesised cells); 437 added, 39 resized (4 by threshold swaps on the routed wires), 825 nets rerouted |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; n/a: frozen, antenna, rebuilt, levels, faults, record) | **SIGNOFF PASS** (29 passed; n/a: antenna, rebuilt, levels, faults, record) |

## Release 1.2

Release 1.2 repairs four faults of the RTL of release 1.1 (commit b4995dd, whose README and
runs/release-1.1.rst record that release) and lays the design out again from the repaired RTL
with the flow, constraints and ECO scripts of release 1.1 unchanged. Each repair has a testbench
run that fails on the RTL before it and passes after it (runs/rtl-repairs.rst):

- A job that started in the cycle in which the boundary or lane stream moved on lost its first
  slot, so the engine hung or returned a wrong result with status OK. The job now starts after
  the slots that both streams hold in the next cycle (`make job-starts`, the `gaps` and `queued`
  runs at 4 and 3 lanes).
- STATUS.BUSY read 0 for one clk cycle while a job moved from the queue into the array. The
  sequencer now registers busy together with the queue (the `busy` run).
- After an `hresetn`, the counters read their value from before it for up to 15 hclk cycles. Their
  crossing now runs through the register reset (the `counters` run).
- A STATUS read could show bits from two different engine cycles (LOAD_FULL without LOAD_BAD after
  a discarded load). STATUS now takes a word only when two successive synchronised samples agree,
  within the documented 4 hclk cycles (`make status-skew`).

Every ECO and flow script of release 1.1 is used by this build, so none is kept outside it.

The build (runs/release-1.2.rst): `make signoff ECO=1 RECORD=1` in the project's checkout at commit
00302d6 (RTL, constraints, flow and ECO scripts as at 213bec5), with `build/` linked to an empty
folder on a machine with 47 GiB of memory and no swap. It ran without a break from 14:11.
The testbench commits 1f947be and 5023aa9 landed in the checkout during the flow, before A0's
sign-off read `design.json` and the testbench. Testbench builds and runs, and one CI rehearsal,
ran beside the flow and A0's ECO, so those stage times are longer than the machine needs alone.

| Stage | Time | Peak memory in use |
|---|---|---|
| the flow of run `a5`, synthesis to GDS | 2 h 37 min (clock tree 46 min, detailed routing 1 h 01 min on 12 threads, 0 violations after pass 5) | 34.7 GiB (detailed routing) |
| A0's ECO (`a5e`): sign-off's extraction, first session (17 threshold swaps, 1 hold buffer), one routing session with no DRT-1231, 0 swaps on the routed wires, GDS | 1 h 27 min | 34.4 GiB |
| A0's sign-off with the own checks | 31 min | 27.3 GiB |
| B0's ECO (`b0`): first session (437 cells added, 35 resized, 15 moved), one routing session with the clock wires held, 4 threshold swaps on the routed wires, GDS | 47 min | 35.3 GiB |
| B0's sign-off with the own checks | 21 min, and the own clock skew after it | 36.5 GiB |
| the whole command | 5 h 51 min, exit 0 | 36.5 GiB of memory in use, 0 swap |

## State

Release 1.2 is signed off: A0 (run `a5e`) and B0 (run `b0`) each ended `SIGNOFF PASS` in the
whole sign-off run of the build with `signoff/pending` empty, and the project's own checks passed
beside each (utilisation, clock skew, hold buffers, SLVT share, idle power, scan shift, four-state
reset, and for B0 the frozen clock tree, macros and clock wires). Their figures are recorded in
runs/signoff.csv.

RTL freeze: commit 213bec5 (the four repairs above on the RTL frozen at 8c06bbb).

Open:

- The design is about 2.6 times the requirements' 50,000 cells (runs/synth-sizing.rst). Four lanes
  are kept because three cannot meet the 550-cycle limit.
- Sign-off's DRC deck runs on 105 of the die's 522 windows; the rest are not checked by it.
- The clock tree's imbalance on sign-off's extraction is still taken to 70 ps by threshold swaps in
  A0's ECO; the structural fix for the channel stream's leaf buffer is a probe
  (runs/a5-closure.rst).
- The flow's extraction puts the clock about 100 ps earlier than sign-off's, so A0's ECO runs
  `signoff run --only parasitics` twice (8 min each) to time the database as sign-off does.
- STATUS coherence rests on no engine state lasting close to one hclk cycle, which holds for the
  specification's two clock periods (runs/rtl-repairs.rst). A store's bank has no fixed bound from
  delivery to valid (runs/store-completion.rst).
- `make views` and `signoff run --release` were not run on release 1.2.

## Building

The project needs the installed EDA tools (OpenROAD, Yosys with read_slang, Verilator, Icarus,
KLayout, and OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform) and the sign-off
command `signoff`, which is the project's sign-off: only `SIGNOFF PASS` from it signs the design
off. The project's own checks (`scripts/`, described in `doc/checks.rst`) cover the targets that
`signoff` does not measure.

The test command is `make ci`, which `.ci/run` calls after installing what a fresh machine
lacks. It runs the flow through global placement (which stops on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected supply), and beside it
`signoff run --only lock,design,bench,mutants,coverage`, the four-state reset simulation, the
cell-file row check, the STATUS coherence runs and the job-start runs. Once the flow has placed, `signoff run --early` on
the placed database runs beside the floorplan and scan check. The steps in the background write
their logs to `build/ci`, and every log is printed before the count of failed steps.

CI time is that of the flow and of `signoff run --early` after it, against an aim of 20 minutes.
A clean clone of commit 5023aa9 with an empty HOME took 16 minutes (0 steps failed), beside A0's
ECO of the release 1.2 build (load average 10 to 12 of the 15 cores). The job-start runs take
about 6.5 minutes and the STATUS coherence runs about 1.5 minutes of it, in the background.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, each after the one before it; each stage saves its database under `build/flow` and is rebuilt only when the content of its inputs changes. The stages run on 8 threads (`NUM_CORES`), routing and the final stage on 12 (`ROUTE_CORES`); results repeat exactly only at the same counts. Before detailed routing, `make route` checks that the machine's memory, swap not counted, reaches `ROUTE_MEMORY_GB` (42 GB) and otherwise stops with a message saying what is needed (`scripts/route_memory.sh`, seen to stop on 31 GB of memory with 24 GB of swap by `make route-memory`). In release 1.2's build, detailed routing took 1 h 01 min on 12 threads and peaked at 35.9 GB, and the whole `make signoff ECO=1 RECORD=1` peaked at 36.5 GiB of memory in use with no swap (runs/release-1.2.rst); 42 GiB leaves a margin over that peak. |
| `make eco` | an ECO on the routed database of the revision (`FLOW_VARIANT`), written as the revision with `e` appended (`flow/eco.tcl`). Threshold swaps come first, since a cell's R, L and SL flavours share one layout: clock buffers until the skew at SS is 70 ps or less (a slower swap may cost hold down to 15 ps below zero), then the data cells of paths with under 5 ps of setup slack. The ECO times the database with sign-off's own extraction of it (`signoff run --only parasitics`, 8 min), and between the clock and the setup swaps moves the mean clock arrival towards the port registers until each is within 40 ps of it at both corners (`flow/port_skew.tcl`). Only a violation that the swaps leave, hold slack under 5 ps, or a net in the router's last violation report, brings slew, setup and hold repair with new cells, legalisation of the touched cells only, rerouting of their nets and of the nets with a routing violation, and fill. The first session writes the database with those nets unrouted, and detailed routing runs in OpenROAD sessions of its own (`flow/eco_route.tcl`), which first remove the wires of every net that meets a pin away from the pin's access points (`flow/pin_contacts.tcl`); a session that still stops on a pin without access point (DRT-1231) names the pin's net, and the next one starts again from the unrouted database with that net's wires removed too, at most five sessions in all. The final report and the GDS follow; then, with sign-off's extraction of the routed ECO, threshold swaps for hold and setup (`flow/eco_swaps.tcl`), and the final report and GDS again |
| `make bench`, `make mutants`, `make coverage` | the testbench, mutation and coverage runs through `signoff` |
| `make model` | regenerates the scenario vectors from the reference model, replays them and checks the planned schedule |
| `make lanes` | the cell count at LANES 3, 4 and 5 |
| `make xcheck`, `make docs` | the four-state reset simulation, and a check of the documents |
| `make rangecheck` | the testbench's runs with a check bound into the cell file that stops on any access past the last row of a column, and that check seen to fail on a bad write and a bad read (`tb/cell_file_bounds.sv`) |
| `make status-skew` | the STATUS coherence run with a checker bound into the register block, with and without a model of unequal arrival and late resolution in the status synchroniser, and that check seen to fail on a STATUS word taken without two agreeing samples (`tb/status_skew.sv`) |
| `make job-starts` | the testbench built at 4 and at 3 lanes, each running the `gaps` and `queued` runs: a second job of each mode offered at every gap from 0 to 700 cycles after the first, and jobs of one mode queued behind held results (about 6.5 minutes, most of it the two builds) |
| `make b0` | revision B0: an ECO of A0's routed database to B0's limits (`flow/b0_eco.tcl`, constraints `constraints/qrd_b0_*.sdc`): pins over 180 ps and hold endpoints under the 10 ps uncertainty are found by query and fixed by resizing first and new buffers where that is not enough; only new and resized cells are legalised and only their nets rerouted, in routing sessions of their own as in `make eco`; the clock tree and macros are held, and the clock nets keep A0's wires (held as FIXED wires while B0 routes, `flow/hold_clock_wires.tcl`). On the routed and extracted wires, threshold swaps alone (`flow/b0_eco_swaps.tcl`, no wire or cell moves) then take every pin to 5 ps under its transition limit and every path to 5 ps of setup slack where a data cell has a faster twin. Then the final report and the GDS in `build/flow/results/asap7/qrd/b0` |
| `make signoff` | the flow to GDS and A0's ECO of it (`make eco`), then the whole sign-off of A0, the ECO's revision (`signoff/qrd.toml`), with the project's own checks beside it, and after it B0, built on A0's routed database and signed off (`signoff/qrd_b0.toml`) with its own checks. `ECO=0` signs off the flow's routed database as A0 without the ECO: in release 1.2's build that database (run `a5`) misses setup at SS by 3.2 ps on sign-off's extraction (runs/release-1.2.rst), so only the default signs off. `RECORD=1` writes each run's figures to `runs/signoff.csv`. `make signoff-a0` and `make signoff-b0` run one revision (`make own-checks` runs the checks alone) |
| `make views` | the hand-off views of both revisions (GDS, LEF abstract, Liberty at SS, TT and FF, SPEF at each corner, netlist, standalone SDC of each mode, pin order) in `build/views`; see `doc/integration.rst` |

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the schedule, the units, memories,
  clocking, floorplan, power grid and the derived sizes and margins.
- `doc/interface.rst`: ports, formats, register map and ordering rules.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs/runs.rst`) and a record of each run that decided something.
