Integration
===========

``qrd`` is the MU-MIMO group rate evaluator. It scores candidate user groups for the MAC
scheduler, and one instance serves one 100 MHz carrier. The block is a single flat level named
``qrd`` in ASAP7, 179.20 um wide and 286.72 um high, and it contains its twelve SRAM macros. Its
ports, formats and registers are specified in ``doc/interface.rst``, and its floorplan, power
grid and budgets in ``doc/spec.rst``.

Revisions
---------

Two revisions of the block ship. They have the same RTL, outline, pins, macros and clock tree,
so one abstract and one pin order serve both. They differ in their hold uncertainty and data
transition limit, and therefore in the cells that repair added and in their timing models and
constraints.

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 34

   * - Revision
     - Database
     - Limits
     - Constraints
   * - A0
     - run ``a5`` with its ECO, ``build/flow/results/asap7/qrd/a5e``
     - hold uncertainty 5 ps, data transition 250 ps
     - ``constraints/qrd_func.sdc``, ``constraints/qrd_shift.sdc``
   * - B0
     - ECO of A0's routed database, ``build/flow/results/asap7/qrd/b0``
     - hold uncertainty 10 ps, data transition 180 ps
     - ``constraints/qrd_b0_func.sdc``, ``constraints/qrd_b0_shift.sdc``

B0 follows the foundry's B0 reliability guidance, and every other figure of B0 is A0's. Its ECO
may resize cells and add buffers, and moves at most 3% of the instances: in release 1.2 it added
437 cells, resized 39 (four of them by threshold swaps on the routed wires), and moved 15 (0.01%). The clock tree, the
macros, the pins and the outline are those of A0, and ``signoff/qrd_b0.toml`` holds the tree, the
pins, their order and the outline to A0's database. A0 is signed off with ``signoff/qrd.toml``
and B0 with ``signoff/qrd_b0.toml``, and the result of each run is recorded in ``runs/``.

Views
-----

``make views`` writes the hand-off views of both revisions, A0 into ``build/views/a0`` and B0
into ``build/views/b0``. ``make views-a0`` and ``make views-b0`` write one revision. Each view
is taken from the revision's ``6_final.odb`` and ``6_final.gds``, and the target does not run the
flow. It stops with an error when either file is missing, when a tool reports an error, or when
a view fails its own check. Each file is written under a temporary name and renamed only after
its step has ended without error, so any file present in a revision's folder is complete. The
OpenROAD logs are kept in its ``logs`` folder. None of these files is kept in the repository.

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
   * - ``qrd_pins.csv``
     - pin order
     - ``flow/views_pins.tcl``, by query of the database
   * - ``qrd_func.sdc``, ``qrd_shift.sdc``
     - constraints of the two modes
     - ``write_sdc`` after the revision's SDC is read with the built tree
   * - ``qrd_slow.lib``, ``qrd_fast.lib``, ``qrd_typical.lib``
     - timing models of the ``func`` mode
     - ``write_timing_model``, one session for each corner
   * - ``qrd_slow.spef``, ``qrd_fast.spef``, ``qrd_typical.spef``
     - parasitics
     - ``extract_parasitics`` with the kit's OpenRCX rules
   * - ``qrd_func_model.sdc``
     - constraints of the timing models
     - ``qrd_func.sdc`` without ``set_driving_cell``
   * - ``MANIFEST.txt``
     - list of the files above
     - revision, corner, source and SHA-256 of every file

Abstract and netlist
~~~~~~~~~~~~~~~~~~~~

The abstract blocks every layer that carries a shape, M1 to M9, over the whole outline of the
block. The parent can therefore reach only the pins and must not route across the block. ``VDD``
and ``VSS`` are the M9 straps, with ``USE POWER`` and ``USE GROUND``, and the step fails when
either net has no such pin on M9.

The netlist is written from the same database. Tap cells, fillers and decaps are left out because
they have no signal pin.

Constraints
~~~~~~~~~~~

The SDC files in ``constraints/`` count each port budget from the mean clock arrival at the
block's registers. They read ``/opt/signoff/sdc.tcl``, the sign-off tool's procedures, which
choose the register nearest that mean once the tree is built, so they are not plain SDC. The
hand-off SDC of each mode is therefore written by the tool. The revision's SDC is read against
the routed database with all three corners loaded and the clocks propagated, and ``write_sdc``
writes what it set. Each budget is then a number in ps with ``-reference_pin`` naming the clock
pin of that register. ``qrd_func.sdc`` and ``qrd_shift.sdc`` are complete without any other file.
Times are in ps and capacitances in fF, the units of the ASAP7 libraries, and the files carry no
``set_units``. The derates of the SRAMs appear once for each corner because every corner reads
the SRAM views.

``scripts/check_sdc.tcl`` evaluates a written file in a Tcl interpreter that holds only the
standard SDC commands and their object queries (``get_ports``, ``all_clocks`` and the like, and
``list``). A Tcl variable, a procedure, ``set``, ``expr``, ``source``, argument expansion or any
command outside SDC fails the check, which prints the line of each. The step fails unless both
written files pass. Before them the check is run on ``tests/cases/checks/sdc_tcl.sdc``, which
holds seven such commands, and the step fails if the check passes it.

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

Each corner is written in its own OpenROAD session, which reads the corner's SPEF and
``qrd_func_model.sdc`` with propagated clocks. Two corners must never share a session, because
the fast model then takes the slow clock-to-output and the parent loses the hold checks at the
block's inputs. The kit's extraction rules describe a single process corner, so the three SPEF
files hold the same parasitics.

The models describe the ``func`` mode only. ``scan_en`` is held at 0 by case analysis, so the
scan shift has no arcs in them. ``write_timing_model`` adds the delay of the clock port's driving
cell to every arc, so the models are written from a copy of ``qrd_func.sdc`` without
``set_driving_cell``, and the parent applies its own drivers. Setup, hold and clock-to-output
arcs include the block's clock insertion delay.

Options
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Variable
     - Default
     - Use
   * - ``VIEWS_REVISIONS``
     - ``a0 b0``
     - revisions written by ``make views``
   * - ``VIEWS_RESULTS_a0``, ``VIEWS_RESULTS_b0``
     - the results folders of the ECO of ``FLOW_VARIANT`` and of ``b0``
     - folder that holds the revision's ``6_final.odb`` and ``6_final.gds``
   * - ``VIEWS_FUNC_SDC_a0``, ``VIEWS_SHIFT_SDC_a0`` and the same for ``b0``
     - the files in the table of revisions
     - constraints of each mode
   * - ``VIEWS_DIR``
     - ``build/views``
     - output folder, with one folder for each revision
   * - ``VIEWS_CORNERS``
     - ``slow fast typical``
     - corners to model
   * - ``VIEWS_EXTRACT``
     - ``1``
     - 0 estimates the wires from placement and writes no SPEF
   * - ``VIEWS_ODB``, ``VIEWS_GDS``
     - the revision's files
     - another database or layout, for ``make views-a0`` or ``make views-b0``
   * - ``NUM_CORES``
     - as for the flow
     - threads of each OpenROAD session

``VIEWS_EXTRACT=0`` serves only to try the scripts on a placed database, which has no wires to
extract, for example
``make views-a0 VIEWS_DIR=/tmp/views VIEWS_ODB=3_place.odb VIEWS_GDS=dummy.gds VIEWS_EXTRACT=0``.
Its views are not hand-off views, and the manifest says so.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 30 20

   * - Clock
     - Frequency
     - Period
     - Uncertainty setup / hold, A0 and B0
     - Port edge
   * - ``clk``
     - 983.04 MHz
     - 1017.25 ps
     - 31 / 5 ps, 31 / 10 ps
     - south
   * - ``hclk``
     - 400 MHz
     - 2500 ps
     - 75 / 5 ps, 75 / 10 ps
     - south

``clk`` is eight times the 122.88 MHz sample rate and ``hclk`` is the fabric clock. The two are
asynchronous, and every path between them ends on a two-stage synchroniser or on data held
stable by a four-phase handshake. The SoC may therefore run them from unrelated sources. The
block builds its own clock trees from the two ports, and the five clock gates of clk sit near its
root. Its insertion delay at each corner is in the timing models, and the parent must balance
its own registers that exchange data with the block against it.

Resets
------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Both are active low and may be
asserted and released at any time, with no relation to either clock. Each is synchronised by two
stages in its own domain, and the internal reset ends 2 to 3 cycles of that domain's clock after
the input rises. A reset must be held for at least four cycles of its own clock, and both may be
asserted together at power-up.

While a domain's internal reset is active, none of its ports accepts a transfer. ``s_ch_tready``,
``s_desc_tready`` and ``m_res_tvalid`` are 0 while the engine reset is active. Two windows
matter to the SoC:

* A channel beat or descriptor offered in the 2 to 3 clk cycles after ``rst_n`` falls may be
  accepted and is then lost with the rest of the engine state.
* An AHB master must not start a transfer while ``hresetn`` is low, because such a transfer is
  held for at most three cycles and is dropped if the reset lasts longer.

An access in the first cycle after a reset ends is served. A beat or descriptor that has been
offered since the first clk cycle after ``rst_n`` rises is taken as soon as its ``tready``
rises. An AHB transfer in the first hclk cycle after ``hresetn`` rises is held with
``s_ahb_hreadyout`` low until the internal reset ends, and is then performed.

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
     - Length in run ``a5``, and so in A0 and B0
   * - 0 to 10
     - ``clk``
     - 1,494 or 1,495 flip-flops each
   * - 11
     - ``hclk``
     - 186 flip-flops

No chain crosses clocks, so the chains have no lockup latch. The chains are stitched after global
placement in location order, and their lengths change with every synthesis. The stitching step
prints each chain's length and its first and last flip-flop in the log of global placement
(``3_3_place_gp.log``). The B0 ECO leaves the chains as they are. The ASAP7 scan flip-flop has only
an inverted output, so a chain of odd length returns its input inverted. Scan ports are timed
with 400 ps outside in ``func`` and 4000 ps outside in ``shift``, scan chain 11 against hclk and
the others against clk.

Pins
----

Every signal pin lies on the west, north or south edge at a fixed place that the floorplan
script sets (``flow/pin_place.tcl``), so the pins do not move when placement changes and every
instance of the block presents the same pins. Each bus stands in bit order, bit 0 at the south or
west end, at a pitch of 0.192 um on one layer, with a slot skipped where an M7 strap of the grid
stands over it. The east edge has no pins. The groups and their derivation are in
doc/spec.rst (Pins).

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - Edge
     - Ports
     - Layer
     - Span (um)
   * - west
     - ``s_ch_*``, facing the channel estimator
     - M4
     - y = 149.676 to 162.348
   * - north
     - ``s_desc_*``, facing the scheduler
     - M5
     - x = 125.676 to 138.924
   * - north
     - ``m_res_*``, facing the scheduler
     - M5
     - x = 145.740 to 172.812
   * - south
     - ``scan_*``
     - M5
     - x = 57.276 to 62.460
   * - south
     - ``clk``, ``rst_n``
     - M5
     - x = 104.124, 106.044
   * - south
     - ``s_ahb_*``, ``hclk``, ``hresetn``, ``irq``
     - M5
     - x = 148.764 to 167.196

Each pin is 0.024 um wide and 0.084 um deep from the die edge. The full list follows.

.. include:: pins.rst

``qrd_pins.csv`` gives the pin order of a revision as the database holds it, with one row for
every pin and these columns:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``pin``
     - port name, one row for each bit
   * - ``edge``
     - ``N``, ``E``, ``S`` or ``W``, or ``-`` for a supply strap
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the block's lower left corner
   * - ``order``
     - position along the edge, from 1, counted from west to east on the north and south edges
       and from south to north on the west and east edges. Supply straps are counted from west
       to east.

The script stops if a signal port has other than one pin shape, is not placed, or does not touch
the die edge. The pin order of B0 must equal A0's, and sign-off holds B0 to it.

Ports
-----

Every output is driven by a register. Port delays count from the mean clock arrival at the
block's registers, and every minimum delay is 0. The constraints drive each input with a
``BUFx4_ASAP7_75t_R`` and load each output with 10 fF. The figures are the same in both
revisions.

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

The reverse handshake of each stream takes its interface's figure. The data transition limit is
250 ps in A0 and 180 ps in B0, and 150 ps on clock paths in both. Signal routing inside the block
stays on M1 to M7, and M8 and M9 carry only its supply.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at the slow corner. Its
supply pins are the vertical M9 straps, 1.96 um wide and running the height of the core, at a
6 um pitch for each net. The 30 VSS straps are centred at x = 4.08 + 6 n um (n = 0 to 29) and the
29 VDD straps at x = 7.08 + 6 n um (n = 0 to 28), measured from the block's lower left corner.
``qrd_pins.csv`` lists every strap.

The block's static drop is analysed with each rail fed at points on a 50 um bump grid. VDD points
lie on the grid (25 + 50 i, 25 + 50 j) um, VSS points are offset from them by 25 um in both
directions, and each point is moved along x to the nearest M9 strap of its net. That gives 24
VDD and 15 VSS points, listed under ``[power]`` in ``signoff/qrd.toml``. The SoC must connect
its VDD and VSS bumps, or its own grid, to the block's M9 straps at that pitch or closer. A
sparser connection gives a larger drop than the block's figure.

The drops of the SoC and the block add. Sign-off holds the block to 3% of the supply (21 mV) on
each rail, from the bump points to the cells, and the measured figure of each revision is in its
sign-off record in ``runs/``. Where the SoC holds the whole path from its supply to the cells to
3%, the block's measured figure is the block's share, and the SoC's bumps and grid may take only
the rest.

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
     - sign-off record of the revision
     - sign-off power check at TT, activity of ``+test=workload``
   * - standard cells, idle
     - record of the revision, limit 15% of the workload figure
     - ``scripts/idle_power.sh`` on the revision's final database

The SRAMs have typical-only timing and power views, so several figures of the block are
estimates:

* the SRAM power and the SRAM part of the static drop, which rest on the assumed figures above
* every SRAM timing arc at the slow and fast corners, including those in ``qrd_slow.lib`` and
  ``qrd_fast.lib``, which take the typical view with a derate of 10% in place of the 5% on the
  standard cells
* the SRAM share of the clock skew at SS and FF, since the SRAM clock pins load the tree with
  their typical view

Rebuilding
----------

The repository rebuilds both revisions from its own checkout and the installed tools.
``make signoff`` builds A0 (the flow of run ``a5`` to GDS and its ECO) and signs it off, then
builds B0 as an ECO of A0's routed database (repairs, rerouting of the touched nets, then threshold
swaps on the routed wires) and signs it off at B0's limits. ``make views`` then
writes the views of both. ``make b0`` rebuilds B0 alone from an existing A0 database, and
``make views-a0`` or ``make views-b0`` rewrites the views of one revision.

Open items
----------

Both revisions of release 1.2 come from one uninterrupted ``make signoff ECO=1 RECORD=1``
(``runs/release-1.2.rst``). A0 (run ``a5e``) ended ``SIGNOFF PASS`` in the whole sign-off run of
``signoff/qrd.toml`` with the project's own checks passing beside it. B0 (run ``b0``) ended ``SIGNOFF PASS`` in that of ``signoff/qrd_b0.toml``,
also with its own checks passing. Their figures
are in ``runs/signoff.csv``. ``make views`` and ``signoff run --release`` were not run on release
1.2, so the views must be written with ``make views`` before hand-off.

Items that the SoC should know:

* B0's clock nets keep A0's wires: B0's routing held them as fixed wires, and the own check
  ``frozen_tree`` found 0 of 725 clock nets with other wires. Sign-off read B0's mean clk arrival
  at SS 0.06 ps under A0's (358.49 against 358.55 ps) with the same clock cells and
  wires; balance the parent against the views of the revision that it instantiates.
* The SRAM timing, the SRAM power and the SRAM share of the drop are estimates (see Power above).
