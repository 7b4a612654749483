Placement of the frozen RTL with a 750 ps mapping target
=========================================================

The a0 placement of the RTL read at 12:07 missed the placed target by 240 ps, with the boundary
unit, the lanes' last stage, the sequencer and the rate unit all between -127 and -290 ps. Two
changes followed. The lane's last stage was rebuilt as a carry-save reduction with one 26-bit add
(604 ps at SS in a unit synthesis, from 1,001 ps), the boundary read its old d a stage early, and
the xbuf and sequencer registered their write controls. The synthesis also got its own delay
target: ABC had mapped with ``-D 1017.25``, the whole clock period, and so let every path grow to
about 1 ns, leaving nothing for wires, uncertainty, derates and the flop's own setup and
clock-to-output. ``ABC_CLOCK_PERIOD_IN_PS = 750`` in ``flow/config.mk`` leaves about 270 ps for
them.

The run (variant ``place-750``) took the frozen RTL through the committed synthesis settings and
placement on a die of 184 x 294.4 um, then ran ``repair_timing -setup`` and detailed placement.

.. code-block:: text

   synthesis        132,660 cells, 23,599 um2 with the SRAMs, 16,624 flops
   global place     worst slack -280.6 ps, TNS -414.6 ps (scan_out[10] alone below -25 ps)
   detailed place   worst slack -121.5 ps, TNS -155.9 ps
   repair_timing    worst slack -71.1 ps, TNS -76.1 ps, 1 failing endpoint: scan_out[10]

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ABC target
     - Cells
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Worst internal path (ps)
   * - a0
     - 12:07
     - 1017.25 ps
     - 150,572
     - -290.5
     - -412.3
     - -290.5 (boundary)
   * - place-750
     - frozen
     - 750 ps
     - 132,660
     - -121.5
     - -0.156
     - -17.6 (xbuf read)

Both changes act together in this table, so the share of each is not separated. The cell count
fell by 18,000, most of it from the rebuilt lanes.

The one failing endpoint was the func-mode path from the last flop of chain 10 to its scan_out
pin. The stitching had put that flop near the north edge and its output buffer beside it, so a
90 fF wire ran to the south edge with a 1.7 ns slew at the port. The stitching now runs each chain
up one half of a vertical strip and back down the other, so both ends lie near the south edge,
and places the output buffer at its pin. That change is first checked in the final placement.

Not checked here: the clock tree, hold at the fast corner with a real tree, and routing.
