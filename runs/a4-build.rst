Runs a4, a4e and a5: the release 1.1 flow past routing
======================================================

Run ``a4`` is the committed release 1.1 flow (grid, pins and tree settings of ca2a459) on RTL
8c06bbb, built to global routing in an earlier session and taken on here through detailed routing,
fill, the final report and A0's ECO (``a4e``). Run ``a5`` is run ``a4`` from the clock tree on, with
the stray sink of the tree moved (below). The probes of this record ran on copies of run ``a3v``'s
routed database (``5_2_route.odb``, the flow's own route of the release 1.1 grid), with the
variables named beside each.

Detailed routing of the flow, run a4
------------------------------------

12 threads (``ROUTE_CORES``), swap on the machine but not used by the router:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 35,461
     - 4,433
     - 2,958
     - 130
     - 0
   * - Elapsed
     - 13 min 37 s
     - 14 min 11 s
     - 7 min 57 s
     - 3 min 17 s
     - 25 s

The router ended at 0 violations after pass 4, in 39 min 31 s of routing and 45 min 01 s for the
whole step (pin access 3 min 35 s), with a peak of 33.8 GB by the router's own count and 34.6 GB of
process memory (run ``a3v``, 8 threads: 0 after pass 6, 1 h 02 min, 34.6 GB).

DRT-1231 at its cause
---------------------

The probe that stopped with DRT-1231 in an earlier session (runs/a3-grid.rst) named
``g_unit[1].g_pair.u_lane_x.a_im[20]`` SE. Read in run ``a3v``'s routed database (scripts of the
probe in this record's text; coordinates in database units of 1 nm):

.. code-block:: text

   inst g_unit\[1\].g_pair.u_lane_x.a_im\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L at 99684 121500 R0
   pin shape (cell coords) M2 211 36 1229 54        <- the SE pin's body, 1.02 um long
   pin shape (cell coords) M1 216 27 234 144 ...    <- M1 at both ends
   pref ap M1 225 45 (cell coords)                  <- its access point, at the left end (x 99909)
   wire M2 100881 121536 101070 121554              <- the net's wire meets the body at its right end
   gcell lines near: x ... 100320 100890 101460 ...

The router joined the pin with an M2 wire laid over the right end of the pin's M2 body, 1 um from
the pin's access point, with a gcell line (x = 100890) between the two. A later routing session
routes in windows whose edges lie on gcell lines. In a window that holds the join but not the
access point, the router finds the pin through the net's wire (``initNets_searchRepair``), keeps
none of its access points, since none lies in the window, and stops with "Pin ... does not have
access point". The same session of the flow's own route never reads its own wires back from the
database, so only an ECO's session meets it, and it meets it on the same pins every time, since the
windows and the wires repeat.

``flow/pin_contacts.tcl`` lists every net whose wire segment meets one of its pins outside the gcell
of the pin's preferred access point (vias are left out: a via lands on a pin at an access point).
On run ``a3v``'s routed database, in 40 s:

.. code-block:: text

   far pin contacts: 2,729 nets; by pin: SDFHx1 SI 1,595, SE 774, D 359; XNOR2x1 B 1

The SE, SI and D pins of SDFHx1, the scan flop of every register, have long M2 bodies. Four of the five pins
on which ECO sessions stopped so far are SE or SI pins, and the fifth a D pin. The first version of
the list, which counted vias too, named 56,685 nets, since the router joins most pins at an access
point other than the preferred one; it was not used.

Probe ``tb`` (12 threads): the wires of 400 nets beside clock buffers removed, as in the earlier
probe, and also those of the 2,695 far-contact nets that the list then named, then routed for six
passes: 6,896, 641, 328, 7, 2 and 2 violations, 20 min 44 s, peak 35.0 GB, and no DRT-1231. The
ECO's routing sessions (``flow/eco_route.tcl``) now remove those nets' wires before they route, and
the retry loop stays as a guard.

Clock wires in B0's routing
---------------------------

Probe ``tb`` also set the clock nets' wire type to FIXED instead of making them special. Its route
ended without the crash of the special-net probe, but 37 of the 1,734 clock nets had other wires
after it (``clk_regs``, ``clknet_0_clk``, ``clknet_0_boundary_clk`` and others), so the router does
not keep a FIXED net's wires, and that way was not taken.

Probe ``ta`` (7 threads, beside run ``a5``'s clock tree and run ``a4e``'s sign-off, with swap in
use): the same wires removed, the far-contact nets' too, the clock nets held as special nets as
before (``flow/hold_clock_wires.tcl``), and the router's stored pin-access catalog cleared first
(every instance's index set to -1, every master's entries and the block's access points removed, as
on a placed database; highest index in use 3). Six passes: 7,092 violations after pass 0, 2 after
pass 5; no crash, no DRT-1231, and after the wires went back, 0 of the 1,734 clock nets had other
wires. The earlier probe without the clearing crashed in the router's access-point writer. This
probe changed two things at once (the catalog and the far-contact nets), so which of them removed
the crash was not separated. ``hold_clock_wires`` now clears the catalog after holding the nets
(``clear_pin_access``, which stops on an index above 15 rather than leave entries behind).

Clock tree: a stray sink
------------------------

A0's ECO of run ``a4`` (``a4e``) read skew at SS, with the OCV derates, of 108.4 ps before its swaps
and 82.2 ps after nine swaps, when no buffer was left to swap, above the 80 ps target. The earliest
sink was always ``u_xbuf.g_column[3].entry_im[2][3]``. The arrivals by leaf buffer on run ``a4``'s
routed wires (without derates) show why:

.. code-block:: text

   leaf driver                    cell        sinks  min ps
   clkbuf_5_16_0_array_clk        BUFx12         1   218.1   <- a trunk buffer of the array branch
   clkbuf_leaf_150_array_clk      BUFx12        26   246.3   <- the earliest true leaf
   ...
   clkbuf_1_1__f_g_prefix_bank... BUFx12         2   284.5   <- the latest

   branch                         sinks    min ps   mean ps    max ps
   u_gate_array registers          8564     218.1     250.8     254.1
   spread at SS: 66.5 ps

The builder hung one register on a trunk buffer that also drives the buffers below it, 28 ps ahead
of every leaf. ``flow/post_cts.tcl`` now moves any register on such a net (up to four) to the leaf
net below it whose buffer stands nearest: in run ``a5``, this one register, to
``clknet_leaf_62_array_clk``, 8 um from its buffer.

Sign-off of run a4e
-------------------

``make signoff-a0 FLOW_VARIANT=a4 ECO=1 BUILT=1`` was run on run ``a4e`` to find what the new grid
and pins meet at sign-off before the release build.

It ended ``SIGNOFF FAIL`` on ``record`` alone, after 33 min: 28 checks passed, among them ``grid``,
``drc`` (0 violations), ``lvs``, ``ir``, ``routing``, ``slack`` and ``sdc`` on the release 1.1 grid
and pin plan. ``record`` failed on two figures that release 1.1 changes against release 1.0's
runs/signoff.csv, which only a recording run may rewrite:

.. code-block:: text

   power_mw        122.97, recorded as 130.34 (within 2.61)
   wire_length_um  7.1052e+05, recorded as 7.3236e+05 (within 1.46e+04)
   setup_slack_ns  0.017372 (recorded 0.005229); hold_slack_ns 0.001185 (recorded 0.004259)
   ir_drop_pct 2.59 (18.1 mV); utilisation_pct 51.41; drc_violations 0; router_violations 0

Of the project's own checks, ``clock_skew`` failed at 82.6 ps (target 80 ps); utilisation 51.41%,
hold buffers 2.55%, SLVT 5.53%, idle power 13.05%, scan shift and xcheck passed. Hold at FF,
+1.2 ps, is under release 1.0's +4.3 ps: the ECO changed no cell, since it repaired only below zero
slack; it now repairs hold under its 5 ps margin.

A0's ECO of run a5
------------------

Run ``a5`` (the stray sink moved) read skew at SS, with derates, of 94.2 ps before the tree's swaps
and 60.0 ps after 24 of them, on estimated wires (run ``a4``: 106.1 and 76.7 ps after 25). On the
routed wires A0's ECO read 88.1 ps before its swaps (run ``a4``: 108.4 ps). Its balancing stopped at
79.9 ps after four swaps: each swap that would slow the early side (the ``boundary`` branch) was
undone at -0.0 ps of hold, since the floor was the starting hold slack or zero. Hold repair with new
cells follows anyway whenever hold is under its 5 ps margin, so the floor now lies
``ECO_CLOCK_HOLD_ALLOWANCE`` (15 ps) lower. The ECO's first session with it, on the same database
(``a5x``, first session only): 8 swaps, skew 70.0 ps (the ECO's target), setup +6.4 ps, hold -1.1 ps
before repair, which then added or changed one cell and rerouted two nets.

Rehearsal of the release build on run a5
----------------------------------------

Run ``a5`` (the flow of ef6e55d, from run ``a4``'s placement) was taken through A0's ECO, A0's whole
sign-off, B0 and B0's sign-off, with B0 built beside A0's sign-off (swap on the machine: memory and
swap in use peaked at 47.8 GB and 13.1 GB while A0's sign-off ran beside B0's first session and
routing, sampled every 30 s). It is a rehearsal, not the release build: it did not start from a clean checkout, and A0's
ECO ran before the 15 ps hold allowance above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree (8 threads)
     - 37 min 09 s
     - skew at SS 94.2 ps before the swaps, 60.0 ps after 24
   * - global route (12 threads)
     - 11 min 29 s
     - no overflow
   * - detailed route of the flow (12 threads)
     - 45 min 40 s
     - 34,930 / 4,599 / 3,214 / 155 / 0 violations after passes 0 to 4; peak 35.7 GB
   * - A0's ECO (``a5e``)
     - 45 min with report and GDS
     - 4 swaps, skew 88.1 to 79.9 ps by its own reading; 6 cells added or changed; 2,690
       far-contact nets and 12 own nets routed in one session (24 min, peak 35.5 GB) to 0
       violations, no DRT-1231
   * - A0's whole sign-off
     - 25 min (beside B0)
     - ``SIGNOFF FAIL``: 27 passed, failed ``clocks`` and ``record`` (below)
   * - B0's ECO (``b0`` on ``a5e``)
     - 40 min to its routed database
     - 403 cells added, 47 resized, 26 of 134,614 moved (0.02%); 728 clock nets held as special
       nets, the pin-access catalog cleared (highest index 3), 2,528 far-contact nets and 802 own
       nets routed in one session (24 min, peak 33.1 GB) to 0 violations, no DRT-1231, no crash

A0's sign-off of ``a5e``: setup +8.1 ps, hold +4.9 ps, IR drop 2.58%, 0 DRC and router violations,
LVS passing. ``record`` failed on power (122.93 mW, recorded 130.34) and wire length (710,400 um,
recorded 732,360), both release 1.1's own and rewritten only by the recording build. ``clocks``
failed on port skew at FF:

.. code-block:: text

   fail port_skew/func/FF/clk: 0.052647 ns (at most 0.050863),
        u_chan_load.beat_data_q[11]$_DFFE_PP_/CLK at 0.2821, mean 0.2295; 26 of 392 port registers over
   (run a4e: 0.048329 ns, passing; SS 0.0445, TT 0.0493 in a5e)

The own check ``clock_skew`` failed at 83.2 ps (utilisation 51.41%, hold buffers 2.54%, SLVT
5.53%, scan shift and xcheck passed).

Why the flow cannot see the port skew: the flow times the routed database with its own extraction
(OpenRCX with the platform's rules). Timed with sign-off's own SPEF of ``a5e`` instead
(``parasitics/FF.spef`` and ``SS.spef`` of the sign-off run, given as ``SPEF`` to
``scripts/port_arrivals.tcl`` and ``scripts/clock_branches.tcl``), the clock arrives about 100 ps
later and in another order:

.. code-block:: text

   port registers of clk at FF (370, found by tracing from the ports, AHB and scan left out):
     flow extraction   mean 183.3 ps, earliest u_chan_load.beat_data_q[12] 177.6, latest u_desc_queue.spare_data[8] 185.6
     sign-off's SPEF   mean 262.3 ps, earliest u_res_out.m_res_tdata[27] 249.2, latest u_chan_load.beat_data_q[13] 301.0
   all sinks of clk at SS, without derates (scripts/clock_branches.tcl):
     flow extraction   spread 40.6 ps
     sign-off's SPEF   free registers 341.7 to 410.8 ps, array branch 352.9 to 389.5; spread 69.1 ps

So the channel stream's registers, latest by sign-off's parasitics, are the earliest port registers
by the flow's, and every balancing step of the flow (the tree's swaps, the ECO's) works on the
flow's figures. The cause of the difference (via resistance, which sign-off counts as for its IR
check, or the layers of the west edge's clock wires) was not settled. The step that follows from
it: let A0's ECO, and the own clock-skew check, time with sign-off's extraction of the database
they judge, as ``signoff help closing`` describes for ECOs (``read_spef -corner`` of sign-off's
``parasitics/CORNER.spef``), and hold the port registers within 5% of the period at every corner
there.

B0's whole sign-off (run ``b0`` on ``a5e``, 31 min): ``SIGNOFF FAIL``, 26 passed, failed
``routing``, ``drc``, ``clocks`` and ``record``. Setup +14.4 ps, hold +5.0 ps, IR drop 2.58%. The
own check ``frozen_tree`` passed with 0 cells changed, 0 clock nets rewired and 0 clock nets
rerouted: the held clock wires are A0's. But holding them as special nets let the router lay new
signal wires at corners of them closer than the rules allow:

.. code-block:: text

   routing: rules/Corner_Spacing M2 3, M3 33, M4 1 (37 in all), each between a clock net and a
            signal net, for example clknet_leaf_143_array_clk and net33832 at 82.536 159.237 um
   drc:     M2.S.6 2 and M3.S.6 8 'Min. corner-to-corner spacing ... 20nm' in the windows drawn
   clocks:  port_skew/func/FF/clk 0.052864 ns (at most 0.050863), as A0's
   record:  cell area, moved cells (0.0197%), power, wire length: release 1.1's own figures

The router checks corner spacing between routed wires, but not against a special net's shapes, so
the hold way that keeps the wires breaks the corner rule beside them. Not yet mended: the signal
nets of the 37 markers need routing again with the clock wires seen as ordinary wires, without the
router moving those. Own checks: utilisation 51.55%, hold buffers 2.55%, SLVT 5.57%, idle power
13.00% passed; ``clock_skew`` 83.8 ps failed, as A0's.

Sign-off's parasitics alone (``signoff run signoff/qrd.toml -D rev=a5 --only parasitics``) took
8 min 06 s on run ``a5``, so an ECO could time with them.
