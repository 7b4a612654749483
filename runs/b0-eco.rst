Revision B0: hold and transition ECO
====================================

B0 is an ECO of A0's routed database (``flow/b0_eco.tcl``, ``make b0``) to B0's limits: 10 ps
of hold uncertainty on clk and hclk, 180 ps of data transition, with every other figure A0's
(``constraints/qrd_b0_func.sdc``, ``constraints/qrd_b0_shift.sdc``). Its first session finds by
query what to fix, repairs it, legalises only new and resized cells and writes the database with
their nets unrouted. Detailed routing then runs in sessions of its own (``flow/eco_route.tcl``), and
``flow/b0_eco_after.tcl`` reads the figures on the new wires and writes ``reports/.../b0/b0_eco.txt``.
Last, threshold swaps on the routed and extracted wires (``flow/b0_eco_swaps.tcl``, from 42fb9b5)
mend what the estimated wires of the first session missed, without moving a cell or a wire, and
write ``reports/.../b0/b0_eco_swaps.txt``.

Run b0 on run a2e
-----------------

``make signoff ECO=1`` built B0 on run ``a2e``'s routed database (A0, signed off) while A0 was
signed off, with the flow of 4dc7455 on 12 threads. Read with B0's SDCs and A0's extracted
parasitics, before the ECO::

    before the ECO, shift: pins over the transition limit 854
    before the ECO, shift: least transition slack (ps) -42.0
    before the ECO, shift: worst hold slack (ps) 2.0
    before the ECO, func: pins over the transition limit 854
    before the ECO, func: least transition slack (ps) -42.0
    before the ECO, func: worst setup slack (ps) 5.2
    before the ECO, func: worst hold slack (ps) -0.7
    before the ECO, func: hold endpoints under zero 5
      place24510/A 221.95 ps

The repairs of the first session (8 minutes)::

    B0 ECO: 1640 clock-tree cells set dont_touch, 101 sequential cells dont_use
    [INFO RSZ-0034] Found 346 slew violations.
    [INFO RSZ-0039] Resized 40 instances.
    [INFO RSZ-0038] Inserted 456 buffers in 335 nets.
    [INFO RSZ-0051] Resized 104 instances: 14 up, 0 up match, 0 down, 90 VT     (setup, -9.8 to +20.3 ps on estimated new wires)
    [INFO RSZ-0032] Inserted 4 hold buffers.       (shift)
    [INFO RSZ-0032] Inserted 159 hold buffers.     (func)
    B0 ECO: 626 cells added, 137 resized, 95 of 137388 moved (0.07%)
    B0 ECO: 1367 nets to reroute

Routing
~~~~~~~

Its routing started with A0's two DRT-1231 nets. The first session stopped in pass 1 (7,705 and
384 violations after passes 0 and 1)::

    [ERROR DRT-1231] Pin u_boundary.d_value\[16\]$_DFF_P_/SI does not have access point

The second session, with that pin's net (``net28973``) rerouted as well, stopped in pass 1 in the
same way (the same 7,705 and 384 violations)::

    [ERROR DRT-1231] Pin u_xbuf.g_column\[4\].entry_re\[5\]\[11\]$_DFFE_PP_/SE does not have access point

The third session, with ``net34153`` rerouted too, was cut short by the end of the working session
four minutes in, and was started again by hand as the recipe's third attempt (the same command,
the clean clone at c91fc1d, whose flow equals 4dc7455's). It routed to the end in 39 minutes beside
a sign-off run::

    [INFO DRT-0199]   Number of violations = 7707.      (pass 0, 18 min 28 s)
    [INFO DRT-0199]   Number of violations = 385.       (pass 1)
    [INFO DRT-0199]   Number of violations = 253.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.         (guides tiles pass)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    b0_eco: 4 nets routed again after DRT-1231

Peak memory of the router was 44.1 GB. The cause of the mid-route DRT-1231 stops is not known: pin
access finds a point for every pin before routing (``#stdCellPinNoAp = 0`` in A0's ECO), and all
four pins (SI, SE, SE and D of registers) lie on cells that the ECO did not touch. Each failed
session costs 20 to 40 minutes. The sign-off notes of the tool (``signoff help closing``) name the
same stop and the same cure, the nets' wires destroyed and routing run again.

On the routed wires
~~~~~~~~~~~~~~~~~~~

``flow/b0_eco_after.tcl`` read, on the extracted wires (``b0_eco.txt``)::

                                                     before        after
    func, pins over the transition limit                854            6
    func, least transition slack (ps)                 -42.0         -5.3
    func, worst setup slack (ps)                        5.2         -8.8
    func, worst hold slack (ps)                        -0.7          2.9
    func, hold endpoints under zero                       5            0
    shift, pins over the transition limit               854            6
    shift, least transition slack (ps)                -42.0         -5.3
    shift, worst setup slack (ps)                     725.6        725.5
    shift, worst hold slack (ps)                        2.0          5.1
    shift, hold endpoints under zero                      0            0

    cells added                                626
    hold buffers among them                    163
    cells resized                              137
    cells moved                                95 of 137388 (0.07%)
    nets rerouted                              1371

The 1,371 nets are the 1,367 of the first session and the four DRT-1231 nets. The first
session's margins (10 ps of transition, 20 ps of setup, on wires estimated from placement) were not
enough for six pins and eight setup endpoints. The whole sign-off of that database (started at
c91fc1d, stopped once both were seen) read the same figures::

    FAIL  electrical   11 of 13 items passed, 451 s
            fail slew/func/SS: 6 pins over; worst _238675_/B 0.1853 ns (at most 0.18), _238573_/B 0.1841 ns (at most 0.18)
    FAIL  slack        35 of 36 items passed, 458 s
            fail setup/func/SS: -0.008811 ns (at least 0), u_sequencer.x_read_column[2]$_DFF_P_/QN to u_xbuf.boundary_re[12]$_DFF_P_/D; 8 of 34017 endpoints miss, by 0.04105 ns in all

and passed every check it had reached besides (lock, size, placement, structure, bench, design,
coverage, grid, equiv, crossings, frozen, mutants, gatesim, macros, lvs, parasitics, corners,
power).

Threshold swaps on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the flow's extraction and sign-off's agree to the picosecond here, the last misses are
mended on the routed database by swaps alone (``flow/b0_eco_swaps.tcl``, 42fb9b5): the R, L and SL
flavours of an ASAP7 cell share one layout, so a swap changes no wire. The driver of each pin with
under 5 ps of transition slack, then the slowest data cell of each path with under 5 ps of setup
slack, is made one step faster, unless its output has 5 ps of hold slack or less; clock-tree cells
and registers are never swapped. First tried on a copy of the database (variant ``b0s``), then run
as the recipe's step in the clean clone (``b0_eco_swaps.txt``, 4 minutes)::

    transition swaps, pass 1: 13 pins under 5 ps of slack, 6 drivers swapped
    transition swaps, pass 2: 0 pins under 5 ps of slack, 0 drivers swapped
    setup swaps, pass 1: 18 endpoints under 5.0 ps, 18 cells swapped
    setup swaps, pass 2: 13 endpoints under 5.0 ps, 13 cells swapped
    setup swaps, pass 3: 2 endpoints under 5.0 ps, 2 cells swapped
    B0 swaps: 39 cells swapped

                                                     routed      swapped
    func, pins over the transition limit                  6            0
    func, least transition slack (ps)                  -5.3          6.4
    func, worst setup slack (ps)                       -8.8          5.7
    func, worst hold slack (ps)                         2.9          2.9
    func, hold endpoints under zero                       0            0
    shift, pins over the transition limit                 6            0
    shift, least transition slack (ps)                 -5.3          6.4
    shift, worst setup slack (ps)                     725.5        725.5
    shift, worst hold slack (ps)                        5.1          5.1
    shift, hold endpoints under zero                      0            0

Summary
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (A0, run ``a2e``)
     - Routed
     - After the swaps
     - B0 limit or goal
   * - pins over 180 ps
     - 854 (worst 222.0 ps)
     - 6 (worst 185.3 ps)
     - 0 (least slack 6.4 ps)
     - none
   * - setup at SS, func
     - +5.2 ps
     - -8.8 ps
     - +5.7 ps
     - at least 0
   * - hold at FF, func / shift (10 ps uncertainty)
     - -0.7 ps (5 endpoints) / +2.0 ps
     - +2.9 / +5.1 ps
     - +2.9 / +5.1 ps
     - at least 0
   * - cells added
     -
     - 626 (163 hold buffers)
     - 626
     -
   * - cells resized
     -
     - 137
     - 137 + 39 swapped
     -
   * - cells moved
     -
     - 95 of 137,388 (0.07%)
     - 95
     - at most 3% of instances
   * - nets rerouted
     -
     - 1,371
     - 1,371
     -

Sign-off
~~~~~~~~

The whole sign-off of B0 (``signoff run signoff/qrd_b0.toml -D base=a2e --record``, the recipe of
``make signoff-b0``, in the clean clone at 42fb9b5, 21 minutes) on the swapped database::

    PASS  frozen       6 of 6 items passed, 274 s
    PASS  electrical   13 of 13 items passed, 363 s
            pass slew/func/SS : 0 pins over; worst place25965/A 0.1736 ns (at most 0.18)
    PASS  slack        36 of 36 items passed, 368 s
            pass setup/func/SS : 0.005675 ns (at least 0), u_sequencer.x_read_column[2]$_DFF_P_/QN to u_xbuf.boundary_re[12]$_DFF_P_/D
            pass hold/func/FF : 0.003239 ns (at least 0), s_ch_tdata[56] to u_chan_load.beat_data_q[56]$_DFFE_PP_/D
            pass hold/shift/FF : 0.003239 ns (at least 0), s_ch_tdata[56] to u_chan_load.beat_data_q[56]$_DFFE_PP_/D
    PASS  ir           2 of 2 items passed, 843 s
            pass drop/VSS : 2.5744 % (at most 3), 18 mV at clkbuf_6_11__f_array_clk (61.29, 123.12)
    PASS  routing      5 of 5 items passed, 1249 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=19028 power_mw=130.52 setup_slack_ns=0.005675 hold_slack_ns=0.003239 moved_cells_pct=0.072146
    SIGNOFF PASS qrd-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own count of the change against A0's database: 626 cells added, 0 removed, 175 resized, 95
moved, 1,660 nets rerouted (sign-off counts every net whose wires differ, the router's neighbours
too). ``frozen`` found no change to the ports, logic, clock tree, pins, pin order or outline, and
``rtl`` and ``equiv`` passed on B0's netlist. The project's own checks beside it (``build/own-checks-b0.log``)::

    FIGURE utilisation_pct 52.31
    FIGURE clock_skew_ps 66.4
    FIGURE hold_buffer_pct 2.68
    FIGURE slvt_pct 6.08
    FIGURE idle_power_pct 13.88
    FIGURE scan_chains_failed 0
    FIGURE frozen_cells_changed 0
    FIGURE clock_nets_rewired 0
    FIGURE clock_nets_rerouted 45
    0 own checks failed

``frozen_tree`` holds every clock-tree cell and macro to A0's master and location and every clock
net to A0's connections; 45 clock nets have wires that the router moved beside rerouted signal
nets, which the check reports and does not count as a change. The figures are recorded in
``runs/signoff.csv`` (``qrd-b0`` rows).

.. image:: b0-layout.png
   :alt: routed layout of run b0

The routed layout of run ``b0``, drawn from its ``6_final.odb`` by ``scripts/layout_dump.tcl`` and
``scripts/layout_image.py`` (colours as in release 1.0's README picture of run ``a2e``): the ECO's 626
cells and 95 moves do not change the picture at this scale.

Trial on run a2 (b0t)
---------------------

Before run ``b0``, the first session was tried on run ``a2``'s final database (variant ``b0t``, 4
threads, 7 minutes), to find the script's faults. The first trial stopped at once::

    [ERROR STA-0340] cannot open '.../results/asap7/qrd/b0t/../a2/6_final.sdc'.

The A0 ECO writes no ``6_final.sdc`` either (ORFS copies it from ``5_route.sdc`` only in its own
finish stage), so the B0 ECO now reads A0's ``6_1_fill.sdc`` (22ea16b); its modes come from B0's own
SDCs in any case. The second trial ran to the unrouted database. Read with B0's SDCs and run
``a2``'s extracted parasitics, before the ECO::

    before the ECO, shift: pins over the transition limit 835
    before the ECO, shift: least transition slack (ps) -48.0
    before the ECO, shift: worst hold slack (ps) -0.4
    before the ECO, func: pins over the transition limit 835
    before the ECO, func: least transition slack (ps) -48.0
    before the ECO, func: worst setup slack (ps) -19.9
    before the ECO, func: worst hold slack (ps) -4.0
    before the ECO, func: hold endpoints under zero 27
      place24478/A 227.99 ps

The worst pin is at 228.0 ps against the limit of 180 ps (run ``a1e`` read 240.6 ps and 868 pins).
The setup figure is run ``a2``'s before its own ECO; on ``a2e`` the swaps leave +5.1 ps. The repairs::

    B0 ECO: 1640 clock-tree cells set dont_touch, 101 sequential cells dont_use
    [INFO RSZ-0034] Found 351 slew violations.
    [INFO RSZ-0039] Resized 41 instances.
    [INFO RSZ-0038] Inserted 462 buffers in 339 nets.
    [INFO RSZ-0051] Resized 195 instances: 24 up, 0 up match, 0 down, 171 VT     (setup, to 20 ps)
    [INFO RSZ-0032] Inserted 29 hold buffers.      (shift)
    [INFO RSZ-0032] Inserted 122 hold buffers.     (func)
    B0 ECO: 628 cells added, 223 resized, 129 of 137356 moved (0.09%)
    B0 ECO: 1447 nets to reroute

.. list-table::
   :header-rows: 1

   * - Figure (trial on ``a2``)
     - Value
     - B0 limit or goal
   * - pins over 180 ps before the ECO
     - 835 (worst 228.0 ps)
     - none after routing
   * - cells added
     - 628 (151 hold buffers)
     -
   * - cells resized
     - 223
     -
   * - cells moved
     - 129 of 137,356 (0.09%)
     - at most 3% of instances
   * - nets to reroute
     - 1,447
     -

The trial's database was not routed: the machine's memory held one detailed routing at a time, and
run ``a2e``'s was running. After the trial, every ECO legalisation keeps its cells out of the grid's
M3 columns (9f4bb4a, ``runs/a2e-eco.rst``), and B0's routing starts with the nets whose pins lost
their access points in A0's ECO routing (4dc7455).
