Release 1.1 build: one uninterrupted make signoff ECO=1 RECORD=1
==================================================================

A clean checkout of commit fe39cce, with ``build/`` linked to an empty folder outside it, ran
``make signoff ECO=1 RECORD=1`` once, from 23:41:11 to 04:40:37 (4 h 59 min 26 s), on a machine
with 47 GiB of memory and no swap. It exited 0. ``free -g`` at the start:

.. code-block:: text

                  total        used        free      shared  buff/cache   available
   Mem:              47           0          45           0           1          46
   Swap:              0           0           0

Nothing else ran on the machine beside it. Memory in use and the largest OpenROAD process were
sampled every 30 s (the OpenROAD sample from 01:18 on, when the sampler was corrected to name the
process ``openroad.bin``; the router's own peak is in its log). The stage times and peaks below are
those that each tool's log gives (``Elapsed time`` and ``Peak memory``).

The flow, run a5
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4 min 53 s
     - 1.0 GB
   * - floorplan, macros, taps, grid
     - 1 min 22 s
     - 1.4 GB
   * - global placement, scan stitching
     - 7 min 48 s
     - 2.5 GB
   * - timing repair and detailed placement
     - 4 min 31 s
     - 2.5 GB
   * - clock tree (with ``flow/post_cts.tcl``)
     - 34 min 12 s
     - 3.3 GB
   * - global routing
     - 12 min 23 s
     - 3.9 GB
   * - detailed routing (12 threads)
     - 50 min 57 s
     - 35.7 GB
   * - fill, final report, GDS
     - 5 min 28 s
     - 4.1 GB

The flow took 2 h 02 min from the empty folder to run ``a5``'s GDS. It repeated the earlier builds of
run ``a5`` (runs/a4-build.rst, runs/a5-closure.rst) exactly where both have figures: the scan
chains of 1,494 or 1,495 flip-flops and 186 on hclk, skew at SS on estimated wires 60.0 ps after
the tree's swaps, and the router's violations after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 34,930
     - 4,599
     - 3,214
     - 155
     - 0
   * - Elapsed
     - 15 min 19 s
     - 16 min 47 s
     - 8 min 46 s
     - 4 min 05 s
     - 30 s
   * - Router's own peak
     - 32.9 GB
     - 34.8 GB
     - 34.8 GB
     - 34.8 GB
     - 34.8 GB

The router held 5.0 GB after pin access and track assignment; its whole step took 45 min 31 s of
routing in 50 min 57 s.

A0's ECO, run a5e
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Peak memory in use
   * - ``signoff run --only parasitics`` on ``a5``
     - 01:52
     - 13.3 GB (machine)
   * - first session (``flow/eco.tcl``)
     - 02:08:42
     - 6.0 GB (OpenROAD)
   * - one routing session (``flow/eco_route.tcl``)
     - 02:38:29 (29 min 47 s)
     - 35.6 GB (OpenROAD)
   * - final report and GDS
     - 02:43:54
     - 4.1 GB
   * - ``signoff run --only parasitics`` on ``a5e``, threshold swaps on the routed wires
     - 02:53:26
     - 13.4 GB (machine)
   * - final report and GDS again
     - 02:58
     - 4.1 GB

On sign-off's extraction of run ``a5``, the ECO found setup at -2.1 ps and hold at +0.3 ps, skew
within clk at SS 88.1 ps (``u_boundary.cosine_row[1][44]`` early, the channel stream's registers in
``u_chan_load`` late) and port skew at FF 48.7 ps. Eight clock buffer swaps took the skew at SS to
70.0 ps; twelve slower swaps on large branches moved the mean arrival towards the port registers
(port skew at FF 48.7 to 44.2 ps, skew 69.9 ps at SS and 72.8 ps at FF); 20 threshold swaps in all.
Repair then inserted 7 hold buffers: 10 cells added, resized or moved, 134,608 held in place, 20
nets to reroute. No net was in a routing violation of the base, so the ECO moved no cell to clear
one. The routing session first removed the wires of 2,690 nets that meet a pin away from its access
points (``flow/pin_contacts.tcl``) and routed them with the ECO's nets to 0 violations (5,931, 547,
252 and 0 after passes 0 to 3) in one session: no DRT-1231, no retry. On sign-off's extraction of
the routed ECO, one hold swap (-0.8 to +5.1 ps in the stage's own timing at SS and FF; setup
+19.6 ps). Every figure matched the ECO of the same commit's run ``a5`` in runs/a5-closure.rst.

A0's sign-off
-------------

``signoff run signoff/qrd.toml -D rev=a5e --record`` (02:58 to 03:15, and the own ``clock_skew`` on
its parasitics to 03:21) with the project's own checks beside it:

.. code-block:: text

   SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_group_cycles=509 bench_pair_cycles=258 bench_idle_start_ns=4348
     bench_idle_end_ns=9438 synth_cells=1.3168e+05 die_area_um2=51380 core_area_um2=50326
     cell_area_um2=18573 wire_length_um=7.1039e+05 power_mw=122.92 period_ns=1.0172
     setup_slack_ns=0.019565 hold_slack_ns=0.004203 timed_endpoints=68392 exceptions=14
     excepted_endpoints=456 max_delays_ns=1
   slack   setup func SS +19.6 ps; hold func SS +5.1 ps, TT +4.2 ps, FF +5.3 ps (shift the same)
   clocks  port skew clk at FF 44.3 ps (at most 50.9), 0 of 392 port registers over;
           clock pin transition at TT 40.4 ps (at most 60); skew 64.0 ps
   ir      VSS 2.58%, VDD 1.62% (at most 3%)
   drc     0 violations on 105 of 522 windows
   routing 0 violations, 0 opens, 0 shorts; wire length 710,391 um
   FIGURE utilisation_pct 51.41      CHECK PASS utilisation
   FIGURE hold_buffer_pct 2.55       CHECK PASS hold_buffers
   FIGURE slvt_pct 5.53              CHECK PASS slvt_share
   FIGURE idle_power_pct 13.02       CHECK PASS idle_power
   FIGURE scan_chains_failed 0       CHECK PASS scan_shift
   FIGURE xcheck_unknown_samples 0   CHECK PASS xcheck
   FIGURE clock_skew_ps 73.1         CHECK PASS clock_skew

Memory in use peaked at 31.5 GB (03:07) while the sign-off and the own checks ran.

Hold at TT is +4.2 ps, 0.1 ps under release 1.0's +4.3 ps, and above zero with the 5 ps of A0's
hold uncertainty in it. The ECO times hold at SS and FF only (sign-off's SPEF of each), where its
target of 5 ps of margin holds (+5.1 and +5.3 ps); the worst hold path at TT,
``u_sequencer.write_cell[43]`` to the scan input of ``u_cell_file.g_column[6].cell_im[2][19]``, lies
between the two and is not in the ECO's view. Release 1.1 keeps it; the ECO's timing of the TT
corner as well is listed as open.

B0's ECO, run b0
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Peak memory
   * - first session (``flow/b0_eco.tcl``)
     - 03:27:36 (3 min from 03:24)
     - 4.8 GB (OpenROAD)
   * - one routing session, clock wires held as FIXED
     - 03:59:12 (31 min 36 s)
     - 35.8 GB (OpenROAD), 36.9 GB (machine)
   * - final report and GDS, threshold swaps on the routed wires (the flow's extraction written after
       routing), final report and GDS again
     - 04:13
     - 34.2 GB (machine)

On A0's routed database with B0's constraints, 953 pins stood over the 180 ps transition limit
(least slack -40.7 ps) and hold in func was at +0.1 ps with the 10 ps uncertainty (0 endpoints
under zero; 30 under the repair's margin); setup +19.6 ps. The ECO, with 721 clock-tree cells held
and 101 sequential cells not to be used, added 399 cells (29 hold buffers), resized 43 and moved 24
of 134,618 (0.02%), and left 783 nets to reroute. The routing session held every one of the 728
clock nets' wires as FIXED wires (0 of 728 with other wires after re-encoding), routed to 0
violations (10,609, 564, 267, 1 and 0 after passes 0 to 4) with no DRT-1231, and after routing 0
of 728 clock nets had other wires. On the flow's extraction of the routed wires, threshold swaps
took 4 pins under 5 ps of transition slack with 2 driver swaps.

B0's sign-off
-------------

``signoff run signoff/qrd_b0.toml -D base=a5e --record`` (04:13 to 04:40 with the own checks):

.. code-block:: text

   SIGNOFF PASS qrd-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_group_cycles=509 bench_pair_cycles=258 bench_idle_start_ns=4348
     bench_idle_end_ns=9438 synth_cells=1.3168e+05 die_area_um2=51380 core_area_um2=50326
     cell_area_um2=18645 wire_length_um=7.108e+05 power_mw=123.08 period_ns=1.0172
     setup_slack_ns=0.013136 hold_slack_ns=0.003819 timed_endpoints=68392 exceptions=14
     excepted_endpoints=456 max_delays_ns=1 moved_cells_pct=0.018226
   slack    setup func SS +13.1 ps; hold func SS +5.2 ps, TT +3.8 ps, FF +4.4 ps (10 ps uncertainty)
   clocks   port skew clk at FF 44.7 ps, 0 of 392 over; clock pin transition at TT 40.4 ps;
            skew 64.3 ps
   electrical  worst data transition 173.9 ps at SS (sram_clkbuf_1/A), 0 pins over 180 ps
   frozen   ports, logic, clock tree, pins, pin order, outline: 0 changes; 399 cells added,
            45 resized, 24 moved, 1,627 nets rerouted
   ir       VSS 2.58%, VDD 1.62%
   routing  0 violations, 0 opens, 0 shorts; wire length 710,801 um
   FIGURE utilisation_pct 51.55      CHECK PASS utilisation
   FIGURE hold_buffer_pct 2.55       CHECK PASS hold_buffers
   FIGURE slvt_pct 5.57              CHECK PASS slvt_share
   FIGURE idle_power_pct 12.99       CHECK PASS idle_power
   FIGURE scan_chains_failed 0       CHECK PASS scan_shift
   FIGURE xcheck_unknown_samples 0   CHECK PASS xcheck
   FIGURE frozen_cells_changed 0
   FIGURE clock_nets_rewired 0
   FIGURE clock_nets_rerouted 0      CHECK PASS frozen_tree
   FIGURE clock_skew_ps 73.6         CHECK PASS clock_skew

.. image:: release-1.1-b0.png
   :alt: routed layout of run b0 of the release 1.1 build

The routed layout of run ``b0``, drawn from its ``6_final.odb`` by ``scripts/layout_dump.tcl`` and
``scripts/layout_image.py`` (the README's picture is run ``a5e``'s): the ECO's 399 cells and 24
moves do not change the picture at this scale.

Views and release runs
----------------------

After the command, in the same checkout: ``make views`` (04:40:44 to 05:04:06, exit 0; ``views-a0``
12 min 11 s, ``views-b0`` 11 min) wrote every view of both revisions, each passing its own check.
Beside it, ``signoff run signoff/qrd.toml -D rev=a5e --release`` (19 min 55 s):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so every figure that the build recorded repeated. Then ``signoff run signoff/qrd_b0.toml -D base=a5e --release`` (21 min 00 s, started once A0's ended beside the last minutes of ``views-b0``): ``SIGNOFF PASS qrd-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults``, ``record`` 20 of 20 items passed. Memory in use peaked at
28.4 GB with A0's release run beside the views and 30.5 GB in B0's.

Memory of the whole command
---------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - Time
     - Peak memory in use on the machine
   * - the flow of run ``a5``
     - 23:41:11
     - 2 h 02 min 25 s
     - 36.2 GB (detailed routing)
   * - A0's ECO
     - 01:43:36
     - 1 h 14 min 29 s
     - 36.3 GB (its routing session)
   * - A0's sign-off and own checks
     - 02:58:05
     - 23 min 40 s
     - 31.5 GB
   * - B0's ECO
     - 03:21:45
     - 51 min 27 s
     - 36.9 GB (its routing session)
   * - B0's sign-off and own checks
     - 04:13:12
     - 27 min 25 s
     - 37.1 GB
   * - the whole command
     - 23:41:11
     - 4 h 59 min 26 s
     - 37.1 GB, 0 swap

GB are 10^6 KB here, as the tools' logs count them (``/usr/bin/time`` gave the largest single
process at 36.3 GB, B0's router). In the GiB of ``free -g`` and of ``scripts/route_memory.sh``, the
peak is 35.4 GiB against the machine's 47 GiB: 11.8 GiB to spare. ``ROUTE_MEMORY_GB`` stays at 42,
the measured peak with 6.6 GiB (19%) of margin. Release 1.0's build needed 80.2 GB of memory and
swap together.

Against the issue's bars
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's build
     - This build
   * - flow's own route
     - 29 violations after pass 13, 1 h 17 min, 47.8 GB
     - 0 after pass 4, 51 min, 35.7 GB
   * - cells moved by A0's ECO
     - 94 (out of the grid's columns)
     - 0 moved to clear routing (10 added, resized or moved by timing repair)
   * - cells moved by B0's ECO
     - 95 (0.072%)
     - 24 (0.018%)
   * - routing sessions of A0's and B0's ECO
     - 3 and 3 (two DRT-1231 stops each)
     - 1 and 1 (no DRT-1231)
   * - clock nets whose wires B0 changed
     - 45
     - 0 of 728
   * - skew within clk after A0's ECO (own check)
     - 67.4 ps at SS
     - 70.0 ps at SS; 73.1 ps at FF, the worst corner
   * - A0 setup / hold
     - +5.2 / +4.3 ps
     - +19.6 / +4.2 ps
   * - B0 setup / hold
     - +5.7 / +3.2 ps
     - +13.1 / +3.8 ps
   * - memory of the whole command
     - 80.2 GB of memory and swap
     - 37.1 GB, no swap
   * - time of the whole command
     - 6 h 01 min
     - 4 h 59 min
