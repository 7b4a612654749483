Run a1e: threshold-swap ECO on run a1
=====================================

Run ``a1e`` is ``make eco FLOW_VARIANT=a1`` on the routed database of run ``a1``
(``runs/a1-route.rst``), with ``flow/eco.tcl`` and ``flow/vt_swap.tcl`` of commit 7de3b17. It
changes eight clock buffers from LVT to SLVT and nothing else. Every cell, wire and via stays where
run ``a1`` put it, so the layout, LVS and the routing figures are run ``a1``'s.

Cause
-----

Run ``a1`` missed setup by 10.6 ps and the skew limit by 13 ps, and both came from one imbalance
of the clk tree. The tree has two main branches below the root buffers at the clk pin. The gated
branches of the array, boundary and stacker units reach their registers at 415 to 459 ps at SS. The
free-running register branch (sequencer, channel loader, AHB side and the SRAM leaf buffers) goes
through five delay buffers that the tree builder added to balance it, and arrives at 439 to 492 ps.
The latest pin was channel bank 4's SRAM clock (492.4 ps), the earliest a boundary register on its
gated branch (399.2 ps on the early path), and both failing setup paths ran from a sequencer
register on the late branch to an xbuf register on an early one.

::

    before the ECO
    worst slack max -10.6
    worst slack min 0.8
    clock skew at slow: 93.2 ps, u_boundary.r_row[0][62]$_DFF_P_/CLK to g_chan_bank[4].u_bank.u_ram/clk

Fix
---

A cell's R, L and SL flavours share one layout and differ only in their threshold implant, so a
swap changes no wire. The ECO moves, one at a time, the buffer nearest the root that only the
latest pin's branch passes through to its next faster flavour, and measures the skew again as the
``clock_skew`` check does (SS, OCV derates removed). A swap that would lower the worst setup or
hold slack below its value before the ECO (or below zero) is undone. Setup repair by swaps of data
cells follows, but the clock swaps had already left every path more than 5 ps of setup slack.

::

    clock skew at slow: 90.0 ps ... 75.5 ps ... 71.2 ps
    clock skew at slow: 67.0 ps, u_boundary.r_row[0][62]$_DFF_P_/CLK to g_chan_bank[4].u_bank.u_ram/clk
    ECO: 8 threshold swaps
    worst slack max 12.5
    worst slack min 6.1
    ECO: no cell added, no wire changed

The swapped buffers are the five delay buffers (``delaybuf_12_clk`` to ``delaybuf_16_clk``),
``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs`` and ``clkbuf_1_0_0_clk_regs``, all BUFx12. The whole
register branch now arrives about 26 ps earlier, which both closes the skew and moves the failing
paths' launch earlier. The ECO took about 25 minutes, and the final report and GDS another 14.

Sign-off
--------

The whole sign-off ran on run ``a1e`` (``signoff run signoff/qrd.toml -D rev=a1e --record``) in 66
minutes, with the project's own checks beside it. Its figures are in ``runs/signoff.csv``. Every
check passed except ``rtl``, which stays open with the same figures as runs ``a0`` and ``a1``, and
three rows of ``signoff/pending`` (slack, routing, record) that nothing failed any more and that
the run therefore rejected. With those rows removed, the whole run was made again on 4 cores beside
other work (``-j 4``, 126 minutes). It ended ``SIGNOFF OPEN`` with 28 checks passed, ``rtl`` open,
and ``record`` passing on all 19 figures against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Run ``a1``
     - Run ``a1e``
   * - setup at SS, func
     - -10.6 ps, 2 endpoints
     - +12.5 ps (x_read_column[0] to boundary_im[9])
   * - hold at FF, func and shift
     - +0.8 ps
     - +6.1 ps (stacked_rows[10] to channel bank 3's address)
   * - skew within clk at SS (own check)
     - 93.2 ps
     - 67.0 ps
   * - register clock pin transition at TT
     - not measured
     - 23.2 ps
   * - worst data transition
     - 240.6 ps at SS
     - 240.6 ps at SS
   * - static drop, VSS and VDD
     - 2.46%, 1.87%
     - 2.46%, 1.87%
   * - power on the workload, TT
     - 130.35 mW
     - 130.37 mW
   * - idle standard-cell power against the workload's (own check)
     - not measured
     - 13.89%
   * - hold buffers, SLVT share
     - 2.67%, 6.25%
     - 2.67%, 6.26%
   * - routing, DRC (105 of 522 windows), LVS, gatesim, equiv, crossings
     - pass (routing not ended)
     - pass
   * - rtl
     - 279 registers, 64 SRAM inputs
     - the same (same synthesis)

The swaps were judged on the functional mode only. Shift mode shares the tree, and sign-off found
its hold at +6.1 ps and its setup at +716 ps. The SRAM clock pins load the tree with their typical
view at every corner, so the SRAM share of the skew at SS and FF is an estimate.

B0 outlook
----------

The same database read with the B0 figures (10 ps of hold uncertainty on clk and hclk, 180 ps
transition on every net) still meets hold, with +1.1 ps at FF and 4 endpoints within 5 ps, since
hold was repaired with a 15 ps margin. The transition limit is broken on 868 pins, the worst at
240.6 ps (``_168238_/A2``), so the B0 ECO is mainly slew repair with new buffers and rerouting of
their nets. This was read with OpenROAD on the functional SDC, not with sign-off.
