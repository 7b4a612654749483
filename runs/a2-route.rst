Run a2: register arrays mapped in synthesis, tree balanced in its own stage
===========================================================================

Run ``a2`` is the frozen RTL (8c06bbb) with the flow of commit 66d3782, built by ``make route`` on
a fresh machine. It differs from run ``a1`` in four places: synthesis maps the register arrays to
flip-flops before the memory pass (``flow/array_map.tcl``), the clock-tree stage balances the tree
by threshold swaps before repair, global routing sees the grid's M3 pads as obstructions, and
detailed routing ends after its last pass on guide tiles. Floorplan, grid, placement settings and
repair margins are run ``a1``'s. Synthesis, placement and the clock tree came out the same, figure
for figure, on the flow of 8aab373 and on the final one.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 131,689 cells
   * - floorplan and grid
     - 1 min
     - as run ``a1``
   * - placement
     - 14 min
     - 12 chains stitched, 1,494 or 1,495 flops in each clk chain, 186 in the hclk chain
   * - clock tree, balancing and repair
     - 35 min
     - skew at SS on estimated wires 118.5 to 72.7 ps with 25 swaps; setup +10.4 ps and hold
       +15.0 ps after repair, 6,476 hold buffers
   * - global route and repair
     - 13 min
     - no overflow; 312 more hold buffers
   * - detailed route, 12 threads
     - 1 h 38 min
     - 14 passes, 29 violations left, peak 47.8 GB of memory and 21 GB of swap

Clock tree
----------

The tree builder left the same imbalance as in run ``a1``. The free-running register branch
(sequencer, channel loader, AHB side and the SRAM leaf buffers) runs through five delay buffers
(``delaybuf_12_clk`` to ``delaybuf_16_clk``) and arrives last. The gated branches reach their
registers through the root clock gates and up to three delay buffers, and arrive first. Channel
bank 0's SRAM leaf buffer is fed from 60 um away, the longest feed of the eight, and its clock pin
is the latest pin in the tree.

The clock-tree stage now balances the tree with the ECO's threshold swaps (``flow/vt_swap.tcl``)
before setup and hold repair, on wires estimated from placement. Neither slack bars a swap there,
since repair follows. Arrivals at SS with the OCV derates removed:

.. code-block:: text

   clock tree before balancing: skew 118.5 ps at slow
     earliest u_boundary.cosine_row[1][18]$_DFF_P_/CLK at 448.5 ps through ... delaybuf_3_clk,
       delaybuf_4_clk, delaybuf_5_clk, u_gate_boundary.u_icg, ... clkbuf_leaf_177_boundary_clk
     latest g_chan_bank[0].u_bank.u_ram/clk at 567.0 ps through ... delaybuf_12_clk ...
       delaybuf_16_clk, clkbuf_regs_0_clk, ... clkbuf_5_4__f_clk_regs, sram_clkbuf_1
   clock tree after 25 swaps: skew 72.7 ps at slow
     earliest u_boundary.cosine_row[1][18]$_DFF_P_/CLK at 421.8 ps
     latest g_chan_bank[0].u_bank.u_ram/clk at 494.4 ps

The five delay buffers, the register branch's trunk and four SRAM leaf buffers went to SLVT
(``reports/4_clock_swaps.txt``). Worst slack before repair rose from -356.5 to -293.0 ps (setup)
and from -93.8 to -64.4 ps (hold). The swaps took 27 of the stage's 43 minutes on the first
machine, because each one times the whole design twice. The greedy choice is not monotonic. It
swapped ``clkbuf_0_clk`` back and forth four times and once raised the skew from 75.3 to 97.5 ps
before it came down again. A swap that does not lower the skew should be undone, which the stage
does not do yet.

Detailed routing
----------------

The first detailed routing of run ``a2`` (on 12 threads, after global routing with the platform's
uniform 25% layer adjustment) was killed by the kernel's out-of-memory killer after 62 minutes, in
its first pass on stubborn tiles, with 38 violations left. The router's own figures and a sample of
the process size every 30 seconds:

.. list-table::
   :header-rows: 1

   * - Phase
     - Time
     - Violations
     - Memory
   * - pin access, track assignment
     - 5 min
     -
     - 2.5 GB, then 5.2 GB
   * - pass 0
     - 17.8 min
     - 39,632
     - 41.2 GB, peak 43.8 GB
   * - pass 1
     - 17.0 min
     - 6,903
     - 41.5 GB, peak 47.1 GB
   * - pass 2
     - 10.1 min
     - 5,911
     - 38.7 GB
   * - pass 3
     - 5.9 min
     - 318
     - 38.3 GB
   * - pass 4
     - 1.1 min
     - 56
     - 38.2 GB
   * - passes 5 to 8 (guide tiles)
     - 0.5 min
     - 40 to 38
     - 38.2 GB
   * - pass 9 (stubborn tiles)
     - killed after 4 min
     - 38
     - 47.2 GB and 21.9 GB of swap, 75 GB of virtual size

The memory is not the design: it was 5.2 GB after track assignment and rose by 31 GB when the first
pass began. The passes on stubborn tiles, which in run ``a1`` ran to the 64th pass on a handful of
violations, route each remaining tile several ways at once and took the process past the 47 GB of
memory and 24 GB of swap.

The violations after each pass (``reports/5_route_drc.rpt-N.rpt``) were sorted by type, by the nets
involved and by place: within 0.6 um of an M7 strap of the grid, in the channel between the two
channel-bank columns, within 3 um of an SRAM, or elsewhere in the core.

.. list-table::
   :header-rows: 1

   * - After pass 1 (6,903)
     - Under M7 straps
     - Core
     - Bank channel
     - SRAM edges
   * - M3 short to VDD or VSS
     - 2,011
     - 0
     - 170
     - 113
   * - M3 spacing to VDD or VSS
     - 251
     - 0
     - 25
     - 7
   * - M2 end-of-line keep-out and spacing (signal)
     - 520
     - 2,108
     - 59
     - 18

The M7 straps and the band of 0.6 um beside them cover about a quarter of the core, but held 45%
of the violations, and every short to a supply net lay there. Of the 38 violations left after pass
8, 37 were signal wires at an M3 pad of the grid, all on nets of the scan_en tree (``load_slew``
buffers and ``SE`` pins). Each via stack from the M2 rails to an M7 strap (``add_pdn_connect
-layers {M2 M7}``, seven cuts across the 0.544 um strap) leaves an M3 and an M5 pad across the
strap's width on every rail of its net, every 0.54 um, so no vertical M3 or M5 wire can run under a
strap. Global routing lowers a track's capacity only where a blockage crosses a gcell edge, so it
saw little of these pads and sent M3 guides through the columns. M2 end-of-line violations, most of
the rest, lie in the dense core and cleared by pass 4.

Fix: before global routing (``flow/pre_global_route.tcl``) each M7 strap column, widened by one
M3 track on either side, becomes an M3 obstruction from the bottom to the top of the core (23
columns), which both routers see whole. A first attempt removed the M3 and M5 capacity of the
columns with ``set_global_routing_region_adjustment``, and global routing came out exactly as before
(the same usage on every layer), since the columns are narrower than a gcell. M5 is left open,
because 36 of the north and south pins sit on M5 inside a column. The route stage now also checks
before detailed routing that memory and swap together reach ``ROUTE_MEMORY_GB``
(``scripts/route_memory.sh``) and stops with a message saying what is needed otherwise.

With the obstructions, global routing put 40.1% of M3's lowered capacity to use (39.7% before) and
still found no overflow. The second detailed routing was cut short when its machine was shut down
after pass 1. The third ran on a fresh machine with the same inputs and repeated the second's
figures. After pass 1, 23 violations involved a supply net, against 2,577 M3 shorts and spacing
violations to one before. The passes on guide tiles ended at 48 violations (38 before), all between
signal nets and 43 of them on M2. Of the 48, 45 lay within 0.6 um of an M7 strap column, at the
edges of the new obstructions, where pins must leave on M2. The first pass on stubborn tiles then
grew the process to 48 GB and 20 GB of swap and had done half its tiles after 13 minutes. The run
was stopped 17 minutes into that pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - First attempt: time, violations
     - Third attempt: time, violations
   * - 0
     - 17.8 min, 39,632
     - 15.5 min, 43,950
   * - 1
     - 17.0 min, 6,903
     - 17.5 min, 7,340
   * - 2
     - 10.1 min, 5,911
     - 12.3 min, 5,505
   * - 3
     - 5.9 min, 318
     - 8.6 min, 746
   * - 4
     - 1.1 min, 56
     - 3.5 min, 273
   * - 5 to 7
     - 
     - 5.7 min, 194 to 83
   * - guide tiles, to pass 8 or 12
     - 0.5 min, 38
     - 4.5 min, 48
   * - first pass on stubborn tiles
     - killed after 4 min (out of memory)
     - stopped after 17 min at half its tiles
   * - peak memory before stubborn tiles
     - 47.1 GB
     - 46.7 GB

The passes on stubborn tiles are where the memory goes, and in run ``a1`` they took most of the
2 h 44 min for a handful of violations. Detailed routing now ends with the first pass on stubborn
tiles (``-droute_end_iter 13`` runs passes 0 to 13), and the A0 ECO rips up the nets named in the
router's last violation report and routes them again with the others that it touches
(``flow/eco.tcl``). The fourth attempt, with that setting, repeated the third's passes to 48
violations. Its pass 13 took 26 minutes, peaked at 47.8 GB with 21 GB of swap in use, and left 29
violations (27 shorts, 2 spacing). Detailed routing took 1 h 38 min in all, against 2 h 44 min in
run ``a1``, and it still needs swap on this machine of 47 GB. Memory and swap in use together
peaked at 71.2 GB (48.3 GB of memory and 22.9 GB of swap, sampled every 30 seconds), so
``ROUTE_MEMORY_GB`` is now 76.

RTL check
---------

Run ``a2``'s final netlist passes ``rtl`` (``signoff run --only rtl,equiv``, 504 s), where runs
``a0`` to ``a1e`` left 279 registers and 64 SRAM inputs unmatched. With the register arrays mapped
before the memory pass, every flip-flop keeps its own element's name. One of 52,107 compare points
(``u_rate.noise[13]``) rests on 20,000 random cycles rather than a proof, which the check accepts
with a note. ``equiv`` passes as before. The pending row for ``rtl`` is removed.

Timing after routing
--------------------

Read by the ECO stage on the final database with extracted parasitics, run ``a2`` has a worst setup
slack of -19.9 ps at SS and a worst hold slack of +1.0 ps, and the clock skew at SS is 82.9 ps
(``u_sequencer.rot_set[178]`` earliest, ``u_stacker.odd_beam[4][19]`` latest). Run ``a2e``
(``runs/a2e-eco.rst``) takes it from there.
