Run a2e: ECO on run a2
======================

Run ``a2e`` is the ECO stage (``flow/eco.tcl``) on the final database of run ``a2``
(``runs/a2-route.rst``), with the flow of commit 0e2149c. It has not reached a database: its
detailed routing had not ended when this record was written.

Starting point
--------------

Read with the extracted parasitics of run ``a2``, at SS with OCV derates and uncertainty:

::

    before the ECO
    worst slack max -19.9
    worst slack min 1.0
    clock skew at slow: 82.9 ps, u_sequencer.rot_set[178]$_DFFE_PP_/CLK to u_stacker.odd_beam[4][19]$_DFFE_PP_/CLK
    ECO: 54 nets in the routing violations of the base

The 54 nets are those named in the router's last report (29 violations after pass 13).

Clock balancing
---------------

The first ECO attempt (flow of 66d3782) stopped its clock balancing at the first candidate, since
making ``clkbuf_0_clk`` faster took setup to -28.3 ps, below its floor of -19.9 ps, and the search
ended there with the skew still at 82.9 ps. The balancing now sets such a buffer aside and tries
the next one, and also undoes a swap that raises the skew (``vt_balance_clock`` with ``persist``).
The clock-tree stage keeps the old behaviour, so that its results repeat. On run ``a2``:

::

    clock skew: clkbuf_0_clk faster undone, setup -28.3 ps, hold -2.9 ps
    clock skew: clkbuf_1_0__f_clk faster undone, setup -24.1 ps, hold -0.1 ps
    clock skew at slow: 80.0 ps ... 76.2 ps ... 72.2 ps
    clock skew: u_gate_array.u_icg faster undone, setup -27.9 ps, hold -3.0 ps
    clock skew: clkbuf_0_array_clk faster undone, setup -24.0 ps, hold -0.8 ps
    clock skew at slow: 71.1 ps ... 67.9 ps, u_sequencer.rot_set[178]$_DFFE_PP_/CLK to u_xbuf.g_column[3].entry_im[4][6]$_DFFE_PP_/CLK

Five swaps were kept: ``delaybuf_4_clk``, ``delaybuf_5_clk``, ``delaybuf_2_clk`` and
``clkbuf_1_0_0_array_clk`` to SLVT, and the stacker's clock gate ``u_gate_stacker.u_icg`` from RVT
to LVT. Setup swaps of data cells followed in eight passes (117 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``a2``
     - After the swaps
   * - clock skew at SS (ps)
     - 82.9
     - 67.9
   * - worst setup slack at SS (ps)
     - -19.9
     - +5.1
   * - worst hold slack (ps)
     - +1.0
     - +0.4

Repair and routing
------------------

Repair with new cells followed, because hold was under its margin of 5 ps and the base had
routing violations. It inserted 31 hold buffers and one slew buffer, and 118 nets lost their
wires (the 54 of the violations and those whose cells were added or moved).

The incremental detailed routing then stopped in pin access with DRT-1231 on a net that the ECO
had not touched::

    [ERROR DRT-1231] Pin u_res_out.error_count\[18\]$_SDFFE_PN0P_/SE does not have access point

The stage catches that error, rips up the pin's net and routes again, but the Tcl error holds only
the message ID, so the first attempt's retry never matched and the stage failed. The retry now
reads the pin from the router's output (``utl::teeStringBegin``). In the second attempt it did:

::

    6_eco: u_res_out.error_count\[18\]$_SDFFE_PN0P_/SE has no access point, rerouting net33275

The second detailed routing, though, counted 7,878 violations at 30% of its first pass and 15,765 at
60%, the pattern of a full route of the design (run ``a2``'s pass 0 had 15,500 at 70%) rather than
of 119 nets, and it was stopped at 70% of that pass. The likely cause is that the failed first call
had already begun its work on the whole design, so that the retry in the same OpenROAD session no
longer routes incrementally. The legalisation of the ECO's cells now keeps one free site on either
side of each new or resized cell (``dpl::set_padding_inst`` in ``flow/eco_steps.tcl``), so that no
untouched pin loses its access points. That change has been written but not yet run through detailed
routing: its first trial stopped on the padding command's argument type before legalisation, and the
second had not reached routing when this record was written. Not yet tried either: running the retry
in a session of its own from a database written before detailed routing.
