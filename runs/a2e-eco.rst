Run a2e: ECO on run a2
======================

Run ``a2e`` is the ECO stage (``flow/eco.tcl``) on the final database of run ``a2``
(``runs/a2-route.rst``). This record is of the build from an empty build folder in a clean clone
(``make signoff ECO=1 RECORD=1``, commit ad3bf7c, with the ECO of 9f4bb4a after its first
attempt). Run ``a2`` repeated there exactly: 29 routing violations after pass 13 (27 shorts, 2
spacing), -19.9 ps of setup slack, +1.0 ps of hold slack and 82.9 ps of clock skew at SS, read with
its extracted parasitics.

Starting point
--------------

::

    before the ECO
    worst slack max -19.9
    worst slack min 1.0
    clock skew at slow: 82.9 ps, u_sequencer.rot_set[178]$_DFFE_PP_/CLK to u_stacker.odd_beam[4][19]$_DFFE_PP_/CLK
    ECO: 54 nets in the routing violations of the base

The 54 nets are those named in the router's last report (29 violations after pass 13).

Clock balancing
---------------

An earlier ECO (flow of 66d3782) stopped its clock balancing at the first candidate, since making
``clkbuf_0_clk`` faster took setup to -28.3 ps, below its floor of -19.9 ps, and the search ended
there with the skew still at 82.9 ps. The balancing now sets such a buffer aside and tries the next
one, and also undoes a swap that raises the skew (``vt_balance_clock`` with ``persist``). The
clock-tree stage keeps the old behaviour, so that its results repeat. On run ``a2``, in both
attempts below:

::

    clock skew: clkbuf_0_clk faster undone, setup -28.3 ps, hold -2.9 ps
    clock skew: clkbuf_1_0__f_clk faster undone, setup -24.1 ps, hold -0.1 ps
    clock skew at slow: 80.0 ps ... 76.2 ps ... 72.2 ps
    clock skew: u_gate_array.u_icg faster undone, setup -27.9 ps, hold -3.0 ps
    clock skew: clkbuf_0_array_clk faster undone, setup -24.0 ps, hold -0.8 ps
    clock skew at slow: 71.1 ps ... 67.9 ps, u_sequencer.rot_set[178]$_DFFE_PP_/CLK to u_xbuf.g_column[3].entry_im[4][6]$_DFFE_PP_/CLK
    ECO: 122 threshold swaps

Five clock swaps were kept: ``delaybuf_4_clk``, ``delaybuf_5_clk``, ``delaybuf_2_clk`` and
``clkbuf_1_0_0_array_clk`` to SLVT, and the stacker's clock gate ``u_gate_stacker.u_icg`` from RVT
to LVT. Setup swaps of data cells followed (117 cells). Repair with new cells then added one slew
buffer and 31 hold buffers, since hold was under its margin of 5 ps and the base had routing
violations.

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

Routing sessions
----------------

Detailed routing of an ECO now runs in OpenROAD sessions of its own (``flow/eco_route.tcl``), from
the database that the ECO's first session writes with the repaired nets unrouted
(``6_eco_unrouted.odb``). In an earlier session, a retry of ``detailed_route`` after DRT-1231 in
the same OpenROAD session had routed the whole design again (15,765 violations at 60% of its first
pass), since the failed call leaves the database in memory without its wires.

First attempt (flow of ad3bf7c): 32 cells added or changed, 118 nets to reroute. The first routing
session stopped in pin access on a net that the ECO had not touched, as before::

    [ERROR DRT-1231] Pin u_res_out.error_count\[18\]$_SDFFE_PN0P_/SE does not have access point
    Error: eco_route.tcl, 61 6_eco: u_res_out.error_count\[18\]$_SDFFE_PN0P_/SE has no access point; net33275 is routed again in a new session

The second session removed that net's wires too and routed incrementally::

    6_eco: net33275 routed again after an earlier DRT-1231
    [INFO DRT-0199]   Number of violations = 805.     pass 0
    [INFO DRT-0199]   Number of violations = 229.     pass 1
    [INFO DRT-0199]   Number of violations = 216.     pass 2
    [INFO DRT-0199]   Number of violations = 56.      pass 3
    [INFO DRT-0199]   Number of violations = 43.      passes 4 and 5
    [INFO DRT-0199]   Number of violations = 29.      passes 6 and 7
    Viol/Layer          M2     M3
    Metal Spacing        0      2
    Short               26      1

Pass 6 on stubborn tiles took 13 minutes at 44 to 48 GB. The 29 violations were the base's again,
in the same places, although their 54 nets had been rerouted, so the session was stopped in pass 8.

Diagnosis
---------

Every violation of run ``a2`` lies on or beside one of the grid's 23 columns: the M3 obstructions
under the M7 straps (``flow/pre_global_route.tcl``), 0.616 um wide. A probe listed the cells within
0.3 um of each violation on ``a2``'s routed database, and each violation has a cell that overlaps a
column, for example::

    M2 112.2430 97.3440: AO221x1_ASAP7_75t_R@112.158-112.698 (column 112.300-112.916)
    M2 158.9350 6.8220: INVx1_ASAP7_75t_R@159.3-159.462, SDFHx1_ASAP7_75t_L@159.3-160.65 (column 159.100-159.716)
    M2 133.8430 210.4740: OR3x1_ASAP7_75t_R@133.758-134.082 (column 133.900-134.516)
    M3 73.3160 218.5690: SDFHx1_ASAP7_75t_L@72.954-74.304 (column 72.700-73.316)

A cell under a column reaches its M1 pins through M2 alone, since no M3 wire may run there, and
where a cell with many pins (AO221, OA211, SDFH) sits under it, neighbouring pins on M2 cannot all
be reached. Rerouting the nets cannot help; moving the cells can.

Fix (9f4bb4a): the ECO moves the cells of each violation's nets that lie within 2 um of it and
overlap a column out of the column (``eco_column_cells`` in ``flow/eco_steps.tcl``), and every ECO
legalisation, A0's and B0's, treats the columns as placement blockages, so that no cell that an ECO
places lands under one. On run ``a2`` that moved 94 cells, at most 4.3 um, and ``check_placement``
passed. The flow's own placement does not yet keep cells out of the columns; that needs a new
placement and routing of the whole design.

Second attempt (flow of 9f4bb4a)::

    ECO: 94 cells of the routing violations move out of the grid's columns
    ECO: 126 cells added, resized or moved, 137262 held in place, 374 nets to reroute

Its routing took three sessions (log times 05:55 to 06:53, 12 threads, 42 to 46 GB):

::

    session 1: [ERROR DRT-1231] Pin u_res_out.error_count\[18\]$_SDFFE_PN0P_/SE does not have access point
    session 2: 6_eco: net33275 routed again after an earlier DRT-1231
               passes 0 to 1: 2478, 377 violations
               [ERROR DRT-1231] Pin u_boundary.cosine_row\[1\]\[4\]$_DFF_P_/D does not have access point
    session 3: 6_eco: u_boundary.cosine_product\[76\] routed again after an earlier DRT-1231
               passes 0 to 6: 2475, 377, 299, 36, 2, 2, 0 violations
               [INFO ANT-0002] Found 0 net violations.
               6_eco: 2 nets routed again after DRT-1231

The second DRT-1231 stood on the D pin of a register beside ``u_boundary.cosine_row[1][6]``, one of
the cells moved out of a column. Pin access itself had found an access point for every pin
(``#stdCellPinNoAp = 0``), so the error comes later, where a worker routes the net, and no check
before routing finds it. Session 3 ended with no violation after pass 6 on stubborn tiles, where
the first attempt had kept the base's 29 to pass 8; its detailed routing took 22 min 36 s.

The final report and the GDS followed (5 minutes).

Sign-off
--------

The whole sign-off run of ``signoff/qrd.toml`` on ``a2e`` (``-D rev=a2e --record``, at 4dc7455,
41 minutes beside the B0 ECO) ended::

    SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``a2`` (before the ECO)
     - Run ``a2e``, sign-off
   * - setup slack, func, SS (ps)
     - -19.9 (flow's reading)
     - +5.2, u_sequencer.x_read_column[2] to u_xbuf.boundary_re[20]
   * - hold slack, FF (ps)
     - +1.0 (flow's reading)
     - +4.3
   * - clock skew at SS (ps, own check)
     - 82.9
     - 67.4 (sign-off's clock_skew figure: 51.5)
   * - routing violations
     - 29
     - 0 (0 opens, 0 shorts)
   * - worst data transition (ps)
     -
     - 222 at SS, 0 pins over 250
   * - static drop, VSS and VDD
     -
     - 2.58%, 2.01%
   * - utilisation (own check)
     -
     - 52.13%
   * - hold buffers, SLVT share, idle power (own checks)
     -
     - 2.63%, 5.99%, 13.90%

``rtl`` passed in 939 s (1 of 52,107 compare points on random cycles, ``u_rate.noise[13]``) and
``equiv`` in 135 s. The project's own checks all passed (``make signoff`` runs them beside the
sign-off). The figures are in ``runs/signoff.csv``.
