Clock tree and routing of A0
============================

Run ``a0`` continues the placement of run ``final`` (same synthesis, floorplan and placement, the
databases moved into the ``a0`` variant) through the clock tree, global and detailed routing and
the final stage, with ``make cts route final``. Placement repeated exactly: worst setup slack
-8.43 ps, TNS -11.65 ps and hold +0.86 ps, as in run ``final``.

Clock tree
----------

Three attempts were needed, each stopped once the timing report before repair showed its cause.

In the first, the channel and prefix SRAMs were all taken off the tree, and after the tree each
was connected to the leaf net that clocked most of its driving registers. The prefix gate clocks
nothing but the prefix SRAMs, so its net had no sinks and got no tree, and five channel SRAMs
shared one leaf net far from them. An SRAM clock pin saw 1,951 ps of transition and 1,407 ps of
latency, and setup repair started from -1,562 ps. The prefix SRAMs now stay on their gate.

In the second, each channel SRAM got a leaf buffer of its own beside its clock pin, fed from the
input net of that leaf buffer. That net spanned its whole branch, so the new buffer hung 150 ps of
wire behind it. Hold before repair was -172 ps at the SRAM write data (SRAM clock 494 ps, register
clock 295 ps, at FF).

In the third, each SRAM buffer is fed from the nearest net that feeds leaf buffers of the ungated
tree, 20 to 86 um away. The SRAM clocks then arrived within the spread of the register leaves,
and hold before repair was -56 ps.

.. code-block:: text

   sram g_chan_bank\[5\].u_bank.u_ram clocked by sram_clkbuf_6 from clknet_5_5__leaf_clk_regs, 30 um away
   worst slack max -286.26
   worst slack min -56.09
       final |       1 |     492 |       17 |      0 |     6 |    +0.0% |    0.737 | ...
   [INFO RSZ-0032] Inserted 3386 hold buffers.

The setup misses before repair were the enables of the root clock gates (-286 ps). The gates had
been moved to the clk pin after placement, so their enable logic drove a long wire with a
NAND2x1 (611 ps transition). Repair buffered those wires and closed setup at +0.7 ps. Hold repair
at FF with 5 ps of margin inserted 3,386 buffers, 1.0% of the area, mostly on scan-in paths.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Buffers in the path
   * - ungated clk registers and channel SRAMs
     - 3,683
     - 6 to 7
   * - ``array_clk`` (lanes, cell file, xbuf)
     - 9,185
     - 6 to 7
   * - ``boundary_clk``
     - 3,067
     - 4 to 5
   * - ``rate_clk``
     - 1,195
     - 2 to 3
   * - ``stacker_clk``
     - 547
     - 2 to 3
   * - prefix SRAMs
     - 4
     - 2
   * - ``hclk``
     - 201
     - 2

The tree builder balanced the gated trees against the ungated one with 29 delay buffers between
the pin and the gates.

scan_en
-------

A timing session on the clock tree database showed a transition of 128 ns at every scan enable
pin. ``scan_en`` is held at 0 by case analysis in the flow's SDC, and no repair had buffered its
16,600 loads. ``flow/pre_global_route.tcl`` now frees it for one pass of ``repair_design``, which
inserted 1,022 buffers, and holds it again.

Global routing
--------------

Global routing ended without overflow, and the incremental repair after it closed setup at
+0.009 ps and hold at +5.0 ps with 167 more hold buffers. No net broke the antenna rules.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1201641        367983           30.62%             0 /  0 /  0
   M3             1623372        596191           36.73%             0 /  0 /  0
   M4             1271523        101756            8.00%             0 /  0 /  0
   M5             1278213        137015           10.72%             0 /  0 /  0
   M6              992712         20102            2.02%             0 /  0 /  0
   M7              954946           898            0.09%             0 /  0 /  0
   Total          7322407       1223945           16.72%             0 /  0 /  0

Stage times: clock tree with repair 15 min on 8 threads, global routing with repair 22 min on 14
threads (pin access 8 min, timing repair 4.5 min).

Detailed routing
----------------

Detailed routing ran its full 64 iterations on 14 threads in 2 h 12 min and peaked at 46 GB, just
under the 47 GB of the machine. Violations fell from 38,349 after the first pass (mostly M2
end-of-line keep-out) to 252 after the fourth and 4 after the eighth, and one stayed to the end: a
metal spacing between a signal net and VSS on M3.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net30569 net:VSS
       bbox = (134.1720, 211.1570) - (134.1900, 211.1710) on Layer M3

No net broke the antenna rules after routing. The final stage (fill cells, extraction, final
report and GDS) took 20 min.

Sign-off
--------

The routed database was signed off in groups of checks, each a ``signoff run --only`` with its
own output folder, run side by side to fit the session: timing, layout, netlist, decks and
gate-level simulation. No whole run was made, so the check ``record`` has nothing to read.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, antenna, power, parasitics, corners
     - pass (power 129.85 mW with the workload's activity)
   * - routing
     - the one M3 spacing violation that detailed routing left
   * - LVS
     - pass
   * - gatesim
     - pass (every bench run on the synthesised and final netlists, three random starts and all
       ones)
   * - equiv, crossings, structure, size
     - pass
   * - clocks, sdc, constrained, exceptions
     - pass (clock pin transition 29.7 ps at TT, port skew 34.5 ps, insertion delay 426 ps at SS)
   * - slack
     - setup at SS -7.5 ps (8 endpoints, u_sequencer.x_read_column[2] to u_xbuf.boundary_im[22]),
       hold at FF -3.8 ps (16 endpoints, lane rotation to u_sequencer.lane_rot scan-in), in func
       and shift
   * - electrical
     - 36 to 44 pins over 250 ps at each corner (worst 282 ps at FF), ``scan_in[11]`` without a
       port buffer
   * - ir
     - VSS 11.8% (82.9 mV) and VDD 6.7% (46.8 mV) against 3%, both at clock buffers beside an SRAM
       column
   * - drc
     - 11 of M6.W.2 (M6 wider than 640 nm, at the east edges of both channel bank columns) and
       1 of V7.M7.EN.1, on the 114 of 570 windows that the deck samples
   * - rtl
     - 279 of 17,306 registers and 64 of 780 SRAM inputs not matched to the RTL, 97 final
       registers without an RTL partner, not analysed yet

The project's own checks on the final database:

.. code-block:: text

   FIGURE scan_chains_failed 0
   FIGURE utilisation_pct 48.72
   FIGURE clock_skew_ps 85.9
   FIGURE hold_buffer_pct 1.39
   FIGURE slvt_pct 6.35
   FIGURE idle_power_pct 14.05

The scan shift, the hold buffers (1.39%), the SLVT share (6.35%) and the idle power (14.05% of the
workload's standard-cell power, 9.09 mW while idle) pass. Utilisation (48.72%
against 50% to 54%) and the skew within clk (85.9 ps at SS against 80 ps, at the clock pin of
channel bank 4, whose leaf buffer hangs 66 um from its feeding net) miss.

Every miss stands in ``signoff/pending`` with its figure. The setup and hold misses are small
enough for a timing ECO on the routed database, which is not written yet. The drop needs the grid
near the SRAM columns looked at, and the skew a closer feed for the SRAM leaf buffers.

``make views`` wrote the hand-off views from the final database in 5 min 20 s (three corners side
by side, 2 threads each): the LEF abstract with 382 pins, a Liberty model and an extracted SPEF
for each of SS, TT and FF, the netlist, the GDS and the SDC.
