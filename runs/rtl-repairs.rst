RTL repairs of release 1.2
==========================

Release 1.2 repairs four faults of the RTL of release 1.1 (commit b4995dd) in commit 213bec5. Each
repair has a testbench run that fails on the RTL before it and passes after it. The "before"
builds take the RTL of 213bec5 with the named files of b4995dd put back, outside the repository.

Job starts against a moving stream
----------------------------------

``start_floor`` in ``rtl/sequencer.sv`` was formed from ``op_slot`` and ``lane_slot`` as they stood
in the cycle of a start. When the boundary or lane stream moved on in that same cycle, the new
job's first slot was the slot that the stream had just entered, whose step mask had been
registered a cycle earlier without the job. The stream then never issued the job's steps of that
slot. A skipped lane step left x of row 1 for column 2 unwritten and the boundary operation waited
for it forever, and a skipped boundary step left beam 0 out of column 1's D and gave a wrong
result with status OK. The job now starts after the slots that both streams hold in the next
cycle. A stream moves on only while it is not ahead of the other, so the later of the two slots
grows only when they stand level, and the floor is that slot plus two in that case. Every other
use of job state at a start (local slots, masks, extension mode and the stacker) was checked
against the same cycle: a start blocks every advance in the cycle after it, so none of them reads
a slot that moves under it.

``make job-starts`` builds the testbench at 4 and at 3 lanes and runs the ``gaps`` scenarios (a
second job of each mode offered at every gap from 0 to 700 clk cycles after the first, odd and
even gaps apart) and the ``queued`` scenarios (jobs of one mode queued behind results held for 300
to 700 cycles, 1 to 500 for extensions). Every result is checked against the model. "Before" is the
RTL of 213bec5 with b4995dd's ``rtl/sequencer.sv``. A run stops at its first failure, and every
wrong result came with status OK.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, 4 lanes
     - Before, 3 lanes
     - 213bec5, both
   * - ``gaps_evaluate_odd``
     - hang, 1 then 6 users at gap 217
     - the same
     - pass
   * - ``gaps_evaluate_even``
     - hang, 1 then 6 users at gap 224
     - the same
     - pass
   * - ``gaps_store_odd``
     - hang, 3 then 2 users at gap 309
     - the same
     - pass
   * - ``gaps_store_even``
     - hang, 2 then 4 users at gap 236
     - the same
     - pass
   * - ``gaps_extend_odd``
     - new layer and rate wrong at gap 205
     - new layer and rate wrong, 7-user then 4-user prefix at gap 531
     - pass
   * - ``gaps_extend_even``
     - new layer and rate wrong at gap 212
     - the same at gap 234
     - pass
   * - ``queued_evaluate``, seed 1
     - hang
     - hang
     - pass
   * - ``queued_store``, seed 2
     - SINR 1, SINR 2 and rate wrong
     - hang
     - pass
   * - ``queued_extend``, seeds 3 and 4
     - new layer and rate wrong
     - the same
     - pass

Single trials cut from the committed scenarios (the same descriptors and model results, outside
the repository) show each reported case on its own. Before the repair at 4 lanes, gaps 217 and 224
hang, 6 then 1 users at 381, 391, 400, 417, 441 and 449 give a SINR and rate a few LSB off, and the
extension of a 7-user prefix followed by one of a 4-user prefix gives a wrong new layer at 15 gaps
from 258 to 350. At 3 lanes the failing gaps move (6 then 1 users at 418, 465 and 481, the
extension pair at 531 to 554). None of the 320 cut trials fails after the repair, and the queued
scenarios at 12 more seeds fail 72 of 72 runs before it and pass 72 of 72 after it.

Coherence and timing of STATUS
------------------------------

STATUS.BUSY was the OR of the unregistered queue valid and ``array_busy``, which was registered
from the engine's busy and so arrived a cycle late. In the cycle after a pop from the queue, with
nothing else busy, the word had BUSY 0 for one clk cycle and the synchroniser could pass it on. The
sequencer now registers ``busy || desc_valid``.

The six STATUS bits cross to hclk in one synchroniser of width 6, each bit with its own first
stage, so one bit could be taken a cycle after another. A discarded load raises LOAD_FULL and
LOAD_BAD on one edge, and a read could show LOAD_FULL without LOAD_BAD, which reads as a good load.
The register block now takes a word only when two successive synchronised samples agree.

The counters' crossing was reset with the register side, so every snapshot offered during an
``hresetn`` was acknowledged and dropped, and the counters read their value from before the reset
for 11 to 15 hclk cycles after it. The crossing now runs through the register reset.

.. list-table::
   :header-rows: 1

   * - Run
     - 213bec5
     - b4995dd's ``sequencer.sv``
     - b4995dd's ``ahb_regs.sv``
     - b4995dd's RTL
   * - ``ahb``, then ``busy``
     - pass
     - pass
     - pass
     - FAIL, STATUS 0x24 (BUSY 0) 677,861 ps after the first descriptor of a store and extension
       on bank 1, 425,651 ps before the last delivery
   * - ``rst_hclk``, then ``counters``
     - pass
     - pass
     - FAIL, RESULT_COUNT 1 in the first cycle after a 40-cycle ``hresetn``, 3 expected
     - FAIL, the same
   * - ``coherence`` with the skew model, seeds 1 to 4
     - pass
     - pass
     - FAIL on every seed, STATUS 0x2a, a word the engine never held
     - FAIL, the same

With the agreement stage in place, BUSY's one-cycle drop never reaches a read, so the ``busy`` run
fails only with both of b4995dd's files. The sequencer's repair is still needed, because the
agreement stage is a filter of the STATUS word and not a bound on the engine's own BUSY.

From an engine change to the address phase of the first read that shows it, the ``coherence`` run
measured 3.41 hclk cycles without the skew model and up to 3.88 with it from eight seeds (2.41 and
2.88 before the agreement stage). The worst case adds one clk cycle into the status register, the
1,000 ps crossing bound, one hclk cycle for a change just after a sampling edge, one for the second
synchroniser stage and one for the agreement stage, 9,517 ps or 3.81 hclk cycles, plus the
model's 250 ps window for a late bit. The documented bound of 4 hclk cycles holds.

Not checked
-----------

- The skew model lets a bit resolve late only on a change in the last 250 ps before an hclk edge.
  The shortest engine state (a discarded load that a swap takes at once) lasts 2 clk cycles, 465.5
  ps less than an hclk cycle, and a window wider than that would let two agreeing samples take a
  word that the engine never held. The repair therefore depends on no engine state lasting close
  to one hclk cycle, which holds for the two clock periods of the specification only.
- The statement that a state shorter than three hclk cycles may not be shown comes from reasoning,
  not from a run.
- The ``queued`` runs catch the fault only when a held result happens to end in the right cycle,
  so the extension scenario runs at two seeds. The fixed pairs of the ``gaps`` scenarios follow
  today's slot lengths at 4 and 3 lanes, and a schedule change would move the failing gaps. The
  lead user of each job is drawn from the users with the larger share of energy in beam 0, so a
  lost first slot changes the result, but a weak residual in an extension's new layer could still
  hide a lost slot. LANES 5 is not run.
- The ``coherence`` run checks the documented wording (a read 4 hclk cycles after a change shows
  it). It fails with two extra register stages in the crossing but passes with one.
