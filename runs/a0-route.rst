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
