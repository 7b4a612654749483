Revision B0: hold and transition ECO
====================================

B0 is an ECO of A0's routed database (``flow/b0_eco.tcl``, ``make b0``) to B0's limits: 10 ps
of hold uncertainty on clk and hclk, 180 ps of data transition, with every other figure A0's
(``constraints/qrd_b0_func.sdc``, ``constraints/qrd_b0_shift.sdc``). Its first session finds by
query what to fix, repairs it, legalises only new and resized cells and writes the database with
their nets unrouted. Detailed routing then runs in sessions of its own (``flow/eco_route.tcl``), and
``flow/b0_eco_after.tcl`` reads the figures on the new wires and writes ``reports/.../b0/b0_eco.txt``.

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (A0, run ``a2e``)
     - After the first session
     - B0 limit or goal
   * - pins over 180 ps
     - 854 (worst 222.0 ps)
     - to be read on the routed wires
     - none
   * - cells added
     -
     - 626 (163 hold buffers)
     -
   * - cells resized
     -
     - 137
     -
   * - cells moved
     -
     - 95 of 137,388 (0.07%)
     - at most 3% of instances
   * - nets to reroute
     -
     - 1,367
     -

Its routing started with A0's two DRT-1231 nets. The first session stopped in pass 1 (7,705 and
384 violations after passes 0 and 1)::

    [ERROR DRT-1231] Pin u_boundary.d_value\[16\]$_DFF_P_/SI does not have access point

The second session, with that pin's net (``net28973``) rerouted as well, stopped in pass 1 in the
same way (the same 7,705 and 384 violations)::

    [ERROR DRT-1231] Pin u_xbuf.g_column\[4\].entry_re\[5\]\[11\]$_DFFE_PP_/SE does not have access point

and the third session, with ``net34153`` rerouted too, had not ended when this record was written.
Each failed session costs about 20 minutes on this machine (pin access, pass 0 and pass 1 beside a
sign-off run), and the make recipe allows five. The cause of these mid-route DRT-1231 stops is not
known: pin access finds a point for every pin before routing (``#stdCellPinNoAp = 0`` in A0's ECO). Pins over 180 ps after routing, hold and setup on the new wires, and the
sign-off of B0 are not yet measured.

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
