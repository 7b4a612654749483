Power grid without an intermediate strap layer
==============================================

The first grid had M1 and M2 rails, M8 and M9 straps at a 21.6 um pitch and via stacks from M9 down to
the rails. pdngen stopped in the power grid stage:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (60.7500, 22.4010) - (124.0380, 30.5190) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (60.7500, 44.0010) - (124.0380, 52.1190) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The rails run in the same direction as the M8 straps. A rail that lies under an M8 strap of the other net
has no way up, because every stack from M9 to that rail would pass through the strap. Each reported
channel is the band under a pair of M8 straps.

An M7 strap of 0.544 um now runs beneath every M9 strap. The rails are stacked up to M7, M7 joins M8 and
M8 joins M9. The M7 straps sit in the columns that the stacks close anyway, so they take no further
vertical tracks. The SRAM grid is unchanged (M5 straps over the M4 supply pins, stacked to M8).

A second fault showed in the same stage once the connectivity check ran after pdngen. With the core
equal to the die, the VSS rail at the bottom edge had no via and its tap cells were isolated:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (135.000um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_2920/VSS at location (25.002um, 0.000um).

The core is now inset by 1.08 um on every side.

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - VDD and VSS connectivity
   * - M8 and M9 stacked to the rails
     - PDN-0179
     - not reached
   * - M7 under M9, core equal to the die
     - clean
     - VSS bottom rail open
   * - M7 under M9, core inset 1.08 um
     - clean
     - all shapes connected

Not checked yet: the grid against the DRC deck (the cut pitches of V6 and V8 follow the kit notes) and
static IR drop, which needs the routed database and the workload's power.
