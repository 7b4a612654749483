Interface
=========

The group rate evaluator ``qrd`` takes one subband of channel coefficients at a time on a
64-bit AXI4-Stream, group descriptors on a second 64-bit AXI4-Stream, and returns one or two
128-bit beats of results for each descriptor on a third. All three streams run on ``clk``.
Software enables the block, reads its status and counters and takes its interrupt through an
AHB-Lite slave on ``hclk``. The only parameter is ``LANES`` (default 4, range 3 to 5), which
changes the throughput but nothing that is seen at the ports apart from the PARAMS register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - engine clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - register clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_ch_tvalid``, ``s_ch_tready``
     - in, out
     - 1, 1
     - clk
     - channel stream handshake
   * - ``s_ch_tdata``
     - in
     - 64
     - clk
     - two channel coefficients of one user
   * - ``s_ch_tlast``
     - in
     - 1
     - clk
     - last beat of a subband
   * - ``s_desc_tvalid``, ``s_desc_tready``
     - in, out
     - 1, 1
     - clk
     - descriptor stream handshake
   * - ``s_desc_tdata``
     - in
     - 64
     - clk
     - descriptor
   * - ``m_res_tvalid``, ``m_res_tready``
     - out, in
     - 1, 1
     - clk
     - result stream handshake
   * - ``m_res_tdata``
     - out
     - 128
     - clk
     - result beat
   * - ``m_res_tlast``
     - out
     - 1
     - clk
     - second beat of a result
   * - ``s_ahb_hsel``, ``s_ahb_hready``
     - in
     - 1, 1
     - hclk
     - AHB-Lite slave select and bus ready
   * - ``s_ahb_haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``s_ahb_htrans``, ``s_ahb_hwrite``, ``s_ahb_hsize``
     - in
     - 2, 1, 3
     - hclk
     - transfer type, direction and size
   * - ``s_ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``s_ahb_hreadyout``, ``s_ahb_hresp``
     - out
     - 1, 1
     - hclk
     - slave ready and response
   * - ``s_ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     -
     - scan chains, stitched after placement

Every output is driven by a register, so no path runs from an input to an output within a
cycle. ``scan_en`` must be 0 in functional operation. ``scan_out`` is constant 0 in the RTL.

Clocks and resets
-----------------

``clk`` has a period of 1017.25 ps and ``hclk`` of 2500 ps. The two clocks are asynchronous.
Each reset input is asynchronous and is synchronised by two stages in its own domain. The
internal reset is released 2 to 3 cycles of its clock after the input rises, and it acts
synchronously. While a domain's internal reset is active, every clock gate in that domain is
held open so that gated registers are reset too.

A reset must be held for at least four cycles of its own clock. Both resets may be asserted
together at power-up. The behaviour of each reset alone is described under `Reset of one
domain`_.

Channel stream
--------------

A subband is 1024 beats. Beat n carries user ``n[9:4]`` and the beam pair ``a = n[3:0]``,
that is beams 2a and 2a+1. Every coefficient is a 14-bit signed value in a 16-bit field.
Bits [15:14] of each field are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``s_ch_tdata`` bits
     - Content
   * - [15:0]
     - real part of beam 2a
   * - [31:16]
     - imaginary part of beam 2a
   * - [47:32]
     - real part of beam 2a+1
   * - [63:48]
     - imaginary part of beam 2a+1

The block holds two sides of channel storage. The compute side is read by the jobs, and the
load side takes the stream. A load starts with the first beat taken after the load side is
empty and ends with the first beat that has ``s_ch_tlast`` set. A load is good only if that
beat is its 1024th. A load whose ``tlast`` comes early or late is discarded, and beats past
the 1024th are taken but not stored.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Load side
     - ``s_ch_tready``
     - Left by
   * - empty
     - 1
     - the first beat
   * - loading
     - 1
     - the ``tlast`` beat, to full (good) or full (bad)
   * - full (good)
     - 0
     - a swap, which makes the subband the compute side
   * - full (bad)
     - 0
     - a swap, which leaves the compute side not valid

``s_ch_tready`` is already low in the cycle after the ``tlast`` beat is taken, and no beat is
taken between the end of a load and its swap. A good load raises the LOAD_COMPLETE event and
increments LOAD_COUNT. A discarded load raises LOAD_DISCARDED. The load side does not depend
on CTRL.ENABLE, and a subband can be loaded while descriptors are held off.

Descriptors
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [1:0]
     - mode: 0 evaluate, 1 evaluate and store prefix, 2 extend prefix, 3 swap sides
   * - [3:2]
     - prefix bank (modes 1 and 2)
   * - [7:4]
     - count: users K for modes 0 and 1 (1 to 8), candidates for mode 2 (1 or 2), ignored
       for mode 3
   * - [15:8]
     - noise scale sigma, an unsigned integer in units of the channel coefficients (modes 0
       and 1)
   * - [63:16]
     - user indices, user k (k = 0 to 7) at bits [16+6k+5 : 16+6k]

An evaluation forms the group of the first K user indices, in that order, and returns the
SINR of every layer and the sum rate. A store also keeps the group's rotations in the named
prefix bank. An extension appends each candidate (user 0, then user 1 of the descriptor) as
the last user of the stored group and returns the same figures as an evaluation of the whole
group would, bit for bit. Its noise scale is the one stored with the prefix, and its sigma
field is not used.

The descriptor queue holds two entries. ``s_desc_tready`` is high when CTRL.ENABLE (as seen in
the clk domain) is 1, the engine is out of reset and the queue is not full. A swap that waits
keeps its queue entry. Every accepted
descriptor gets a sequence number, which counts accepted descriptors from 0 after the engine
reset, modulo 2^16.

Checks
~~~~~~

A descriptor is checked when the engine starts it, after every earlier job has cleared the
waits described under `Mode changes`_. The first check that fails sets the status.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - Order
     - Condition
     - Status
     - Name
   * - 1
     - modes 0 and 1 with count 0 or above 8, mode 2 with count other than 1 or 2
     - 1
     - BAD_COUNT
   * - 2
     - mode 1 with count 8
     - 3
     - STORE_TOO_LONG
   * - 3
     - modes 0 and 1 with sigma 0
     - 4
     - ZERO_NOISE
   * - 4
     - modes 0, 1 and 2 while the compute side is not valid
     - 5
     - UNLOADED
   * - 5
     - mode 2 on a prefix bank that is not valid
     - 2
     - NO_PREFIX

A swap is not checked. It returns status 0 (OK), or 6 (BAD_LOAD) when it takes a discarded
load. A descriptor that fails a check returns exactly one result with that status, and takes
no array time, but it still waits for its turn in descriptor order. A failed store leaves its
bank as it was.

Results
-------

Every result is two beats. Beat 0 has ``m_res_tlast`` 0 and beat 1 has it set.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Beat
     - Bits
     - Field
   * - 0
     - [16k-1 : 16k-16]
     - SINR code of layer k (k = 1 to 8), 0 above the result's count, for any status other
       than OK and for a swap
   * - 1
     - [15:0]
     - sequence number of the descriptor
   * - 1
     - [17:16]
     - mode
   * - 1
     - [21:18]
     - count: K for modes 0 and 1, p+1 for an extension of a p-user prefix, 0 for a swap,
       and the descriptor's count field for a result that failed a check
   * - 1
     - [25:22]
     - status
   * - 1
     - [45:26]
     - sum rate in bit/s/Hz, unsigned Q9.11, 0 unless the status is OK and the mode is 0 to 2
   * - 1
     - [47:46]
     - prefix bank field of the descriptor (every mode)
   * - 1
     - [53:48]
     - candidate user index of an extension result, else 0 (also for an extension that
       failed a check)
   * - 1
     - [54]
     - candidate number (0 or 1) of an extension result, else 0 (also for an extension that
       failed a check)
   * - 1
     - [127:55]
     - 0

The SINR code is a 5-bit exponent E in bits [15:11] and an 11-bit mantissa M, with the value
2^(E-16) (1 + M/2048). Code 0 stands for an SINR of 0 or below 2^-15, and 0xFFFF for any
SINR of 2^16 or more. The codes and the rate are computed exactly as the Arithmetic chapter
of the specification defines them.

Results leave in descriptor order. An evaluation or a store returns one result, an extension
one result for each candidate (candidate 0 first, both with the descriptor's sequence
number), a swap one acknowledgement, and a descriptor that failed a check one result. Every
accepted descriptor returns its results however long ``m_res_tready`` stays low, and a beat
that is offered is held unchanged until it is taken. A result is delivered when its second
beat is taken, and RESULT_COUNT counts it then. A result with a status other than OK also
increments ERROR_COUNT and raises the ERROR_RESULT event at that point.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     -
   * - 1
     - BAD_COUNT
     - count outside the range of the mode
   * - 2
     - NO_PREFIX
     - extension of a bank that holds no valid prefix
   * - 3
     - STORE_TOO_LONG
     - store of 8 users
   * - 4
     - ZERO_NOISE
     - sigma 0 in an evaluation or store
   * - 5
     - UNLOADED
     - no valid subband on the compute side
   * - 6
     - BAD_LOAD
     - swap that took a discarded load

Swap and prefixes
-----------------

After the engine reset the compute side and every prefix bank are not valid. A swap waits
until every earlier job has finished and delivered its result to the output stage, and until
the load side is full. It then exchanges the sides, marks the compute side valid (good load)
or not valid (discarded load), marks every prefix not valid and empties the load side.

A store of K users (K at most 7) marks its bank not valid when it starts and valid, with its
K users and sigma, when its last word is written. Its last four words are written in cycles in
which no other store writes a rotation word, so the design sets no fixed bound on the time from
the delivery of a store's result to its bank becoming valid. The bench's stress runs measured at
most 14 clk cycles at four lanes (``runs/store-completion.rst``). The COMMAND register's
INVALIDATE marks every bank not valid in the clk cycle in which the command arrives.

Mode changes
------------

A job whose mode differs from the job before it starts only after that job's result has left
the rate unit, and after a store's prefix words and bank state are written. Two jobs of the
same mode may run at once.

Registers
---------

Every register is 32 bits wide and takes 32-bit accesses only.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5152_4401
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x008
     - STATUS
     - RO
     - 0
     - see below
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] LOAD_DISCARDED, [1] LOAD_COMPLETE, [2] ERROR_RESULT
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0], one enable for each IRQ_STATUS bit
   * - 0x014
     - COMMAND
     - WO
     - reads 0
     - [0] INVALIDATE_PREFIXES. A write with bit 0 clear has no effect.
   * - 0x018
     - RESULT_COUNT
     - RO
     - 0
     - results delivered, swap acknowledgements included
   * - 0x01C
     - LOAD_COUNT
     - RO
     - 0
     - good loads completed
   * - 0x020
     - ERROR_COUNT
     - RO
     - 0
     - results delivered with a status other than OK
   * - 0x024
     - PARAMS
     - RO
     - LANES
     - [3:0] LANES

Bits that are not listed read 0 and ignore writes. Writes to RO registers have no effect.
The counters are 32 bits and wrap. They are cleared by the engine reset and kept through
the register reset.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - STATUS field
     - Meaning
   * - 0
     - ENGINE_RESET
     - the clk domain is in reset
   * - 1
     - BUSY
     - a descriptor is queued, a job is in flight or a result is waiting to be delivered
   * - 2
     - COMPUTE_VALID
     - the compute side holds a good subband
   * - 3
     - LOAD_FULL
     - the load side holds a complete load, good or discarded
   * - 4
     - LOAD_BAD
     - the load side holds a discarded load
   * - 5
     - ENABLE_SEEN
     - CTRL.ENABLE as seen in the clk domain, also while the engine reset is active
   * - 6
     - COMMAND_BUSY
     - a command is on its way to the clk domain

The bits of one STATUS read come from one clk cycle of the engine. ``irq`` is the OR of the
IRQ_STATUS bits whose IRQ_ENABLE bit is set, registered, so it follows either register one
hclk cycle later. A write to COMMAND is ignored while COMMAND_BUSY or ENGINE_RESET is 1.
COMMAND_BUSY is 1 from the transfer right after an accepted COMMAND write until the clk
domain has taken the command.

Crossing delays
~~~~~~~~~~~~~~~

The register side sees the engine through synchronisers, and reads lag the engine by a
bounded time. A read whose address phase comes the stated time after a change returns the
new value. Software and the testbench must allow for these delays.

STATUS takes a new word only when two successive synchronised samples agree, so a read never
shows a combination of bits that the engine did not hold. An engine state that lasts less than
three hclk cycles may not be shown, and while the state keeps changing STATUS holds the last
word taken. Its delay counts from the last change.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Delay
   * - CTRL.ENABLE write to ``s_desc_tready``
     - at most 4 clk cycles after the write completes
   * - engine state to STATUS
     - at most 4 hclk cycles
   * - counters to their registers
     - at most 32 hclk cycles
   * - event to IRQ_STATUS
     - at most 16 hclk cycles
   * - INVALIDATE write to the prefix banks
     - before COMMAND_BUSY returns to 0

AHB-Lite behaviour
------------------

A transfer is a cycle in which ``s_ahb_hsel`` and ``s_ahb_hready`` are 1 and ``s_ahb_htrans``
is NONSEQ or SEQ. IDLE and BUSY cycles, and cycles with ``s_ahb_hsel`` or ``s_ahb_hready`` low,
have no effect. Address bits [1:0] are not decoded.

Every transfer completes with zero wait states and an OKAY response, except in the two cases
below. Reads of unmapped addresses return 0, and writes to them are ignored, both with OKAY.
A read in the transfer right after a write returns the value just written.

A transfer with ``s_ahb_hsize`` other than 3'b010 gets a two-cycle ERROR response and has no
effect. In the first cycle of its data phase ``s_ahb_hresp`` is 1 and ``s_ahb_hreadyout`` is 0,
and in the second both are 1.

The address phase register has no reset and takes the bus in every cycle in which
``s_ahb_hready`` is 1. ``s_ahb_hreadyout`` is 1 while ``hresetn`` is low and no transfer is
pending. A transfer whose address phase is sampled by the first or second hclk edge after
``hresetn`` rises is held with ``s_ahb_hreadyout`` low until the internal reset ends, at most
three cycles, and is then performed. A master
must not start a transfer while ``hresetn`` is low, because such a transfer is held for at
most three cycles and is dropped if the reset lasts longer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - swap and a channel load in progress
     - the swap waits until the load ends, good or bad
   * - swap and a beat offered in the same cycle
     - the beat waits and is taken from the cycle after the swap
   * - swap and a job queued behind it
     - the job waits for the swap and runs on the new compute side
   * - store and an extension on one bank
     - the extension starts after the store has written its words and bank state, and runs
       on the new prefix
   * - two stores on one bank
     - the later store's words and bank state remain
   * - INVALIDATE and a store in flight
     - the store still marks its bank valid when it completes
   * - INVALIDATE and a queued extension
     - order free. An extension checked before the command arrives runs on the prefix, and
       one checked after it returns NO_PREFIX.
   * - write-one-to-clear and an event on one IRQ_STATUS bit in the same cycle
     - the bit stays set
   * - CTRL.ENABLE cleared and a descriptor offered
     - order free within the crossing delay. A descriptor taken before ``s_desc_tready``
       falls runs and returns its result.
   * - a beat or descriptor offered in the 2 to 3 clk cycles after ``rst_n`` falls
     - it may be taken, and is then lost with the rest of the engine state, and an event that
       it raises may be lost

Reset of one domain
-------------------

``rst_n`` alone returns the whole clk domain to its reset state. The descriptor queue is
emptied, jobs in flight and undelivered results are dropped, the load side is emptied, the
compute side and every prefix become not valid, and the counters and the sequence number
return to 0. While the internal reset is active ``s_ch_tready``, ``s_desc_tready`` and
``m_res_tvalid`` are 0. The register side keeps CTRL, IRQ_ENABLE and IRQ_STATUS, reads
STATUS.ENGINE_RESET as 1 and drops commands. After the reset the engine takes a beat or a
descriptor that has been offered since the first clk cycle, as soon as its ``tready`` rises,
and ``s_desc_tready`` returns without a new write to CTRL. ``s_ch_tready``, and
``s_desc_tready`` while ENABLE is seen and the queue is not full, rise one clk cycle after the
internal reset ends.

``hresetn`` alone returns the registers to their reset values, so CTRL.ENABLE and
IRQ_ENABLE are 0, IRQ_STATUS is 0 and ``irq`` is low. The clk domain sees ENABLE 0 within the
crossing delay and closes ``s_desc_tready`` until software sets ENABLE again. Jobs in flight
and queued descriptors run on and return their results. Counters, sequence numbers, the
loaded sides and the prefixes are kept.

A reset of one domain raises no IRQ_STATUS bit. An event that occurs while the register
reset is active may be lost or may be reported after the reset ends. An event less than 16
hclk cycles before ``rst_n`` falls may be lost.

Testbench
---------

``tb/qrd_tb.sv`` drives the three streams and the AHB port, compares every result in order
with the reference model's vectors in ``tests/cases``, and checks the registers after each
scenario. Each run is selected by ``+test`` (with ``+scenario`` and ``+seed`` where given) and
ends with ``BENCH PASS`` or ``BENCH FAIL`` and its reason. A watchdog fails a run that
delivers no result for 20,000 clk cycles while results are due, or that runs past 400 us
(600 us in the ``gaps`` runs).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``smoke``, ``modes``, ``review``
     - the model's scenarios with light random gaps on every stream
   * - ``workload``
     - 24 back-to-back 8-user evaluations and 24 two-candidate extensions with every stream
       ready, printing ``FIGURE group_cycles`` and ``FIGURE pair_cycles`` from the result
       spacing in the middle of each set, and failing when either figure is above its limit
       in the specification
   * - ``stalls``
     - random valid gaps, random ``m_res_tready`` backpressure and stall bursts, from a seed
   * - ``longstall``
     - ``m_res_tready`` held low for 5,000 and then 4,000 cycles with evaluations and
       extensions queued behind it
   * - ``gaps``
     - pairs of evaluations, stores or extensions of mixed sizes, each pair on an idle engine with
       the second descriptor offered at every gap from 0 to 700 clk cycles after the first is taken
       (one scenario for each mode and parity of the gap), at 4 and 3 lanes (``make job-starts``)
   * - ``queued``
     - evaluations, stores or extensions of mixed sizes queued back to back (one scenario for each
       mode), with every result held back for a random time from ``+hold_min`` to ``+hold_max``
       clk cycles (1 to 800 unless given), at 4 and 3 lanes (``make job-starts``)
   * - ``rst_clk``
     - ``rst_n`` alone during a load with jobs in flight and a result stalled, then a fresh
       scenario offered from the first cycle after the reset
   * - ``rst_hclk``
     - ``hresetn`` alone with the descriptor queue full, then a CTRL write in the first hclk
       cycle after ``hresetn`` rises
   * - ``ahb``
     - reset values and access types, ERROR responses, unmapped addresses, back-to-back
       transfers, crossing delays, INVALIDATE, write-one-to-clear against an event,
       discarded loads
   * - ``idle``
     - the idle scenario, a 5,000-cycle quiet window between ``FIGURE idle_start_ns`` and
       ``FIGURE idle_end_ns``, then a load and an evaluation on the idle block
   * - ``busy``
     - STATUS read back to back through stores each followed at once by an extension on their
       bank, swaps during a load and behind a store, error results and the first descriptor
       after idle. BUSY must be 1 from the crossing delay after the first descriptor is taken
       until the last result is delivered, may rise only once in a batch, and must be 0 once the
       crossing delay after that delivery has passed. It runs after ``ahb`` with ``+then=busy``.
   * - ``counters``
     - ``hresetn`` alone for 40 to 120 hclk cycles while two results held by ``m_res_tready``
       are delivered, then RESULT_COUNT read in the held transfer of the first hclk cycle after
       ``hresetn`` rises and in the four transfers behind it. It runs after ``rst_hclk`` with
       ``+then=counters``.
   * - ``coherence``
     - STATUS read back to back through 24 discarded loads, each with its swap, some of them
       offered during the load. No read may show LOAD_FULL without LOAD_BAD, every read must
       show a word that the status register held in the 40 us before it, and a read whose address
       phase starts the crossing delay after the engine's last change must show that change. The
       run needs ``tb/status_skew.sv`` bound into ``ahb_regs`` and is run by ``make status-skew``.
       With ``+status_skew`` the first synchroniser stage is replaced by a model in which each bit
       arrives after its own delay of 0 to 1000 ps, drawn from the seed, and a bit whose change
       arrives in the last 250 ps before an hclk edge keeps its old value for one more cycle at
       random.

The write-one-to-clear check first finds, from ``irq``, the hclk cycle in which an
ERROR_RESULT event lands. Both clocks have fixed periods in simulation and their phase
pattern repeats, so three later trials started at the same phase place the clear one cycle
before, in and one cycle after that cycle. The run fails if a trial does not reproduce the
landing cycle.
