Release 1.2 build: make signoff ECO=1 RECORD=1 of the repaired RTL
===================================================================

The project's checkout at commit 00302d6 (the RTL of 213bec5, with the constraints, flow and ECO
scripts of release 1.1 unchanged), with ``build/`` linked to an empty folder outside it, ran
``make signoff ECO=1 RECORD=1`` once, from 14:11:25 on, on a machine with 47 GiB of memory and no
swap. ``free -g`` at the start:

.. code-block:: text

                  total        used        free      shared  buff/cache   available
   Mem:              47           0          45           0           1          46
   Swap:              0           0           0

Unlike release 1.1's build, the machine was not left to the command alone. Testbench builds and
runs for the RTL repairs (runs/rtl-repairs.rst) ran beside the flow up to detailed routing, and one
CI rehearsal in a clean clone (16:56 to 17:12) beside A0's ECO, so the flow and ECO times are
longer than the machine needs. The testbench commits 1f947be and 5023aa9 landed in the checkout
during the flow; A0's sign-off, which started at 18:15, read their ``design.json`` and testbench.
Memory in use on the machine was sampled every 30 s and is given in GiB. The peaks of single
tools are their logs' figures, in GB of 10^6 KB as in release 1.1's record.

The flow, run a5
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 5 min 50 s
     - 1.0 GB
   * - floorplan, macros, taps, grid
     - 2 min 00 s
     - 1.4 GB
   * - global placement, scan stitching
     - 10 min 28 s
     - 2.7 GB
   * - timing repair and detailed placement
     - 8 min 09 s
     - 2.6 GB
   * - clock tree (with ``flow/post_cts.tcl``)
     - 46 min 04 s
     - 3.4 GB
   * - global routing
     - 16 min 54 s
     - 4.2 GB
   * - detailed routing (12 threads)
     - 1 h 00 min 41 s
     - 35.9 GB
   * - fill, final report, GDS
     - 6 min 07 s
     - 4.1 GB

The flow took 2 h 37 min from the empty folder to run ``a5``'s GDS. Synthesis gave 131,985 cells
(131,677 in release 1.1). The scan chains hold 1,494 or 1,495 flip-flops on clk, skew at SS on
estimated wires was 64.8 ps after the tree's swaps (60.0 ps in release 1.1), and the router's
violations after each pass were:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations after it
     - 35,264
     - 4,568
     - 3,178
     - 117
     - 4
     - 0

A0's ECO, run a5e
-----------------

The ECO ran from 16:48 to 18:15 (1 h 27 min): ``signoff run --only parasitics`` on ``a5``, the first
session, one routing session (32 min, router peak 34.7 GB), the final report and GDS, sign-off's
extraction of the routed ECO with threshold swaps on it, and the final report and GDS again.
Memory in use peaked at 34.4 GiB.

On sign-off's extraction of run ``a5``, setup was -3.2 ps and hold +4.3 ps, skew within clk 69.9 ps
at SS and 65.2 ps at FF, and port skew at FF 37.1 ps, so no clock buffer was swapped. 17 setup
swaps took setup to +6.1 ps, and repair inserted 1 hold buffer: 2 cells added, resized or moved,
136,678 held in place, 4 nets to reroute. No net was in a routing violation of the base. The routing
session first removed the wires of 2,678 nets that meet a pin away from its access points
(``flow/pin_contacts.tcl``) and routed them with the ECO's nets to 0 violations (6,225, 537, 259
and 0 after passes 0 to 3): no DRT-1231, no retry. On sign-off's extraction of the routed ECO,
setup was +5.7 ps and hold +7.1 ps, and no swap was needed.

A0's sign-off
-------------

``signoff run signoff/qrd.toml -D rev=a5e --record`` (18:15 to 18:38, and the own ``clock_skew`` on
its parasitics to 18:46) with the project's own checks beside it:

.. code-block:: text

   SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_group_cycles=509 bench_pair_cycles=258 bench_idle_start_ns=4348
     bench_idle_end_ns=9438 synth_cells=1.3198e+05 die_area_um2=51380 core_area_um2=50326
     cell_area_um2=18768 wire_length_um=7.1784e+05 power_mw=123.08 period_ns=1.0172
     setup_slack_ns=0.005664 hold_slack_ns=0.007097 timed_endpoints=68436 exceptions=14
     excepted_endpoints=456 max_delays_ns=1
   slack      setup func SS +5.7 ps; hold func SS +22.3 ps, TT +14.0 ps, FF +7.1 ps (shift the same)
   clocks     port skew clk at FF 37.0 ps (at most 50.9), 0 of 391 port registers over;
              clock pin transition at TT 41.6 ps (at most 60); skew 55.3 ps
   electrical worst data transition 224.9 ps at FF, 0 pins over 250 ps
   ir         VSS 2.38%, VDD 1.65% (at most 3%)
   drc        0 violations on 105 of 522 windows
   routing    0 violations, 0 opens, 0 shorts; wire length 717,836 um
   mutants    29 of 30, 19 of 20; coverage 99.5% of lines, 98.5% of branches
   FIGURE utilisation_pct 51.79      CHECK PASS utilisation
   FIGURE hold_buffer_pct 2.74       CHECK PASS hold_buffers
   FIGURE slvt_pct 3.65              CHECK PASS slvt_share
   FIGURE idle_power_pct 12.89       CHECK PASS idle_power
   FIGURE scan_chains_failed 0       CHECK PASS scan_shift
   FIGURE xcheck_unknown_samples 0   CHECK PASS xcheck
   FIGURE clock_skew_ps 70.0         CHECK PASS clock_skew

The own ``clock_skew`` gave 70.0 ps at SS, 64.7 ps at TT and 64.8 ps at FF. Memory in use peaked at
27.3 GiB while the sign-off and the own checks ran. The two mutant survivors are the ones that
doc/checks.rst describes (``rtl/clk_gate.sv:10`` and ``rtl/sequencer.sv:1010``).

B0's ECO, run b0
----------------

B0's ECO ran from 18:46 to 19:33 (47 min): the first session (3 min), one routing session with the
clock wires held as FIXED wires (router peak 35.6 GB), the final report and GDS, threshold swaps on
the routed wires and the final report and GDS again. Memory in use peaked at 35.3 GiB.

On A0's routed database with B0's constraints, 1,076 pins stood over the 180 ps transition limit
and hold was +2.1 ps in func and +2.8 ps in shift with the 10 ps uncertainty (0 endpoints under
zero). The ECO, with 718 clock-tree cells held and 101 sequential cells not to be used, added 437
cells (44 hold buffers), resized 35 and moved 15 of 136,680 (0.01%), and left 825 nets to reroute.
The routing session first removed the wires of 2,540 nets that meet a pin away from its access
points, held every one of the 725 clock nets' wires as FIXED wires (0 of 725 with other wires after
re-encoding), routed to 0 violations (11,136, 718, 295, 7 and 0 after passes 0 to 4) with no
DRT-1231, and after routing 0 of 725 clock nets had other wires. On the routed wires, threshold
swaps took 3 pins under 5 ps of transition slack (1 driver swap) and 3 endpoints under 5 ps of
setup slack (3 swaps).

B0's sign-off
-------------

``signoff run signoff/qrd_b0.toml -D base=a5e --record`` (19:33 to 19:54, and the own
``clock_skew`` after it) with the project's own checks beside it:

.. code-block:: text

   SIGNOFF PASS qrd-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_group_cycles=509 bench_pair_cycles=258 bench_idle_start_ns=4348
       bench_idle_end_ns=9438 synth_cells=1.3198e+05 die_area_um2=51380 core_area_um2=50326
       cell_area_um2=18846 wire_length_um=7.182e+05 power_mw=123.26 period_ns=1.0172
       setup_slack_ns=0.015682 hold_slack_ns=0.003684 timed_endpoints=68436 exceptions=14
       excepted_endpoints=456 max_delays_ns=1 moved_cells_pct=0.011365
   slack      setup func SS +15.7 ps; hold func +3.7 ps (FF; +12.1 TT, +18.6 SS) (10 ps uncertainty, shift the same)
   clocks     port skew clk at FF 38.4 ps (at most 50.9), 0 port registers over;
              clock pin transition at TT 41.6 ps; skew 56.6 ps
   electrical worst 170.1 ps at SS, 0 pins over 180 ps
   frozen     ports, logic, clock tree, pins, pin order, outline: 0 changes
   ir         2.38% VSS, 1.67% VDD
   routing    0 violations, 0 opens, 0 shorts; wire length 718,199 um
   FIGURE utilisation_pct 51.95      CHECK PASS utilisation
   FIGURE hold_buffer_pct 2.75       CHECK PASS hold_buffers
   FIGURE slvt_pct 3.69              CHECK PASS slvt_share
   FIGURE idle_power_pct 12.85       CHECK PASS idle_power
   FIGURE scan_chains_failed 0       CHECK PASS scan_shift
   FIGURE xcheck_unknown_samples 0   CHECK PASS xcheck
   FIGURE frozen_cells_changed 0
   FIGURE clock_nets_rewired 0
   FIGURE clock_nets_rerouted 0      CHECK PASS frozen_tree
   FIGURE clock_skew_ps 71.9         CHECK PASS clock_skew

.. image:: release-1.2-b0.png
   :alt: routed layout of run b0 of the release 1.2 build

The routed layout of run ``b0``, drawn from its ``6_final.odb`` by ``scripts/layout_dump.tcl`` and
``scripts/layout_image.py`` (the README's picture is run ``a5e``'s): the ECO's cells and moves do
not change the picture at this scale.

The whole command ended at 20:02 (5 h 51 min) and exited 0. Memory in use peaked at
36.5 GiB over the whole command, with no swap.

Repeat: make signoff in a clean clone
-------------------------------------

``make signoff`` with no options (ECO on by default since commit 0f6c52a) ran once in a clean clone
of 0f6c52a, with ``build/`` linked to an empty folder and nothing else on the machine, from
18:08:42 on. The clone had no lock folder beside it, so sign-off's ``lock`` check had nothing to
compare (N/A); ``signoff lock`` in the project's checkout passed. The RTL, constraints, flow and
ECO scripts are those of the build above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - the flow, run ``a5``
     - 20:45
     - skew at SS on estimated wires 64.8 ps after the tree's swaps, router violations 35,264,
       4,568, 3,178, 117, 4 and 0 after passes 0 to 5, as in the build above
   * - A0's ECO, run ``a5e``
     - 22:00
     - on sign-off's extraction of ``a5``: setup -3.2 ps, hold +4.3 ps; 17 setup swaps; after
       routing, setup +5.7 ps and hold +7.1 ps, 0 swaps on the routed wires
   * - A0's sign-off with the own checks
     - 22:40
     - ``SIGNOFF PASS qrd: 28 passed``, synth_cells and every other figure as in the build above (setup_slack_ns=0.005664,
       hold_slack_ns=0.007097, power_mw=123.08, wire_length_um=7.1784e+05); own checks 0 failed
       (utilisation 51.79%, hold buffers 2.74%, SLVT 3.65%, idle power 12.89%, clock skew 70.0 ps)
   * - B0's ECO, run ``b0``
     - swaps on the routed wires by 23:38; the final report and GDS had not ended when this record
       was written
     - 437 cells added, 35 resized, 15 of 136,680 moved (0.01%); routing session 11,136, 718, 295, 7
       and 0 violations after passes 0 to 4, 0 of 725 clock nets with other wires after routing; on
       the routed wires 1 transition swap and 3 setup swaps, as in the build above
   * - B0's sign-off with the own checks
     - not started when this record was written
     - no verdict is recorded for this repeat
