A0 sizing and placed timing
===========================

The die was sized from the synthesis at LANES 4 and the netlist placed with timing- and
routability-driven global placement, repair_design and detailed placement. Synthesis counts at the three
accepted lane counts, with the top parameter set on the synthesis command line:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - standard cells (um2)
     - flip-flops
   * - 3
     - 139,068
     - 16,890
     - 15,746
   * - 4
     - 150,572
     - 18,305
     - 16,275
   * - 5
     - 166,843
     - 20,272
     - 17,317

The core holds the standard cells with 0.073 um2 for each scan flop, 15% for repair, the clock tree and
hold buffers, and 7,119 um2 of SRAM, at 52%: (18,305 + 16,275 x 0.073) x 1.15 + 7,119 = 29,537 um2 over
0.52 is 56,800 um2. With the height 1.6 times the width and a 1.08 um margin, the die is 190.62 x 305.10
um and the core 188.46 x 302.94 um (57,092 um2). The placed database reads 49.4% with taps and repair
buffers, before the clock tree and timing repair.

Placed timing at the slow corner, with scan flops, clock gates, 5% derates, 31 ps of uncertainty and
ideal clocks:

.. code-block:: text

   worst slack max -290.53
   tns max -412282.00
   worst slack min -0.54

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - worst path
   * - boundary
     - -290.5
     - ``entry[0]`` to ``d_state[7]``
   * - lanes (units 0 and 1)
     - -276.8 and -272.4
     - ``cosine_im_sum`` to ``out_im``, ``cosine_re_sum`` to ``out_re``
   * - sequencer
     - -148.0
     - ``head_remaining`` to ``rot_ready``
   * - rate
     - -127.1
     - ``noise_mantissa`` to ``exponent``
   * - xbuf
     - -111.3
     - ``u_sequencer.x_read_zero`` to ``read_re``
   * - res_out, cell_file, desc_queue
     - -18.3, -14.0, -4.8
     - counter and read-port paths
   * - scan_out[10], [8], [9]
     - -167.0, -68.2, -57.0
     - chain ends far from the south edge, unbuffered

The placed target of -51 ps is missed by about 240 ps. The paths inside the boundary unit and the
lanes are arithmetic between two registers, so they are closed in the RTL and not by relaxing the
constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 17.8 min
   * - floorplan, SRAMs, taps and grid
     - 3 min
   * - global placement without pins, then with pins
     - 3.1 and 21.7 min
   * - repair_design, detailed placement, placed report
     - 2, 10 and 6 min

The three scan_out paths failed because the chains ran in horizontal bands from south to north, so most
of them ended far from the scan pins on the south edge. Each chain now runs up one half of a vertical
strip and back down the other. Stitched on the database of the first global placement (without pins),
every clk chain ended within about 50 um of the south edge, and the floorplan check passed (chains of
1,462 and 1,463 flops). This stitching has not yet been through a full placement.

Not run: the clock tree, routing and everything after them.
