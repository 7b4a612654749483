Project checks
==============

``qrd`` is signed off by the ``signoff`` command with ``signoff/qrd.toml``. A few targets of the
specification are outside what that command measures, and each of them is held by a short script
in ``scripts/``. Every script prints one line ``FIGURE name value`` and, as its last line,
``CHECK PASS name`` or ``CHECK FAIL name: reason``. It exits with 0 only on a pass. A missing
input, a tool that stops or a report line that cannot be read is a failure.

.. list-table::
   :header-rows: 1
   :widths: 20 40 16 24

   * - Check
     - Measures
     - Limit
     - Input
   * - ``xcheck``
     - samples of a control output that are unknown after a reset has acted, in a four-state
       simulation
     - 0
     - RTL (optionally the final netlist)
   * - ``scan_shift``
     - chains that do not pass a pattern from ``scan_in`` to ``scan_out`` in shift mode
     - 0 of 12
     - final netlist and the chain report
   * - ``utilisation``
     - standard cells and taps plus macros, over the core area
     - 50% to 54%
     - any database, normally the final one
   * - ``clock_skew``
     - spread of clk arrival over the clk register and SRAM clock pins, at SS, TT and FF
     - 80 ps
     - routed database
   * - ``hold_buffers``
     - area of hold buffers over the standard-cell area
     - under 8%
     - routed database
   * - ``slvt_share``
     - SLVT cells over all standard cells, by count
     - 35%
     - routed database
   * - ``idle_power``
     - standard-cell power while idle, over that of the workload, at TT
     - 15%
     - final netlist and routed database
   * - ``frozen_tree``
     - macros and clock-tree cells whose master, place, orientation or status differ from the
       start database, and clock nets with other pins or other wires
     - 0
     - routed database of an ECO revision (B0) and the database it started from

Commands
--------

The scripts run from the project's root. ``RESULTS`` and ``LOGS`` stand for the flow's result and
log folders of the revision (``build/flow/results/asap7/qrd/a0`` and the matching ``logs``).

.. code-block:: sh

   scripts/xcheck.sh
   scripts/scan_shift.sh $RESULTS/6_final.v $LOGS/3_3_place_gp.log
   DATABASE=$RESULTS/6_final.odb openroad -no_init -no_splash -exit scripts/utilisation.tcl
   DATABASE=$RESULTS/6_final.odb SDC=constraints/qrd_func.sdc SPEF_DIR=$SIGNOFF/parasitics \
     openroad -no_init -no_splash -exit scripts/clock_skew.tcl
   DATABASE=$RESULTS/6_final.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
   DATABASE=$RESULTS/6_final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
   scripts/idle_power.sh $RESULTS/6_final.v $RESULTS/6_final.odb
   DATABASE=$RESULTS/6_final.odb BASE=$START/6_final.odb \
     openroad -no_init -no_splash -exit scripts/frozen_tree.tcl

``START`` is the result folder of the revision that an ECO revision started from. ``SIGNOFF``
is the folder of a sign-off run of the same database: ``clock_skew`` times the tree with sign-off's
own extraction (``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``), since the flow's extraction
put the clock about 100 ps earlier, and its registers in another order, on run ``a5e``
(runs/a4-build.rst); without those files it fails. ``make own-checks`` runs all but
``frozen_tree`` on the final database of the revision (``scripts/own_checks.sh``), ``clock_skew``
with the parasitics of ``build/signoff-REVISION``, and ``make signoff`` runs them beside the
sign-off of each revision, ``clock_skew`` once that sign-off has ended, ``frozen_tree`` on B0
only. A failing check whose name has a row in ``signoff/pending`` counts as open there, any other
failure fails the target.

Products and logs go to ``build/checks/REVISION/``. ``idle_power.sh`` gives Verilator and
OpenROAD the number of threads in ``THREADS`` (3 by default).

Four-state reset check
----------------------

Icarus simulates ``qrd`` from a state in which every register is unknown, with every input idle
and defined and a single AHB slave (``s_ahb_hready`` high). Both resets are asserted together,
then ``rst_n`` alone, then ``hresetn`` alone, then both again, each for at least 16 cycles of its
clock with 300 clk cycles between them. From the fourth clock edge of a domain's first reset on,
its control outputs are sampled on every falling edge of its clock and must never be unknown:

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs
   * - clk
     - ``s_ch_tready``, ``s_desc_tready``, ``m_res_tvalid``, ``m_res_tlast``, ``scan_out``
   * - hclk
     - ``s_ahb_hreadyout``, ``s_ahb_hresp``, ``irq``

Icarus cannot elaborate some SystemVerilog forms of the RTL (struct members as array indices in
``sequencer``), so the files listed in ``design.json`` are read by the slang front end of Yosys,
which synthesis also uses, and written back as word-level Verilog after ``proc`` and ``memory
-nomap``, with no optimisation. An unassigned branch keeps its X, and a multiplexer with an
unknown select gives X wherever its inputs differ.

The testbench is ``scripts/xcheck_tb.sv``. With ``--netlist FILE`` the final netlist is simulated
in the same way, except that ``scan_out`` is not judged there. In the netlist each ``scan_out`` bit
is the last flop of its chain, which need not have a reset.

Scan shift
----------

The final netlist is simulated in Icarus with ``scan_en`` at 1, both resets released and both
clocks at 100 MHz in phase. A different pseudo-random stream enters each ``scan_in`` bit for the
length of the longest chain plus 64 cycles. Chain lengths are read from the lines ``scan chain N:
M flops`` that the stitching step writes to its log. A chain passes when, over the last 64 cycles,
``scan_out`` shows its stream delayed by exactly the chain's length. Every SDFH flop has only a QN
output and inverts the bit, so a chain of odd length returns the stream inverted. A chain that
fails is searched for the delay and polarity at which its stream does come out.

Cell and SRAM models
~~~~~~~~~~~~~~~~~~~~

Both simulations read the kit's Verilog models from the platform through
``scripts/sim_models.py``, which writes a copy under ``build/checks/`` with these changes:

* The specify blocks are dropped, because Icarus and Yosys reject them, and the ``delayed_*``
  nets of their timing checks are tied to the inputs.
* The L and SL cells get copies of the RVT models, since only those ship.
* A write to a fakeram replaces the word. The kit's model ORs it into the old word.
* Flop outputs get a 10 ps delay, so that a flop behind more clock buffers than its neighbour
  cannot take the neighbour's new value in a zero-delay simulation.

Cell-file row check
-------------------

Column j of the cell file holds rows 0 to j - 1 behind a 3-bit row address. The language drops a
write past the last row, whereas synthesis narrows the address and lands the write on another row,
so the RTL and the netlist would part there. ``tb/cell_file_bounds.sv`` is bound into the cell file
and stops the run on any enabled read or write at or past the last row of its column.

The sign-off bench may not reach inside the design, so ``make rangecheck`` builds the same
testbench with the checker in Verilator and runs every entry of the bench's ``plusargs`` list.
Each run must end with ``BENCH PASS`` and without the checker's message. The check covers RTL
simulation only. The descriptor queue's limit of 8 users and the extension steps' limit of 7
columns keep every address in range, so loosening either would show here first.

STATUS crossing check
---------------------

The six STATUS bits cross to hclk through one two-stage synchroniser, and one bit can be taken a
cycle later than another. ``tb/status_skew.sv`` is bound into ``ahb_regs``. It compares every STATUS
read with the words that the status register held, and times each engine change to the reads that
show it and to the last read that does not. With ``+status_skew`` it also replaces the first
synchroniser stage by the model of unequal arrival and late resolution that the ``coherence`` run
of ``doc/interface.rst`` describes. ``make status-skew`` builds the testbench with it and runs
``coherence`` without the model and from eight seeds with it, and the ``ahb`` and ``rst_hclk`` runs
with the model.

The model lets a bit resolve late only on a change that arrives in a window before the edge. The
shortest engine state, a discarded load that a swap takes at once, lasts 2 clk cycles (2,034.5 ps),
465.5 ps less than an hclk cycle. A window wider than that difference could take the same mixed word
at both ends of such a state, two agreeing samples of a word that the engine never held, so the
model's window is kept below it. A flop's real window is a few picoseconds.

Utilisation
-----------

Utilisation is the area of the standard cells, taps included, plus the macros, over the core area.
Fill and decap cells (both LEF class CORE SPACER in ASAP7) are not counted. The floorplan target is
52%, and the check passes from 50% to 54%.

Clock skew
----------

Parasitics are extracted from the routed database with the platform's rules, which serve every
corner, and the SDC of the functional mode is read with propagated clocks. The sinks are every
register clock pin of clk, which must take in the clock pins of all 12 SRAMs. At each corner (SS,
TT, FF) the skew is the latest arrival less the earliest, from ``report_clock_latency`` with
internal latency. The OCV derates of the SDC are removed for this figure, because sign-off applies
them in its slack checks. The SRAM pins load the tree with the capacitance of their typical-only
view at every corner, so their share of the SS and FF figures is an estimate.

Hold buffers
------------

``repair_timing`` names every hold buffer that it inserts ``holdN``. Their area is taken over the
area of all standard cells, taps, fill and decap aside. The figure counts only those names, so a
hold buffer that a later script inserts under another name must follow that pattern.

SLVT share
----------

Every standard cell counts once, clock-tree, repair and hold buffers included. Macros, taps, fill
and decap are not counted. The figure is the share of cells whose master ends in
``_ASAP7_75t_SL``.

Frozen clock tree
-----------------

B0 is an ECO of A0's routed database in which the clock tree and the macros stay as they are.
``signoff``'s ``[frozen]`` table keeps the clock tree's cells, places and sinks; this check names
what moved or changed in terms of the start database. The clock nets are those of signal type
CLOCK in the start database, and the clock-tree cells are the cells that drive them. Each macro
and each such cell must keep its master, location, orientation and placement status, and each
clock net the same pins; a clock net that is missing or new fails. A clock net whose wires the
router moved around a new neighbour, with the same pins, is counted in ``FIGURE
clock_nets_rerouted`` and named, and does not fail the check. The start database must hold the 12
macros and at least one clock net driven by a cell.

Idle power
----------

``tb/qrd_tb.sv`` runs on the final netlist in Verilator, with cell models that Yosys writes from
the TT Liberty files and a latch model of the ICG cells. A harness outside the testbench
(``scripts/saif_main.cpp``) writes the activity from time 0 to a given time as a SAIF file. The
idle window lies between the ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` lines of
``+test=idle``. Verilator's SAIF writer counts from time 0 wherever it is opened, so the window is
taken as the difference of a run traced to its end and one traced to its start
(``scripts/saif_window.py``). The workload is the whole of ``+test=workload``. Both runs must end
with ``BENCH PASS``. Only the ports of the cells and SRAMs are traced, which is where OpenSTA
takes pin activity from. Nets named by synthesis begin with an underscore and are traced only with
``--trace-underscore``.

OpenROAD reads the routed database with extracted parasitics and the TT Liberty files, annotates
each SAIF file in turn under ``qrd_tb/dut`` and reports power. Standard-cell power is the total
less the SRAMs and pads. Each run must give the activity of at least 95% of the pins, and both
the same pins.

Failing inputs
--------------

Each check must reject an input kept in ``tests/cases/checks/``. The Tcl scripts there read
``DATABASE`` and write an edited copy to ``OUTPUT``, on which the check is then run.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - Input
     - Failure
   * - ``xcheck``
     - ``unreset.json``, a stand-in ``qrd`` whose ``irq`` register has no reset
     - ``irq`` unknown
   * - ``scan_shift``
     - ``scan_broken.v`` with ``scan_broken_chains.txt``: chain 4 skips a flop, chain 7 has an
       extra inverter
     - chains 4 and 7
   * - ``utilisation``
     - ``overfill.tcl`` adds buffers worth 10% of the core area
     - above 54%
   * - ``clock_skew``
     - ``early_sram.tcl`` moves one SRAM's clock pin to the clock root net
     - above 80 ps
   * - ``hold_buffers``
     - ``hold_flood.tcl`` adds ``holdN`` buffers worth 10% of the cell area
     - 8% or more
   * - ``slvt_share``
     - ``all_slvt.tcl`` moves every LVT and RVT cell to SLVT
     - above 35%
   * - ``idle_power``
     - ``open_clock_gates.sed`` ties the enable of every clock gate high in a copy of the netlist
     - above 15%
   * - ``frozen_tree``
     - ``frozen_tree_moved.tcl`` moves channel bank 0's SRAM up by one row and swaps the first
       clock buffer to its SLVT twin; ``frozen_tree_rerouted.tcl`` removes the wires of one clock net
     - both cells named; the clock net named
   * - ``rangecheck``
     - ``cell_file_overrun.sv`` drives every legal cell on both ports, then one write or read at
       column 3, row 3
     - that access
   * - ``status-skew``
     - ``status_unagreed.sed`` reads STATUS straight from the synchroniser in a copy of
       ``rtl/ahb_regs.sv``
     - a STATUS read of LOAD_FULL and LOAD_BAD that differ

Mutants
-------

The mutants check of ``signoff`` (``make mutants``) replaces a drawn mutant when a proof shows that
it changes no output, and counts it as a survivor when the proof is still open after about a
minute. The default draw leaves two survivors. One of them changes no output but stays open,
because the proof needs an invariant that spans the sequencer and the rate unit. The reasoning is
given here. The other delays some results by a few cycles and stands as a known weakness of the
testbench.

Rate clock gate held open
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds the enable of ``u_gate_rate.u_icg`` (``enable | rst`` at ``rtl/clk_gate.sv:10``)
at 1, so the rate unit sees every clk edge. With the gate in place the unit misses an edge only
when ``gate_rate`` is 0. The sequencer registers ``gate_rate`` from ``desc_valid || busy``, so
every edge that the mutant adds follows a cycle in which both were 0. Reset and ``scan_en`` open
the gate in both designs.

The rate unit is idle at each added edge. ``busy`` is 0 only when no job is active and
``record_valid``, ``words_valid``, ``finalize_count`` and ``outstanding`` are all 0.
``outstanding`` counts the records that the rate unit has taken less the results that it has passed
to ``res_out``. A record is taken only in ``IDLE``, and ``FINISH`` returns to ``IDLE`` at the edge
that sets ``result_valid``, which must be clear before. ``outstanding`` therefore counts one for a
state other than ``IDLE`` and one for ``result_valid``, and at 0 the unit is in ``IDLE`` with
``result_valid`` and ``store_valid`` (``words_valid``) low. ``record_valid`` rises only from the
record builder, which runs while the head job is active, or from ``error_send`` and ``swap_send``,
which need ``desc_valid``. It is still 0 in the cycle before the added edge, so no record is
offered there.

At an added edge no register with a load condition changes. The state stays ``IDLE``,
``result_valid`` and ``store_valid`` stay 0, and the job fields load only on a taken record.
``layer``, ``rate_sum`` and ``sinr`` load on a taken record or in ``LAYER_STORE``, the result
fields on an unload, and ``noise``, ``noise_mantissa``, ``noise_shift``, ``log_noise``,
``log_layer``, ``positive`` and ``exponent`` only in their own states. Every output of the unit
(``job_ready``, ``result_valid``, ``result_data``, ``store_valid``, ``store_bank`` and
``store_words``) comes from these registers.

Only the registers that load at every edge can differ: ``operand``, ``mantissa``, ``shift``,
``log_base``, ``log_step``, ``log_fraction``, ``log_exponent``, ``remainder``, ``quotient``,
``step_count`` and ``gain``. Each job writes them again before it reads them. ``operand`` takes
the noise in ``NOISE_SQUARE`` and the layer's D at the following edges, and ``mantissa``,
``shift`` and the table registers follow one and two edges later, before ``NOISE_TABLE``,
``NOISE_LOG`` and ``LAYER_D`` read them. Each layer sets ``remainder`` and ``step_count`` in
``LAYER_LOG`` before ``LAYER_DIVIDE`` reads them, shifts all 11 bits of ``quotient`` in its 12
division cycles, and computes ``gain`` again from ``log_layer`` and ``log_noise`` before
``LAYER_STORE``. A record with an error status, and a swap, go from ``IDLE`` to ``FINISH`` and
read none of them. No output of the block can differ. With the mutant on, each of the twelve
bench runs returns every result in the same cycle and with the same content as the design.

Result record held back
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 93 of the control draw sets bit 0 of ``d_wait[1]`` at every boundary operation (the
``if (op_issue)`` assignment at ``rtl/sequencer.sv:1010``). ``d_wait`` holds back the result record
of a job until its last boundary operation has written D. It counts down from ``D_WAIT`` (11
cycles) for each of the two job slots. With the mutant the count of slot 1 reaches zero only in a
cycle in which the boundary unit issues nothing, so the record of a job in slot 1 (every second
job) waits, after its own 11 cycles, until the other job's boundary operations pause. Jobs in slot
0 are not affected.

No result content, order or status changes, and neither do the counters, STATUS or the prefix
state. All twelve runs pass with the mutant on. In the runs below, results leave at the same cycle
or later:

.. list-table::
   :header-rows: 1

   * - Run
     - Largest delay (cycles)
   * - ``smoke``
     - 2
   * - ``workload``
     - 5 for an evaluation, 9 for a store
   * - ``longstall``
     - 9
   * - ``rst_clk``
     - 5

In the runs with random gaps or backpressure the later results move the random streams, so
results there leave earlier or later by more (by hundreds of cycles in the ``stalls`` runs), with
the same content. ``FIGURE group_cycles`` stays at 509 and ``FIGURE pair_cycles`` at 258.

The specification fixes the content and order of results, the stream handshake and when the
counters and events change. For time it gives throughput alone, as steady-state cycles per job
against limits of 550 and 286, and results do not depend on the schedule. Neither the plan nor
``model/schedule.py``, which places the boundary operations and the lane work but not the rate
unit or the result stream, gives a latency from a job's start or last operation to its result. A
delay of at most 9 cycles on every second job leaves both throughput figures unchanged and far
inside their limits. A latency check would have to take its figure from the present RTL, so none
is written. The mutant therefore survives, and a change that delays results by a few cycles
without lowering throughput is not seen by the testbench.
