Store completion after delivery
===============================

A store's bank becomes valid when the sequencer has written the store's four result words
(prefix words 252 to 255). The rate unit offers the result and the words in the same cycle, and
the result stage can deliver the result two cycles later at the earliest. The words are written
only in cycles in which no store writes a rotation word (``finalize_write`` in
``rtl/sequencer.sv``), and up to two other store jobs can issue boundary operations while a store
finalises, because the finished store's job slot is freed when its record is taken. Nothing gives
the words priority, so the delay after delivery is 2 cycles plus the rotation writes that fall
before the fourth free cycle, and the design sets no fixed bound on it. A bound would need a
lower limit on free port cycles per slot, which the slot walk gives only as an average over two
slots.

The bench measured the delay on the RTL of commit 213bec5 with a monitor bound to the sequencer
(outside the repository), in the bench's ``stalls`` and ``smoke`` modes with seeds 1 to 8 and 1
to 4, on scenarios written with ``model/gen_cases.py``'s ``Scenario`` class after one load and a
swap: 4 x 120 stores of 1 to 7 users over the four banks, 160 stores of 1 to 3 users, 120 stores
on random banks, every pattern of three user counts, and a de Bruijn sequence of count triples
(345 stores) in two bank orders. Every run passed the bench. The delay counts from the edge that
completes delivery to the edge that sets the bank valid.

.. list-table::
   :header-rows: 1

   * -
     - Four lanes
     - Three lanes
   * - stores measured
     - 12,857
     - 12,737
   * - bank valid before delivery
     - 3,312
     - 3,270
   * - largest delay after delivery
     - 14 cycles
     - 12 cycles
   * - largest over every start cycle of the worst write patterns
     - 16 cycles
     - 16 cycles

The 14 cycles came from a 6-user store followed by another 6-user store and repeated across
seeds. The last row places the start of the finalise at every cycle of the densest rotation-write
windows that the runs recorded, and is not a proof.

When two stores to one bank are in flight, the older store's finalise sets the bank valid while
the newer store is still writing it (682 finalises in these runs). The newer store's users and
sigma are in place by then, and an extension waits for the array to drain after a store, so no
result is affected. It is listed as a weakness of the bank state, which does not then follow
"valid when its last word is written" literally.
