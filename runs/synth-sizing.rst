Synthesis sizing: LANES and the cell count
==========================================

The first synthesis of the full design set the lane count. Each run is the flow's own synthesis
(``make synth``: Yosys with the slow-corner LVT, RVT and SLVT libraries, ABC's speed script, no
adder map) of the RTL as it stood, with ``LANES`` set on the synthesis command line.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - LANES
     - Cells
     - Area (um2, macros included)
   * - ``probe``
     - first integrated RTL
     - 4
     - 167,965
     - 27,069
   * - ``area``
     - as ``probe``, ABC area script
     - 4
     - 150,832
     - 25,073
   * - ``lanes3``
     - after the xbuf, sequencer and boundary rework
     - 3
     - 138,670
     - 23,973
   * - ``lanes4``
     - same
     - 4
     - 149,882
     - 25,340
   * - ``lanes5``
     - same
     - 5
     - 166,779
     - 27,386
   * - ``place-750``
     - frozen RTL (lanes rebuilt), ABC target 750 ps
     - 4
     - 132,660
     - 23,599

The macros hold 7,118 um2 of each area. The first integrated netlist had 15,631 flops.

Decision
--------

LANES stays at 4. Three lanes come nearest the 50,000 cells of the requirements, but they cannot
meet the specification's throughput: an 8-user group is 1960 lane cycles, which is at least 653
cycles on three lanes against the limit of 550 (672 measured at LANES 3). Four lanes measure
509 cycles in the workload run of the frozen RTL.

The design is about three times the estimate at every lane count. The hierarchical synthesis of
``probe`` shows where the cells are: xbuf 49,555 (4,272 flops for 88 complex x values and their
read and write multiplexers), the four lanes 13,300 each (six multipliers of 24 by 12 bits and
755 pipeline flops each), the boundary unit 29,636, the sequencer 19,710, the cell file 11,829
and the rate unit 6,012. ASAP7's cells are small and simple, so a 24 by 12 multiplier alone
maps to about 1,500 cells, and the 24 multipliers of the lanes are about 36,000 cells before any
register. The xbuf and the sequencer were reduced after this run by about 12,000 and 2,500
cells. The count was not brought nearer by cutting function.

The size check of the sign-off allows the synthesised netlist 1.5 times the planned 100,000
cells of the locked limits, buffers and ties aside, so about 150,000 cells is within it. The
requirements' figure of about 50,000 cells is not met, by a factor of three.
