Extension pairs on short prefixes
=================================

The Throughput table of ``doc/spec.rst`` gave the schedule model's figures for two-candidate
extensions of 1-, 3- and 5-user prefixes (120.5, 140.5 and 183.2 cycles a job at B 10, L 4). The
block does not reach them. The sequencer chains each extension job's start 33 slots after the one
before (``last_delta`` in ``rtl/sequencer.sv``), and with a short prefix a slot still waits about
7 cycles for the next boundary operation on the new column, so a job takes about 231 cycles at
any prefix length. The model has no such chain.

The bench measured the block on the RTL of commit 213bec5, which holds the sequencer's start-slot
repair. Each scenario was written with ``model/gen_cases.py``'s ``Scenario`` class outside the
repository: one good load and a swap, 12 evaluations of 8 users (the workload run needs them for
its group figure), four stores of the given prefix length on banks 0 to 3, and 24 two-candidate
extensions on banks 0, 1, 2, 3 in turn. The model's vectors were checked by the bench as in every
run. The bench was built with Verilator as ``make rangecheck`` builds it, with ``LANES`` set to 4
and to 3 in a copy of ``rtl/qrd.sv``, and run with ``+test=workload``. The figure is the workload
run's ``pair_cycles`` spacing, before rounding: cycles between first-candidate results over the
middle half of the 24 pairs (11 intervals).

.. list-table::
   :header-rows: 1

   * - Prefixes
     - Four lanes
     - Three lanes
   * - 1 user
     - 230.27
     - 230.27
   * - 3 users
     - 230.27
     - 239.18
   * - 5 users
     - 230.27
     - 355.18
   * - 1, 2, 3 and 4 users, one a bank
     - 225.64
     - 239.55

Every result matched the model in all eight runs. The three-lane runs end with ``BENCH FAIL
group_cycles 671 above the limit of 550``, which is the evaluation limit that three lanes are
known to miss (``doc/spec.rst``, Evaluation throughput), after all results were checked. A mix
of five prefix lengths in turn cannot be run, because the block holds four prefix banks.
