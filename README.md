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

The routed design of run `a5e` of the release 1.1 build (179.2 x 286.72 um, A0 after its ECO),
drawn by `scripts/layout_dump.tcl` and `scripts/layout_image.py`: channel banks in the two west
columns with the stacker (green) and the channel loader (cyan) between them, prefix banks on the
east edge, xbuf (orange) west and north-west of the lanes (red flops, pink logic), the cell file
(light pink) south-east of them, the boundary unit (blue) east, the sequencer (purple) and rate unit
(brown) north and north-east, and the other interfaces (cyan) at the north-east and south-east
corners. The picture of release 1.0's run `a2e` is in its commit.

## Targets and results

Release 1.1 signs off both revisions. Both columns come from one uninterrupted `make signoff
ECO=1 RECORD=1` in a clean checkout of commit fe39cce with `build/` linked to an empty folder, on a
machine with 47 GiB of memory and no swap (runs/release-1.1.rst): A0 is run `a5e` (the flow of run
`a5` from RTL to GDS, and A0's ECO of it), B0 is run `b0` (B0's ECO of `a5e`'s routed database).
Each figure comes from the whole sign-off run of its revision (`signoff run signoff/qrd.toml -D
rev=a5e --record`, `signoff run signoff/qrd_b0.toml -D base=a5e --record`) on the routed and
extracted layout, with the project's own checks beside it, and is recorded in runs/signoff.csv.
Release 1.0's table is under Release 1.0 below.

| Target | Limit | A0, run `a5e` | B0, run `b0` |
|---|---|---|---|
| clk setup at SS (5% OCV, 31 ps) | no negative slack | +19.6 ps | +13.1 ps |
| hold at SS, TT and FF, func and shift | no negative slack, with 5 ps (A0) or 10 ps (B0) of uncertainty | +4.2 ps (TT; +5.1 SS, +5.3 FF) | +3.8 ps (TT; +5.2 SS, +4.4 FF) |
| 8-user evaluation, steady state | at most 550 cycles | 509 cycles | 509 cycles (the same RTL) |
| two-candidate extension of a 7-user prefix | at most 286 cycles | 258 cycles | 258 cycles (the same RTL) |
| testbench against the model | every run passes | 12 of 12 runs | 12 of 12 runs |
| gate-level simulation | every run passes | passes on the synthesised and final netlists | passes on the synthesised and final netlists |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | 99.5% of lines, 98.5% of branches |
| cells | about 50,000 | 131,677 synthesised (119,270 without buffers and ties) | the same netlist, 399 cells added by the ECO |
| utilisation | 50% to 54% on the final database | 51.41% | 51.55% |
| skew within clk | at most 80 ps | 73.1 ps at FF, 70.0 at SS, 66.8 at TT (own check); 64.0 ps (sign-off's figure) | 73.6 ps at FF, 70.3 at SS, 67.4 at TT (own check); 64.3 ps (sign-off's figure) |
| port skew at FF (sign-off's port budgets) | at most 50.9 ps | 44.3 ps | 44.7 ps |
| register clock pin transition at TT | at most 60 ps | 40.4 ps | 40.4 ps |
| hold buffers | under 8% of cell area | 2.55% | 2.55% |
| SLVT share | at most 35% | 5.53% | 5.57% |
| data transitions | at most 250 ps (A0), 180 ps (B0) | worst 220.7 ps at SS, 0 pins over | worst 173.9 ps at SS, 0 pins over |
| static IR drop | at most 3% | 2.58% VSS, 1.62% VDD | 2.58% VSS, 1.62% VDD |
| idle standard-cell power against the workload's, TT | at most 15% | 13.02% | 12.99% |
| power, workload at TT | reported | 122.9 mW | 123.1 mW |
| scan shift through all 12 chains | 0 failing | 0 failing | 0 failing |
| LVS | pass | pass | pass |
| DRC | pass | pass on 105 of 522 windows | pass on 105 of 522 windows |
| detailed routing | no violation | 0 violations, 0 opens, 0 shorts; the flow's own route 0 after pass 4 | 0 violations, 0 opens, 0 shorts |
| RTL against the final netlist (`rtl`) | pass | pass (1 of 52,107 points on random cycles, u_rate.noise[13]) | pass (the same point on random cycles) |
| B0 frozen against A0 (ports, logic, clock tree, pins, pin order, outline) | no change | | no change (`frozen`); no clock-tree cell or macro changed or moved and 0 of 728 clock nets with other wires (own check `frozen_tree`) |
| instances moved by the B0 ECO | at most 3% | | 24 (0.018% of the synthesised cells); 399 added, 45 resized, 1,627 nets rerouted |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; n/a: frozen, antenna, rebuilt, levels, faults, record) | **SIGNOFF PASS** (29 passed; n/a: antenna, rebuilt, levels, faults, record) |
| release bars (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS** (29 passed, `record` among them; n/a: frozen, antenna, rebuilt, levels, faults) | **SIGNOFF PASS** (30 passed, `record` among them; n/a: antenna, rebuilt, levels, faults) |

## Release 1.1

Release 1.1 is the commit that adds runs/release-1.1.rst: the RTL, constraints, flow and sign-off
configurations of commit fe39cce, unchanged, with the figures of their build in runs/signoff.csv
(`make signoff ECO=1 RECORD=1` at fe39cce wrote them; later commits that change only records and
documents keep them). The RTL (frozen at 8c06bbb), the locked limits and every target are those of
release 1.0. What changed against release 1.0, each at its cause:

- Power grid: the rails reach the M8 and M9 mesh through M7 straps of 0.16 um every 5.4 um (VSS and
  VDD in turn) in place of 0.544 um every 21.6 um a net, so each via stack leaves pads of 0.1 um
  rather than 0.5 um on M3 to M6, and the M3 obstructions under the straps are gone. Widths,
  pitches and cuts are derived in doc/spec.rst from the drop budget and the routing capacity each
  layer gives up; the drop on the placed database of run `a2` went from 1.78% to 1.30% on VDD and
  stayed at 2.2% on VSS, which the unchanged mesh sets (`make drop-placed`, runs/a3-grid.rst).
- Router memory: the router keeps the data of every routing window of a batch until the batch ends,
  so its memory follows the number of windows, not the thread count (the same 32 GB at 4 and 8
  threads, a third of it from the rails' vias between M1 and M2, one via of up to 4,917 cuts for
  each row). Those vias are now four cuts every 1.08 um (`flow/rail_vias.tcl`, runs/a3-grid.rst).
- The flow's own detailed routing ends at 0 violations, and A0's ECO moves no cell to clear a
  routing violation.
- DRT-1231: the router may join the long M2 body of SDFHx1's SE, SI or D pin with a wire away from
  the pin's access points, and a later session's routing window that holds the join but none of the
  access points stops (runs/a4-build.rst). An ECO's routing session now routes those nets again
  first (`flow/pin_contacts.tcl`). The retry loop stays as a guard.
- Pins: every signal pin has a fixed place by script, in bit order at 0.192 um, each group facing
  its unit, and clk at the point of the south edge nearest the centre of its sinks (doc/pins.rst,
  doc/spec.rst, doc/integration.rst).
- Clock tree: clusters of at most 25 um and a buffer every 40 um, and a register that the builder
  hangs on a trunk buffer moves to the nearest leaf below it (`flow/post_cts.tcl`): skew at SS on
  estimated wires after the tree's swaps 60.0 ps, against 118.5 ps before swaps and 72.7 ps after
  them in run `a2` (runs/a3-grid.rst, runs/a4-build.rst).
- A0's ECO times the routed database with sign-off's own extraction (`signoff run --only
  parasitics`), on which the clock arrives about 100 ps later than on the flow's. It balances the
  skew at SS to 70 ps by threshold swaps, moves the mean clock arrival towards the port registers
  (`flow/port_skew.tcl`), and after its routing makes threshold swaps for hold and setup on the
  routed wires with sign-off's extraction of them (`flow/eco_swaps.tcl`, runs/a5-closure.rst).
- B0 holds the clock nets' wires during its routing sessions (`flow/hold_clock_wires.tcl`): each
  clock net's wire is re-encoded with every path of type FIXED, which the router neither rips up
  nor reroutes but checks the new wires against, and afterwards as ROUTED again, with the shapes
  compared before and after. The own check `frozen_tree` fails on a clock net whose wires changed.
- `make signoff` signs A0 off before it builds B0, so that A0's sign-off no longer runs beside B0's
  routing, and the memory check before detailed routing counts memory without swap.
- The changed plan was reviewed before any run on it (doc/design_review.rst, G1 to G9).

The release build (runs/release-1.1.rst): a clean checkout of fe39cce, `build/` linked to an empty
folder outside it, `make signoff ECO=1 RECORD=1` on a machine with 47 GiB of memory and no swap
(`free -g` at the start: 47 total, 0 used, 0 swap), with nothing beside it. It ran without a break
from 23:41 to 04:40 (4 h 59 min) and exited 0.

| Stage | Time | Peak memory |
|---|---|---|
| the flow of run `a5`, synthesis to GDS | 2 h 02 min | 35.7 GB (detailed routing, 12 threads) |
| detailed routing of the flow | 50 min 57 s, 0 violations after pass 4 (34,930, 4,599, 3,214, 155, 0) | 35.7 GB |
| A0's ECO (`a5e`): sign-off's extraction, first session, one routing session, swaps on the routed wires, GDS | 1 h 14 min | 35.6 GB (routing) |
| A0's sign-off with the own checks | 24 min | 31.5 GB (machine) |
| B0's ECO (`b0`) | 51 min, one routing session | 35.8 GB (routing) |
| B0's sign-off with the own checks | 27 min | 37.1 GB (machine) |
| the whole command | 4 h 59 min | 37.1 GB of memory in use, 0 swap |

Memory in use on the machine, sampled every 30 s, peaked at 37.1 GB (at 04:26, in B0's sign-off
with its own checks; 36.9 GB in B0's routing session, 36.2 GB in the flow's), with no swap. GB here
are 10^6 KB, as the tools' logs count them; in the GiB of `free -g` and of the memory check the
peak is 35.4 GiB against the machine's 47 GiB, a margin of 11.8 GiB. `ROUTE_MEMORY_GB` stays at 42
(GiB of MemTotal, checked before detailed routing): the measured peak of the whole command plus
6.6 GiB (19%).

What the issue of release 1.1 asked, and where it stands after this build:

- The flow's own detailed routing ends at 0 violations (above), and A0's ECO moved no cell to
  clear a routing violation (10 cells added, resized or moved, all by timing repair). Closed.
- Router memory: 35.7 GB on 12 threads (47.8 GB in release 1.0), and the whole command fits the
  machine without swap (above). Closed.
- DRT-1231: no routing session of either ECO stopped on it; each ECO routed in one session. Closed;
  the retry loop stays as a guard.
- Pins by a scripted plan (doc/pins.rst), placed in the floorplan before any cell, so placement
  does not move them; B0's sign-off (`frozen`: pins and pin order) found 0 changes against A0.
  Closed.
- B0's clock wires: B0 routed in one session with the 728 clock nets' wires held as FIXED wires,
  and after it 0 of 728 clock nets had other wires; the own check `frozen_tree` passed (0 clock nets
  rewired or rerouted) and sign-off's `routing` and `drc` passed. Closed.
- Setup and hold margins against release 1.0 (A0 +5.2 / +4.3 ps, B0 +5.7 / +3.2 ps): A0 +19.6 /
  +4.2 ps, B0 +13.1 / +3.8 ps. A0's hold at TT is 0.1 ps under 1.0's: the ECO times hold
  at SS and FF only, where it holds its 5 ps of margin (+5.1 and +5.3 ps), and the worst hold path
  at TT lies between the two (runs/release-1.1.rst). Open: the ECO's timing of the TT corner.
- Clock tree structure: the builder's skew at SS on estimated wires is 60.0 ps after the tree's
  swaps; on sign-off's extraction it is 88.1 ps, and A0's ECO still takes it to 70 ps by 8 threshold
  swaps, so swaps do more than the last few ps. The cause of the late channel stream registers is
  structural (their leaf buffer at the west edge is driven over 70 um from a branch that runs east
  and back) and its fix, re-parenting that leaf onto a nearer level-4 buffer, is only a probe
  (runs/a5-closure.rst: +54.5 to +45.3 ps at FF). Open.

## State

Release 1.1 (the flow of fe39cce) is signed off: A0 (run `a5e`) and B0 (run `b0`) each ended
`SIGNOFF PASS` in the whole sign-off run of the uninterrupted build with `signoff/pending` empty,
and the project's own checks passed beside each (utilisation, clock skew, hold buffers, SLVT share,
idle power, scan shift, four-state reset, and for B0 the frozen clock tree, macros and clock
wires). After it, `make views` wrote every view of both revisions (23 min), and each passed `signoff run --release` (A0 29 passed, B0 30 passed), `record` among the passed checks, so every figure that the build recorded repeated. Their figures are recorded in runs/signoff.csv.

RTL freeze: commit 8c06bbb. The grid, pin plan, clock tree, routing and ECO work of release 1.1
called for no RTL change.

Open:

- A0's hold at TT is +4.2 ps, 0.1 ps under release 1.0's +4.3 ps: the ECO times hold at SS and FF
  only (runs/release-1.1.rst).
- The clock tree's imbalance on sign-off's extraction (88.1 ps at SS before A0's ECO) is still taken
  to 70 ps by threshold swaps; the structural fix for the channel stream's leaf buffer is a probe
  (runs/a5-closure.rst).
- The flow's extraction puts the clock about 100 ps earlier than sign-off's, so A0's ECO runs
  `signoff run --only parasitics` twice (8 min each) to time the database as sign-off does.
- The design is about 2.6 times the requirements' 50,000 cells (runs/synth-sizing.rst). Four lanes
  are kept because three cannot meet the 550-cycle limit.
- Sign-off's DRC deck runs on 105 of the die's 522 windows; the rest are not checked by it.

## Release 1.0

Release 1.0 is commit 5e99bd2: the RTL, constraints, flow and sign-off configurations that built
and signed off both revisions, with their recorded figures. It builds from its own checkout (`git
checkout 5e99bd2`), with about 81 GB of memory and swap together (below). Its figures come from the
whole sign-off run of run `a2e` (`signoff run signoff/qrd.toml -D rev=a2e --record`) and of run
`b0` (`signoff run signoff/qrd_b0.toml -D base=a2e --record`). Both were built in one clean clone
from an empty build folder: RTL of commit 8c06bbb (frozen); A0 by the flow of commit ad3bf7c to run
`a2`'s GDS and the ECO of commit 9f4bb4a (runs/a2e-eco.rst), signed off at 4dc7455; B0 on A0's
routed database by the ECO of 4dc7455 and the threshold swaps of 42fb9b5 (runs/b0-eco.rst), signed
off at 42fb9b5.

| Target | Limit | A0, run `a2e` | B0, run `b0` |
|---|---|---|---|
| clk setup at SS (5% OCV, 31 ps) | no negative slack | +5.2 ps | +5.7 ps |
| hold at FF, func and shift | no negative slack, with 5 ps (A0) or 10 ps (B0) of uncertainty | +4.3 ps | +3.2 ps |
| 8-user evaluation, steady state | at most 550 cycles | 509 cycles | 509 cycles (the same RTL) |
| two-candidate extension of a 7-user prefix | at most 286 cycles | 258 cycles | 258 cycles (the same RTL) |
| testbench against the model | every run passes | 12 of 12 runs | 12 of 12 runs |
| gate-level simulation | every run passes | passes on the synthesised and final netlists | passes on the synthesised and final netlists |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | 99.5% of lines, 98.5% of branches |
| cells | about 50,000 | 131,677 synthesised (119,270 without buffers and ties) | the same netlist, 626 cells added by the ECO |
| utilisation | 50% to 54% on the final database | 52.13% | 52.31% |
| skew within clk | at most 80 ps | 67.4 ps at SS (own check), 51.5 ps (sign-off's figure) | 66.4 ps at SS (own check), 50.9 ps (sign-off's figure) |
| register clock pin transition at TT | at most 60 ps | 27.2 ps | 27.0 ps |
| hold buffers | under 8% of cell area | 2.63% | 2.68% |
| SLVT share | at most 35% | 5.99% | 6.08% |
| data transitions | at most 250 ps (A0), 180 ps (B0) | worst 222 ps at SS, 0 pins over | worst 173.6 ps at SS, 0 pins over |
| static IR drop | at most 3% | 2.58% VSS, 2.01% VDD | 2.57% VSS, 2.02% VDD |
| idle standard-cell power against the workload's, TT | at most 15% | 13.90% | 13.88% |
| power, workload at TT | reported | 130.3 mW | 130.5 mW |
| scan shift through all 12 chains | 0 failing | 0 failing | 0 failing |
| LVS | pass | pass | pass |
| DRC | pass | pass on 105 of 522 windows | pass on 105 of 522 windows |
| detailed routing | no violation | 0 violations, 0 opens, 0 shorts | 0 violations, 0 opens, 0 shorts |
| RTL against the final netlist (`rtl`) | pass | pass (1 of 52,107 points on random cycles, u_rate.noise[13]) | pass (the same point on random cycles) |
| B0 frozen against A0 (ports, logic, clock tree, pins, pin order, outline) | no change | | no change (`frozen`); no clock-tree cell or macro changed or moved (own check) |
| instances moved by the B0 ECO | at most 3% | | 95 (0.07% of the synthesised cells) |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; n/a: frozen, antenna, rebuilt, levels, faults, record) | **SIGNOFF PASS** (29 passed; n/a: antenna, rebuilt, levels, faults, record) |
| release bars (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS** (29 passed) | **SIGNOFF PASS** (30 passed) |

`signoff run --release` at 5e99bd2 ended `SIGNOFF PASS` on both configurations in the clean clone:
`signoff/qrd.toml -D rev=a2e` (A0, 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults; the same at c91fc1d) and `signoff/qrd_b0.toml -D base=a2e` (B0, 30 passed; not applicable:
antenna, rebuilt, levels, faults). `make views` wrote every view of both revisions (`make
views-a0`, 14 minutes; `make views-b0`, 9 minutes).

The recorded build was not one uninterrupted `make signoff ECO=1 RECORD=1`: the command was started
in the clean clone at ad3bf7c, started again at 9f4bb4a after A0's first ECO attempt (which kept run
`a2`'s stages), and was cut off by the end of a working session in B0's third routing session. The
rest of B0 was then run as the recipe's own commands (the third routing attempt, and from 42fb9b5
the threshold swaps, the final report and GDS, and `make signoff-b0`'s sign-off with its own
checks). Between ad3bf7c and 5e99bd2 the flow changed only in stages that had not yet run when
the change was made (A0's ECO from 9f4bb4a, B0's routing start from 4dc7455, B0's swaps from
42fb9b5), with one exception: from 4dc7455 the ECO's routing session skips a retry net name that
the database lacks, a case that A0's ECO routing, run before it, did not meet.

Release check of 1.0: a clean checkout of 5e99bd2, with `build/` linked to an empty folder outside
it, ran `make signoff ECO=1` without a break in 6 h 01 min and exited 0. A0 ended `SIGNOFF PASS`
(29 passed, `record` among them, so every recorded figure repeated) and B0 `SIGNOFF PASS` (30
passed), with 0 own checks failed on either. Setup and hold were exactly those above (A0 +5.229 /
+4.259 ps, B0 +5.675 / +3.239 ps), as were utilisation, skew, hold buffers, SLVT share, idle power
and B0's 0.072% of instances moved. The flow's own route again ended at 29 violations after pass 13
(1 h 17 min, 47.8 GB peak in the router), A0's ECO again moved 94 cells out of the grid's columns,
and both ECOs again stopped twice on DRT-1231, on the same pins, before a third routing session.
Memory and swap in use together peaked at 80.2 GB (48.1 GB of memory and 32.1 GB of swap, sampled
every 30 s) while A0's sign-off ran beside B0's routing sessions. The machine had 48 GB of memory
and 32 GB of swap added at the start, and a second swap file had to be added during the run to keep
it alive: release 1.0's build needs about 81 GB of memory and swap together.

Release 1.0's layout rested on workarounds that release 1.1 removes at their causes: the flow's own
route ended at 29 violations on cells under the grid's M3 columns and A0's ECO moved the 94 cells
concerned; the router needed up to 47.8 GB; both ECOs' routing stopped twice on DRT-1231; B0's
routing moved the wires of 45 clock nets (sign-off read B0's mean clk arrival at SS 0.4 ps under
A0's); and the pins stood where the pin placer put them.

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
cell-file row check and the job-start runs. Once the flow has placed, `signoff run --early` on
the placed database runs beside the floorplan and scan check. The steps in the background write
their logs to `build/ci`, and every log is printed before the count of failed steps.

CI time is that of the flow and of `signoff run --early` after it, against an aim of 20 minutes.
A clean clone of commit ad3bf7c took 9.5 minutes (0 steps failed), beside the first stages of a
clean `make signoff`. Beside heavier load (load average 6 to 9 of the 15 cores) and with the
flow held to 4 threads and each `signoff` run to 3, the steps in sequence took 19.7 minutes and side
by side 23.2, because the flow itself slowed from 14.4 to 20.0 minutes.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, each after the one before it; each stage saves its database under `build/flow` and is rebuilt only when the content of its inputs changes. The stages run on 8 threads (`NUM_CORES`), routing and the final stage on 12 (`ROUTE_CORES`); results repeat exactly only at the same counts. Before detailed routing, `make route` checks that the machine's memory, swap not counted, reaches `ROUTE_MEMORY_GB` (42 GB) and otherwise stops with a message saying what is needed (`scripts/route_memory.sh`, seen to stop on 31 GB of memory with 24 GB of swap by `make route-memory`). In release 1.1's build, detailed routing took 51 min on 12 threads and peaked at 35.7 GB, and the whole `make signoff ECO=1 RECORD=1` peaked at 37.1 GB (35.4 GiB) of memory with no swap (runs/release-1.1.rst); 42 GiB is that peak with a margin of 6.6 GiB (19%). Release 1.0's routing took 1 h 16 min to 1 h 38 min on 12 threads with up to 71.2 GB of memory and swap (runs/a2-route.rst), and its whole `make signoff ECO=1` 80.2 GB, with A0's sign-off beside B0's routing, which now run one after the other |
| `make eco` | an ECO on the routed database of the revision (`FLOW_VARIANT`), written as the revision with `e` appended (`flow/eco.tcl`). Threshold swaps come first, since a cell's R, L and SL flavours share one layout: clock buffers until the skew at SS is 70 ps or less (a slower swap may cost hold down to 15 ps below zero), then the data cells of paths with under 5 ps of setup slack. The ECO times the database with sign-off's own extraction of it (`signoff run --only parasitics`, 8 min), and between the clock and the setup swaps moves the mean clock arrival towards the port registers until each is within 40 ps of it at both corners (`flow/port_skew.tcl`). Only a violation that the swaps leave, hold slack under 5 ps, or a net in the router's last violation report, brings slew, setup and hold repair with new cells, legalisation of the touched cells only, rerouting of their nets and of the nets with a routing violation, and fill. The first session writes the database with those nets unrouted, and detailed routing runs in OpenROAD sessions of its own (`flow/eco_route.tcl`), which first remove the wires of every net that meets a pin away from the pin's access points (`flow/pin_contacts.tcl`); a session that still stops on a pin without access point (DRT-1231) names the pin's net, and the next one starts again from the unrouted database with that net's wires removed too, at most five sessions in all. The final report and the GDS follow; then, with sign-off's extraction of the routed ECO, threshold swaps for hold and setup (`flow/eco_swaps.tcl`), and the final report and GDS again |
| `make bench`, `make mutants`, `make coverage` | the testbench, mutation and coverage runs through `signoff` |
| `make model` | regenerates the scenario vectors from the reference model, replays them and checks the planned schedule |
| `make lanes` | the cell count at LANES 3, 4 and 5 |
| `make xcheck`, `make docs` | the four-state reset simulation, and a check of the documents |
| `make rangecheck` | the testbench's runs with a check bound into the cell file that stops on any access past the last row of a column, and that check seen to fail on a bad write and a bad read (`tb/cell_file_bounds.sv`) |
| `make status-skew` | the STATUS coherence run with a checker bound into the register block, with and without a model of unequal arrival and late resolution in the status synchroniser, and that check seen to fail on a STATUS word taken without two agreeing samples (`tb/status_skew.sv`) |
| `make job-starts` | the testbench built at 4 and at 3 lanes, each running the `gaps` and `queued` runs: a second job of each mode offered at every gap from 0 to 700 cycles after the first, and jobs of one mode queued behind held results (about 6.5 minutes, most of it the two builds) |
| `make b0` | revision B0: an ECO of A0's routed database to B0's limits (`flow/b0_eco.tcl`, constraints `constraints/qrd_b0_*.sdc`): pins over 180 ps and hold endpoints under the 10 ps uncertainty are found by query and fixed by resizing first and new buffers where that is not enough; only new and resized cells are legalised and only their nets rerouted, in routing sessions of their own as in `make eco`; the clock tree and macros are held, and the clock nets keep A0's wires (held as FIXED wires while B0 routes, `flow/hold_clock_wires.tcl`). On the routed and extracted wires, threshold swaps alone (`flow/b0_eco_swaps.tcl`, no wire or cell moves) then take every pin to 5 ps under its transition limit and every path to 5 ps of setup slack where a data cell has a faster twin. Then the final report and the GDS in `build/flow/results/asap7/qrd/b0` |
| `make signoff` | the flow to GDS, then the whole sign-off of A0 (`signoff/qrd.toml`) with the project's own checks beside it, and after it B0, built on A0's routed database and signed off (`signoff/qrd_b0.toml`) with its own checks; `make signoff ECO=1` runs the ECO first and signs off its revision as A0, and `RECORD=1` writes each run's figures to `runs/signoff.csv`. `make signoff-a0` and `make signoff-b0` run one revision (`make own-checks` runs the checks alone) |
| `make views` | the hand-off views of both revisions (GDS, LEF abstract, Liberty at SS, TT and FF, SPEF at each corner, netlist, standalone SDC of each mode, pin order) in `build/views`; see `doc/integration.rst` |

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the schedule, the units, memories,
  clocking, floorplan, power grid and the derived sizes and margins.
- `doc/interface.rst`: ports, formats, register map and ordering rules.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs/runs.rst`) and a record of each run that decided something.
