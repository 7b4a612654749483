Runs
====

Each run named here has a record in this folder. Slack is at the slow corner (SS, 5% derate,
31 ps uncertainty, scan flops and clock gates in). Up to run ``final`` it is taken with estimated
wires and ideal clocks, and hold is the worst hold slack with ideal clocks. For runs ``a0``,
``a1`` and ``a1e`` both come from sign-off on the routed and extracted layout, hold at FF. Area is the
standard-cell area of the synthesised netlist with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - probe
     - first integration
     - placement
     - -443.3
     - -1695.6
     - -3.5
     - not routed
     - not routed
     - 27,069
     - ``flow-first-placement.rst``
   * - lanes3, lanes4, lanes5
     - boundary rework
     - synthesis
     -
     -
     -
     -
     -
     - 23,973 / 25,340 / 27,386
     - ``synth-sizing.rst``
   * - a0
     - 12:07
     - placement
     - -290.5
     - -412.3
     - -0.5
     - not routed
     - not routed
     - 25,424
     - ``flow-a0-placement.rst``
   * - place-750
     - 8c06bbb
     - placement and setup repair
     - -71.1
     - -0.076
     - 24.5
     - not routed
     - not routed
     - 23,599
     - ``place-abc750.rst``
   * - final
     - 8c06bbb
     - placement and setup repair
     - -8.4
     - -0.012
     - 0.9
     - not routed
     - not routed
     - 23,599
     - ``final-placement.rst``
   * - a0
     - 8c06bbb
     - routed, GDS, sign-off by groups
     - -7.5
     - -0.029
     - -3.8
     - 0
     - 1 (M3 spacing after routing)
     - 23,599
     - ``a0-route.rst``
   * - a1
     - 8c06bbb
     - routed, GDS, sign-off by groups
     - -10.6
     - -0.013
     - 0.8
     - 0
     - 0
     - 23,599
     - ``a1-route.rst``
   * - a1e
     - 8c06bbb
     - ECO on ``a1`` (8 clock buffers to SLVT), whole sign-off
     - 12.5
     - 0
     - 6.1
     - 0
     - 0
     - 23,599
     - ``a1e-eco.rst``
   * - a2
     - 8c06bbb
     - routed with 29 violations left for the ECO, GDS; ``rtl`` and ``equiv`` pass
     - -19.9
     - 
     - 1.0
     - 0
     - 29 (27 shorts, 2 spacing, after pass 13)
     - 23,535
     - ``a2-route.rst``
   * - a2e
     - 8c06bbb
     - ECO on ``a2`` (flow of 9f4bb4a): 122 threshold swaps, 31 hold buffers, 94 cells moved out of the grid's columns, 374 nets rerouted in three sessions, 0 violations, GDS; A0
     - 5.1 (after the swaps, before rerouting)
     - 
     - 0.4 (after the swaps)
     - 
     - 0
     - 23,535
     - ``a2e-eco.rst``
   * - b0t
     - 8c06bbb
     - trial of the B0 ECO's first session on ``a2`` (flow of 22ea16b): 628 cells added, 223 resized, 129 moved, 1,447 nets to reroute; not routed
     - 
     - 
     - 
     - 
     - not routed
     - 23,535
     - ``b0-eco.rst``
   * - b0
     - 8c06bbb
     - B0: ECO of ``a2e``'s routed database at B0's limits (flow of 4dc7455 and 42fb9b5): 626 cells added (163 hold buffers), 137 resized, 95 moved (0.07%), 1,371 nets rerouted in three sessions (two DRT-1231 retries), 0 violations; then 39 threshold swaps on the routed wires; GDS; whole sign-off ``SIGNOFF PASS``
     - 5.7 (sign-off, SS)
     - 0
     - 3.2 (sign-off, FF, 10 ps uncertainty)
     - 
     - 0
     - 23,535
     - ``b0-eco.rst``
   * - a3
     - 8c06bbb
     - release 1.1 floorplan (flow of 2c6a6a5): narrow M7 pick-up, no M3 obstructions, pins by plan, clk at the centre of its sinks; global route, no overflow; skew at SS on estimated wires 88.1 ps after the tree's swaps
     - 10.7 (after global-route repair, estimated wires)
     -
     -
     - 0
     - not routed
     - 23,535
     - ``a3-grid.rst``
   * - a3v
     - 8c06bbb
     - ``a3``'s global route with the short M1 to M2 rail vias, detailed routing of the flow on 8 threads: 0 violations after pass 6, 1 h 02 min, 34.6 GB peak
     -
     -
     -
     - 0
     - 0
     - 23,535
     - ``a3-grid.rst``
   * - a4
     - 8c06bbb
     - ``a3`` with the committed flow of ca2a459 (per-net edge straps, short rail vias, tree clusters of 25 um and a buffer every 40 um): global route, no overflow; skew at SS on estimated wires 84.7 ps after the tree's swaps; detailed routing of the flow (12 threads) 0 violations after pass 4, 45 min, 34.6 GB peak; final report and GDS
     - 11.1 (after global-route repair, estimated wires)
     -
     -
     - 0
     - 0
     - 23,535
     - ``a3-grid.rst``, ``a4-build.rst``
   * - a4e
     - 8c06bbb
     - A0's ECO of ``a4``: 9 threshold swaps, no cell added; whole sign-off ``SIGNOFF FAIL`` on ``record`` alone (power and wire length of release 1.1 against release 1.0's record); own check ``clock_skew`` 82.6 ps, over 80
     - 17.4 (sign-off, SS)
     -
     - 1.2 (sign-off, FF)
     - 0
     - 0
     - 23,535
     - ``a4-build.rst``
   * - a5
     - 8c06bbb
     - ``a4``'s placement with the flow of ef6e55d (stray sink of the tree moved): skew at SS on estimated wires 60.0 ps after the tree's swaps; detailed routing of the flow 0 violations after pass 4, 45 min 40 s, 35.7 GB peak
     -
     -
     -
     - 0
     - 0
     - 23,535
     - ``a4-build.rst``
   * - a5e
     - 8c06bbb
     - A0's ECO of ``a5`` (before the 15 ps hold allowance): 4 swaps, 6 cells, one routing session, no DRT-1231; sign-off ``SIGNOFF FAIL`` on ``clocks`` (port skew at FF 52.6 ps, limit 50.9) and ``record``; own check ``clock_skew`` 83.2 ps
     - 8.1 (sign-off, SS)
     -
     - 4.9 (sign-off, FF)
     - 0
     - 0
     - 23,535
     - ``a4-build.rst``
   * - b0 (on a5e)
     - 8c06bbb
     - B0's ECO of ``a5e``: 403 cells added, 47 resized, 26 moved (0.02%); 728 clock nets held, one routing session to 0 violations, no DRT-1231, no crash; sign-off ``SIGNOFF FAIL`` on ``routing`` and ``drc`` (37 corner-spacing markers beside held clock wires), ``clocks`` (port skew at FF) and ``record``; ``frozen_tree`` passed, 0 clock nets rerouted
     - 14.4 (sign-off, SS)
     -
     - 5.0 (sign-off, FF)
     - 0
     - 37 corner-spacing markers (sign-off's routing check)
     - 23,535
     - ``a4-build.rst``
   * - a5 (rebuilt)
     - 8c06bbb
     - the flow of 283c956 from an empty build folder: route 0 violations after pass 4 (56 min 38 s, 12 threads, 35.6 GB); skew at SS 88.1 ps and port skew at FF 48.7 ps on sign-off's SPEF
     - -2.1 (ECO's reading, SS, sign-off's SPEF)
     -
     - 0.3 (ECO's reading)
     - 0
     - 0
     - 23,535
     - ``a5-closure.rst``
   * - a5e (rebuilt)
     - 8c06bbb
     - A0's ECO on sign-off's SPEF: skew at SS 88.1 to 70.0 ps, port skew at FF 48.7 to 43.0 ps, 22 hold buffers, one routing session to 0 violations; sign-off ``SIGNOFF FAIL``: ``slack`` (hold at SS -0.685 ps on one scan path) and ``record``; ``clocks`` passed (port skew 43.2 ps); own ``clock_skew`` 85.2 ps failed
     - 7.9 (sign-off, SS)
     -
     - -0.7 (sign-off, SS)
     - 0
     - 0
     - 23,535
     - ``a5-closure.rst``
   * - a5es
     - 8c06bbb
     - ``a5e`` with threshold swaps on its routed wires and sign-off's SPEF of them (one register L to R); ``signoff run --only slack,clocks`` passed both
     - 7.9 (sign-off, SS)
     -
     - 5.2 (sign-off, SS)
     - 0
     - 0
     - 23,535
     - ``a5-closure.rst``

   * - a5e (7805b39)
     - 8c06bbb
     - run ``a5`` rebuilt from the clock tree (repeated exactly), A0's ECO with the mended port-skew guard: skew at SS 70.0 to 69.9 ps, port skew at FF 48.7 to 44.2 ps, 20 threshold swaps, 7 hold buffers, routed in its second session to 0 violations (the first stopped on a hand edit of the routing script), one hold swap on the routed wires; ``signoff run --only slack,clocks`` passed both; own ``clock_skew`` 73.1 ps
     - 19.6 (sign-off, SS)
     -
     - 4.2 (sign-off, TT)
     - 0
     - 0
     - 23,535
     - ``a5-closure.rst``
   * - a5 (release 1.1)
     - 8c06bbb
     - the flow of fe39cce in the uninterrupted ``make signoff ECO=1 RECORD=1`` from a clean checkout, no swap: repeated the earlier run ``a5`` exactly; route 0 violations after pass 4 (50 min 57 s, 35.7 GB)
     -
     -
     -
     - 0
     - 0
     - 23,535
     - ``release-1.1.rst``
   * - a5e (release 1.1)
     - 8c06bbb
     - A0 of release 1.1: ECO of ``a5`` (20 threshold swaps, 7 hold buffers, one routing session, no DRT-1231, one hold swap on the routed wires); whole sign-off ``SIGNOFF PASS`` (28 passed), own checks pass (``clock_skew`` 73.1 ps)
     - 19.6 (sign-off, SS)
     - 0
     - 4.2 (sign-off, TT)
     - 0
     - 0
     - 23,535
     - ``release-1.1.rst``
   * - b0 (release 1.1)
     - 8c06bbb
     - B0 of release 1.1: ECO of ``a5e`` (399 cells added, 45 resized, 24 moved, 0.018%), one routing session with the 728 clock nets' wires held (0 changed), no DRT-1231, 2 threshold swaps on the routed wires; whole sign-off ``SIGNOFF PASS`` (29 passed), own checks pass (``frozen_tree``, ``clock_skew`` 73.6 ps)
     - 13.1 (sign-off, SS)
     - 0
     - 3.8 (sign-off, TT, 10 ps uncertainty)
     - 0
     - 0
     - 23,535
     - ``release-1.1.rst``
   * - a5 (release 1.2)
     - 213bec5
     - the flow of release 1.1 on the repaired RTL in ``make signoff ECO=1 RECORD=1``, no swap: skew at SS on estimated wires 64.8 ps after the tree's swaps; route 0 violations after pass 5 (1 h 01 min, 35.9 GB)
     -
     -
     -
     - 0
     - 0
     - 23,562
     - ``release-1.2.rst``
   * - a5e (release 1.2)
     - 213bec5
     - A0 of release 1.2: ECO of ``a5`` (17 threshold swaps, 1 hold buffer, one routing session, no DRT-1231, no swap on the routed wires); whole sign-off ``SIGNOFF PASS`` (28 passed), own checks pass (``clock_skew`` 70.0 ps)
     - 5.7 (sign-off, SS)
     - 0
     - 7.1 (sign-off, FF)
     - 0
     - 0
     - 23,562
     - ``release-1.2.rst``
   * - b0 (release 1.2)
     - 213bec5
     - B0 of release 1.2: ECO of ``a5e`` (437 cells added, 39 resized, 15 moved, 0.011%), one routing session with the 725 clock nets' wires held (0 changed), no DRT-1231, 4 threshold swaps on the routed wires; whole sign-off ``SIGNOFF PASS`` (29 passed), own checks pass
     - 15.7 (sign-off, SS)
     - 0
     - 3.7 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0
     - 23,562
     - ``release-1.2.rst``
