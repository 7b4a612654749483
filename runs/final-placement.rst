Placement of the frozen RTL on the sized die
============================================

The frozen RTL (commit 8c06bbb) was synthesised with the committed settings (ABC target 750 ps,
LANES 4) and placed with the committed flow (``make floorplan place FLOW_VARIANT=final``) on a
die of 184.4 x 295.04 um, sized for 52% utilisation on the final database from this synthesis.
The synthesis is the one of run ``place-750``, whose inputs are the same. Scan chains are
stitched by strips with both ends at the south edge and the output buffers at their pins, and the
placement ends with setup repair.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 19498.24 (+3.35%)
   [INFO RSZ-0094] Found 16 endpoints with setup violations.
       final |       1 |      12 |        0 |      0 |     0 |    +0.0% |    1.659 | ...
   worst slack max -8.43
   tns max -11.65
   worst slack min 0.86

The worst path after detailed placement is a read of the xbuf column selected by the sequencer
(``u_sequencer.x_read_zero[0]`` to ``u_xbuf.boundary_re[11]``, 958 ps against 949.5 ps
required), through a 46-load buffer of the column select. Two endpoints fail, both in xbuf.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-750 (first stitching)
     - final
   * - placed worst setup slack, SS (ps)
     - -71.1
     - -8.4
   * - placed TNS, SS (ps)
     - -76.1
     - -11.7
   * - failing endpoints
     - 1 (scan_out[10])
     - 2 (xbuf)
   * - utilisation (``scripts/utilisation.tcl``)
     - not measured
     - 46.7% (17,604 um2 cells, 184 um2 taps, 7,118 um2 SRAMs, 53,325 um2 core)
   * - SLVT share (``scripts/slvt_share.tcl``)
     - not measured
     - 5.9% (7,493 of 126,808 cells)

The scan chains hold 1,494 or 1,495 flops each in the clk domain and 186 in the hclk domain.
``signoff run --early`` on the placed database passes lock, placement (taps), sdc, constrained and
exceptions in both modes.

Stage times on 8 threads: floorplan 3 min, global placement 2.5 and 18.3 min, repair_design
2.6 min, detailed placement with setup repair 8.9 min.

Utilisation is below the 52% target at this stage by design: the clock tree, hold repair and
the remaining repair add about 15% to the cell area. Not run: the clock tree, hold at the fast
corner with a built tree, routing, and everything after them. The slack figures use estimated
wires and ideal clocks.
