First synthesis and placement at full size
==========================================

The RTL as first integrated (LANES 4) was taken through synthesis, floorplan and placement on a die of
196.02 x 313.74 um, sized for the count that synthesis gave. The run decided three settings of the flow
and showed how far the netlist is from its clock.

Synthesis gave 167,965 cells, 19,951 um2 of standard cells, 15,631 flip-flops and 7,118 um2 of SRAM.
A hierarchical synthesis of the same RTL, run only to split the count by unit, gave:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flip-flops
   * - xbuf
     - 49,555
     - 5,477
     - 4,272
   * - boundary
     - 29,636
     - 3,616
     - 2,377
   * - sequencer
     - 19,710
     - 2,360
     - 2,643
   * - lanes (four)
     - 53,316
     - 6,627
     - 2,584
   * - cell_file
     - 11,829
     - 1,426
     - 1,440
   * - rate
     - 6,012
     - 752
     - 947

The 256-entry tables of the boundary and rate units come in as memories of up to 7,680 bits, above the
flow's default limit of 4,096 (``Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS``). The limit
is raised to 16,384 bits, and the tables map to logic.

Setup repair at the floorplan stage ran for 690 s and moved the worst slack from -252.7 to -252.4 ps,
since there are no wires yet to repair against. The floorplan now only removes the synthesis buffers
(``REMOVE_ABC_BUFFERS``), and repair is left to placement.

The supply check after detailed placement stopped the run:

.. code-block:: text

   unconnected supply pin wire78193/VDD
   unconnected supply pin load_slew78196/VDD
   [ERROR FLW-0020] 104 supply pins are not on a supply net

The buffers that repair_design inserts are not joined to the supplies until the final report. The hook
now runs global_connect before it checks.

Placed timing, after repair_design and detailed placement, at the slow corner with scan flops, clock
gates, 5% derates and 31 ps of uncertainty, with ideal clocks:

.. code-block:: text

   worst slack max -443.28
   tns max -1695632.00
   worst slack min -3.52

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - worst path
   * - boundary
     - -443
     - ``entry[0]`` to ``d_new[1]``
   * - chan_load
     - -431
     - port ``s_ch_tvalid`` to ``load_count[30]``
   * - lane (unit 0)
     - -412
     - ``sine_im_sum`` to ``out_im``
   * - res_out
     - -402
     - port ``m_res_tready`` to ``error_count[31]``
   * - sequencer
     - -338
     - ``job_last`` to ``b_op_sigma``
   * - xbuf
     - -324
     - ``u_stacker.job`` to ``entry_im``, one bit fanning out to the whole buffer
   * - rate
     - -318
     - to ``mantissa[17]``

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 16.5 min
     - 167,965 cells
   * - floorplan, with setup repair
     - 13 min
     - worst slack -252 ps
   * - global placement without pins, then with pins
     - 3.2 and 21.7 min
     - utilisation 50.2% of 60,403 um2
   * - repair_design and detailed placement
     - 2 and 10 min
     - worst slack -443 ps

The floorplan check and signoff's early run passed on the placed database (lock, placement, sdc,
constrained, exceptions), and the crossings check passed with the entries now listed. The 12 chains
held 1,404 or 1,405 flip-flops each in the clk domain and 186 in the hclk domain, with 15 synchroniser
first stages stitched in front of their second stages.

Not checked: the clock tree, routing and everything after them. The utilisation at global placement
already leaves no room for the growth that the clock tree and timing repair bring.
