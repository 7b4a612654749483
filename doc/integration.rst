Integration
===========

``qrd`` is the MU-MIMO group rate evaluator. It scores candidate user groups for the MAC
scheduler, and one instance serves one 100 MHz carrier. The block is a single flat level named
``qrd`` in ASAP7, 179.20 um wide and 286.72 um high, and it contains its twelve SRAM macros. Its
ports, formats and registers are specified in ``doc/interface.rst``, and its floorplan, power
grid and budgets in ``doc/spec.rst``.

This revision (A, run ``a1e``: run ``a1`` with its ECO) is routed and streamed to GDS, and every
check of its whole sign-off run passes but one. It is not signed off. The open items are listed at
the end.

Views
-----

The flow writes its products under ``build/flow/results/asap7/qrd/a1``, and the ECO under
``build/flow/results/asap7/qrd/a1e``. The SDC files of the two modes are kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - View
     - File
     - Built by
   * - GDS
     - ``6_final.gds``
     - ``make final``
   * - DEF
     - ``6_final.def``
     - ``make final``
   * - netlist
     - ``6_final.v``
     - ``make final``
   * - SPEF
     - ``6_final.spef``, extracted with the kit's rules
     - ``make final``
   * - SDC
     - ``constraints/qrd_func.sdc``, ``constraints/qrd_shift.sdc``
     - in the repository
   * - LEF abstract
     - ``build/views/qrd.lef``
     - ``make views``
   * - Liberty timing models
     - ``build/views/qrd_slow.lib``, ``qrd_fast.lib``, ``qrd_typical.lib``
     - ``make views``
   * - pin order
     - the pin placement of ``flow/pin_place.tcl``, read from ``qrd.lef``
     - ``make views``

Both SDC files read ``/opt/signoff/sdc.tcl``, the sign-off tool's procedures that count port
delays from the mean clock arrival at the block's registers. A timing session outside the project
must have that file or replace each ``at_mean_arrival`` call by ``-clock`` and the clock's name,
which is what it gives before the clock tree is built.

Hand-off views
--------------

``make views`` writes the views that chip integration needs into ``build/views``. They are
taken from the routed database of the variant ``FLOW_VARIANT``, that is ``6_final.odb`` and
``6_final.gds`` under ``build/flow/results/asap7/qrd/FLOW_VARIANT``; the signed revision is
``make views FLOW_VARIANT=a1e``. The target does not
run the flow. It stops with an error when either file is missing, when a tool reports an error,
or when a view fails its own check. Each file is written under a temporary name and renamed only
after its step has ended without error, so any file present in ``build/views`` is complete. The
OpenROAD logs are kept in ``build/views/logs``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - View
     - Source
   * - ``qrd.gds``
     - layout
     - copy of ``6_final.gds``
   * - ``qrd.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``qrd.v``
     - netlist
     - ``write_verilog`` from the database, without the cells that have no signal pin
   * - ``qrd_func.sdc``, ``qrd_shift.sdc``
     - constraints of the two modes
     - copies of ``constraints/``
   * - ``qrd_slow.lib``, ``qrd_fast.lib``, ``qrd_typical.lib``
     - timing models of the ``func`` mode
     - ``write_timing_model``
   * - ``qrd_slow.spef``, ``qrd_fast.spef``, ``qrd_typical.spef``
     - parasitics
     - ``extract_parasitics`` with the kit's OpenRCX rules
   * - ``qrd_func_model.sdc``
     - constraints of the timing models
     - ``constraints/qrd_func.sdc`` without ``set_driving_cell``
   * - ``MANIFEST.txt``
     - list of the files above
     - corner, source and SHA-256 of every file

Abstract
~~~~~~~~

The abstract blocks every layer that carries a shape, M1 to M9, over the whole outline of the
block. The parent can therefore reach only the pins and must not route across the block. Signal
pins lie on M4 and M6 at the west edge and on M5 and M7 at the north and south edges. ``VDD`` and
``VSS`` are the M9 straps, with ``USE POWER`` and ``USE GROUND``, and the step fails when either
net has no such pin on M9.

The netlist is written from the same database. Tap cells, fillers and decaps are left out because
they have no signal pin.

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Corner
     - Conditions
     - Libraries
   * - slow
     - SS, 0.63 V, 100 C
     - the kit's SS NLDM views
   * - fast
     - FF, 0.77 V, 0 C
     - the kit's FF NLDM views
   * - typical
     - TT, 0.70 V, 25 C
     - the kit's TT NLDM views

Every corner reads the LVT, RVT and SLVT views and the typical-only views of the two SRAMs
(``fakeram_256x64`` and ``fakeram7_256x34``). The lists are read from the ORFS configuration when
the target runs. The slow and fast corners take the lists that the flow times with, and the
typical corner takes the platform's TT list. The step stops if any placed cell with a signal pin
has no timing view.

Each corner is written in its own OpenROAD session. The session extracts the routed database,
writes the corner's SPEF and reads it back, then reads ``qrd_func_model.sdc`` with propagated
clocks and writes the model. The kit's extraction rules describe a single process corner, so the
three SPEF files hold the same parasitics. Two corners must never share a session, because the
fast model then takes the slow clock-to-output and the parent loses the hold checks at the
block's inputs.

The models describe the ``func`` mode only. ``scan_en`` is held at 0 by case analysis, so the
scan shift has no arcs in them. ``write_timing_model`` adds the delay of the clock port's driving
cell to every arc, so the models are written from a copy of ``qrd_func.sdc`` without
``set_driving_cell``, and the parent applies its own drivers. Setup, hold and clock-to-output
arcs include the block's clock insertion delay.

Options
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Variable
     - Default
     - Use
   * - ``VIEWS_ODB``
     - ``$(RESULTS)/6_final.odb``
     - database to take the views from
   * - ``VIEWS_GDS``
     - ``$(RESULTS)/6_final.gds``
     - layout to copy
   * - ``VIEWS_DIR``
     - ``build/views``
     - output folder
   * - ``VIEWS_CORNERS``
     - ``slow fast typical``
     - corners to model
   * - ``VIEWS_EXTRACT``
     - ``1``
     - 0 estimates the wires from placement and writes no SPEF
   * - ``NUM_CORES``
     - as for the flow
     - threads of each OpenROAD session

``VIEWS_EXTRACT=0`` serves only to try the scripts on a placed database, which has no wires to
extract. Its models are not hand-off views, and the manifest says so.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Clock
     - Frequency
     - Period
     - Uncertainty setup / hold
     - Port edge
   * - ``clk``
     - 983.04 MHz
     - 1017.25 ps
     - 31 / 5 ps
     - south
   * - ``hclk``
     - 400 MHz
     - 2500 ps
     - 75 / 5 ps
     - south

``clk`` is eight times the 122.88 MHz sample rate and ``hclk`` is the fabric clock. The two are
asynchronous, and every path between them ends on a two-stage synchroniser or on data held
stable by a four-phase handshake. The block builds its own clock trees from the two ports, and
the five clock gates of clk sit near its root. The insertion delay is not known until the tree
is built.

Resets
------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Both are active low and may be
asserted and released at any time, with no relation to either clock. Each is synchronised by two
stages in its own domain, and the internal reset ends 2 to 3 cycles of that domain's clock after
the input rises. A reset must be held for at least four cycles of its own clock, and both may be
asserted together at power-up.

Two windows matter to the SoC:

* A channel beat or descriptor offered in the 2 to 3 clk cycles after ``rst_n`` falls may be
  accepted and is then lost with the rest of the engine state.
* An AHB master must not start a transfer while ``hresetn`` is low. A transfer in the first hclk
  cycle after ``hresetn`` rises is held with ``s_ahb_hreadyout`` low until the internal reset
  ends, and is then performed.

``rst_n`` alone clears the engine and drops its jobs and results. ``hresetn`` alone clears the
registers, and the engine finishes every descriptor it has accepted. ``doc/interface.rst``
describes both cases in full.

Modes and scan
--------------

The block has two modes. In ``func`` the input ``scan_en`` must be 0. In ``shift`` ``scan_en``
is 1, which selects the scan input of every flip-flop and opens every clock gate, and both clocks
run at 100 MHz. Capture cycles run with ``scan_en`` at 0 and are timed as the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Function
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 12
     - chain inputs, bit n feeds chain n
   * - ``scan_out``
     - 12
     - chain outputs, bit n ends chain n

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Chains
     - Clock
     - Length in the a0 placement
   * - 0 to 10
     - ``clk``
     - 1,462 or 1,463 flip-flops each
   * - 11
     - ``hclk``
     - 186 flip-flops

No chain crosses clocks, so the chains have no lockup latch. The chains are stitched after global
placement in location order, and their lengths change with every synthesis. The stitching step
prints each chain's length and its first and last flip-flop. The ASAP7 scan flip-flop has only
an inverted output, so a chain of odd length returns its input inverted. Scan ports are timed
with 400 ps outside in ``func`` and 4000 ps outside in ``shift``, scan chain 11 against hclk and
the others against clk.

Ports
-----

Every output is driven by a register. Port delays count from the mean clock arrival at the
block's registers, and every minimum delay is 0. The constraints drive each input with a
``BUFx4_ASAP7_75t_R`` and load each output with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 36 10 10 20

   * - Interface
     - Ports
     - Clock
     - Edge
     - Outside delay, in and out
   * - channel stream
     - ``s_ch_tvalid``, ``s_ch_tdata``, ``s_ch_tlast``, ``s_ch_tready``
     - clk
     - west
     - 460 ps
   * - descriptor stream
     - ``s_desc_tvalid``, ``s_desc_tdata``, ``s_desc_tready``
     - clk
     - north
     - 410 ps
   * - result stream
     - ``m_res_tvalid``, ``m_res_tdata``, ``m_res_tlast``, ``m_res_tready``
     - clk
     - north
     - 510 ps
   * - AHB-Lite slave
     - ``s_ahb_*``, ``irq``
     - hclk
     - south
     - 1250 ps
   * - clocks, resets, scan
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
     -
     - south
     -

The reverse handshake of each stream takes its interface's figure. The west and east edges use
M4 and M6 for pins, and the north and south edges M5 and M7. The east edge has no pins. Signal
routing inside the block stays on M1 to M7, and M8 and M9 carry only its supply.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at the slow corner. Its
supply pins are the vertical M9 straps, 1.96 um wide and running the height of the core, at a
6 um pitch for each net. The 30 VSS straps are centred at x = 4.08 + 6 n um (n = 0 to 29) and the
29 VDD straps at x = 7.08 + 6 n um (n = 0 to 28), measured from the block's lower left corner.

The block's static drop is analysed with each rail fed at points on a 50 um bump pitch.
VDD points lie on the grid (25 + 50 i, 25 + 50 j) um, VSS points are offset from them by 25 um in
both directions, and each point is moved along x to the nearest M9 strap of its net. The SoC must
connect its bumps, or its own grid, to the block's M9 straps at that pitch or closer. A sparser
connection gives a larger drop than the block's figure.

Within the block the static drop is limited to 3% of the supply, 21 mV on each rail. The SoC's
own drop from its bumps to the M9 straps adds to it, so the SoC's budget must leave the block its
3%.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Figure
     - Basis
   * - channel banks, 8
     - 3 mW each
     - assumed, typical-only SRAM views
   * - prefix banks, 4
     - 2 mW each
     - assumed, typical-only SRAM views
   * - SRAMs in all
     - 32 mW
     - estimate
   * - whole block, workload
     - 130.4 mW
     - sign-off power check of run ``a1e`` at TT, activity of ``+test=workload``
   * - standard cells, idle
     - 13.89% of the workload figure
     - ``scripts/idle_power.sh`` on run ``a1e`` (limit 15%)

The workload figure is measured on the final netlist with the activity of the testbench's
sustained workload. The SRAM part of it rests on their typical-only views and is an estimate.

Open items
----------

The A layout of run ``a1e`` (``runs/a1-route.rst``, ``runs/a1e-eco.rst``) is routed and streamed,
and its whole sign-off run passes every check but ``rtl``: setup +12.5 ps at SS, hold +6.1 ps at
FF, skew 67.0 ps, static drop 2.46%, DRC on the sampled windows, LVS, gate-level simulation,
netlist equivalence and crossings. The block is not signed off. The items below are open:

* the sign-off check ``rtl`` leaves 279 registers and 64 SRAM inputs unmatched to the RTL, since
  synthesis renames flip-flops of widened memories (figure in ``signoff/pending``)
* the B0 revision (hold uncertainty 10 ps, data transition 180 ps), which has no script yet

The synthesised netlist has about 133,000 cells, 2.7 times the 50,000 of the requirements.
