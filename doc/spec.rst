Group rate evaluator
====================

The group rate evaluator scores candidate MU-MIMO user groups for the MAC scheduler of a massive
MIMO baseband. For a group of K users (K at most 8) of one subband it forms the stacked matrix A,
whose first 32 rows hold the users' beam coefficients (row b, column k is h of user k at beam b)
and whose last K rows are the noise-scaled identity (sigma in row 32+k, column k). A
row-updating complex Givens array reduces A to the upper triangular factor R with a real positive
diagonal. With d_k the squared diagonal r_kk^2, layer k has SINR_k = d_k / sigma^2 - 1 (MMSE with
successive cancellation), and the group's sum rate is the sum over k of log2(d_k / sigma^2).

The array is the row-updating triangular array of "Matrix Based Signal Processing on a
Reconfigurable Hardware Accelerator" (sections 6.1 and 6.2), with R held in the cells. Its CORDIC
cells are replaced by a multiplier-based boundary unit and rotation lanes. One instance serves one
100 MHz carrier.

The block is the level ``qrd``, implemented flat. Flat timing is the level's own timing.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Unit
     - Function
     - Clock
   * - ``chan_load``
     - AXI4-Stream channel input, 1024 beats a subband, writes the load side of the channel banks
     - ungated clk
   * - ``chan_bank``
     - wrapper of one ``fakeram_256x64``, 8 instances
     - ungated clk
   * - ``desc_queue``
     - descriptor input, sequence numbers, 2 entries
     - ungated clk
   * - ``stacker``
     - reads the compute side, builds the beam rows, appends the sigma identity rows, feeds the
       new column of an extension
     - gated clk
   * - ``sequencer``
     - the wavefront schedule, job overlap, mode changes, error results
     - clk
   * - ``boundary``
     - norm, reciprocal square root, rotation, d accumulation, one operation a cycle
     - gated clk
   * - ``lane``
     - one rotated complex output a cycle with six real multipliers, ``LANES`` instances
     - gated clk
   * - ``cell_file``
     - 28 complex cell states, ceil(LANES/2) read and write ports
     - gated clk
   * - ``xbuf``
     - x values between the steps of a row
     - gated clk
   * - ``prefix_bank``
     - wrapper of one ``fakeram7_256x34``, 4 instances
     - gated clk
   * - ``rate``
     - SINR, log2 and sum rate of each finished job
     - gated clk
   * - ``res_out``
     - result AXI4-Stream, two 128-bit beats a result
     - ungated clk
   * - ``ahb_regs``
     - AHB-Lite slave, registers and the crossings to clk
     - hclk
   * - ``rst_sync``, ``cdc_sync``, ``cdc_handshake``, ``clk_gate``
     - reset synchronisers, level synchronisers, request and acknowledge crossing, clock gate
     - both

``LANES`` (default 4, range 3 to 5) is the sizing parameter.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Memory
     - Macro
     - Count
     - Organisation
   * - channel banks
     - ``fakeram_256x64``
     - 8
     - side s (0 or 1), bank s*4 + user[1:0], address {user[5:2], beam[4:1]}, beams 2a and 2a+1
       of one user in one word
   * - prefix banks
     - ``fakeram7_256x34``
     - 4
     - one stored prefix of up to 7 users, one rotation word for every step at a fixed address,
       result words at 252 to 255

A prefix bank stores beam row b (0 to 31) at column i (1 to 7) at address 7b + i - 1 and the
identity row of user k at column i (k at most i) at address 224 + (i-1)i/2 + (k-1). A rotation
whose x_i is exactly zero is stored as the identity code (c = 0, s = 0), which no real rotation
has, so every word stays at its address whatever the data. Side registers of each bank hold valid,
the user count p and sigma. A swap of channel sides clears every valid bit.

The fakeram models return an unknown word when the previous cycle had no read, so read data is
used only in the cycle after an enabled read.

Arithmetic
----------

The array computes in two's complement integers of fixed width. Every value is bit exact, and
``model/qrd_model.py`` is the reference for it. The boundary unit turns one entry of an
incoming row into a complex Givens rotation, the lanes apply that rotation to the cells of the
same row of R, and the rate unit converts the squared diagonal of each layer into an SINR code
and a rate. Results depend only on the data and the processing order, never on the schedule.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 38

   * - Quantity
     - Bits
     - Coding
     - Value
   * - channel coefficient h, each part
     - 14
     - signed
     - h, in channel units
   * - array data X (x and off-diagonal r), each part
     - 24
     - signed
     - X/64
   * - squared diagonal D, one per column and D set
     - 48
     - unsigned
     - D/4096 = r_ii^2
   * - diagonal R, one per column and D set
     - 28
     - unsigned
     - R/1024 = r_ii
   * - cosine C
     - 12
     - unsigned
     - c = C/4096
   * - sine S, each part
     - 11
     - signed
     - s = (S_re + j S_im)/1024
   * - rotation word
     - 34
     - {S_im, S_re, C}
     - C in [11:0], S_re in [22:12], S_im in [33:23]
   * - sum rate
     - 20
     - unsigned
     - Q9.11 bits/s/Hz
   * - SINR code
     - 16
     - {E[4:0], M[10:0]}
     - 2^(E-16) (1 + M/2048), 0 for code 0

In the formulas below, ``>>`` is an arithmetic shift of the exact integer (rounding towards
minus infinity). sat_n(v) clamps v to the symmetric range [-(2^(n-1)-1), 2^(n-1)-1], and
usat_n(v) clamps v to [0, 2^n-1].

A channel coefficient enters the array as X = 64h, real and imaginary part alike. The identity
row of user k carries X = 64 sigma (real) at column k and zero elsewhere, where sigma is the
descriptor's noise scale.

Boundary operation
~~~~~~~~~~~~~~~~~~

The boundary unit holds D and R for every column of each of the two D sets. Both are zero before
the first row of a job reaches the column. An operation on the entry x = (Xr, Xi) of column i
computes::

    D' = usat_48(D + Xr*Xr + Xi*Xi)
    p  = index of the leading one of D'          (0 to 47)
    k  = (47 - p) >> 1
    M  = D' << 2k                                 (2^46 <= M < 2^48)
    u  = M[47:40],  f = M[39:32]
    Y  = T[u] - (((T[u] - T[u+1]) * f + 128) >> 8)
    C  = min(4095, (R * Y + 2^(32-k)) >> (33 - k))
    Sr = sat_11((Xr * Y + 2^(30-k)) >> (31 - k))
    Si = sat_11((Xi * Y + 2^(30-k)) >> (31 - k))
    R' = min(2^28 - 1, (D' * Y + 2^(36-k)) >> (37 - k))

Y/2^(35-k) is the reciprocal square root of D'/4096, so that c = r_ii/r_ii' and s = x/r_ii',
where r_ii' = sqrt(D'/4096) is the new diagonal. Note that C is formed from the old R, not from
R'. D accumulates the exact squared magnitude, so the loop from one operation on a column to the
next is a single addition, and the reciprocal square root and the three products lie outside it.

An entry with Xr = 0 and Xi = 0 gives the identity code (C = 0, S = 0) and leaves D and R
unchanged. No real rotation has that code, because ``c^2 + |s|^2 = 1`` keeps C or S well away
from zero. The same code is given if D' is zero with x nonzero, which exact accumulation cannot
produce.

Lane operation
~~~~~~~~~~~~~~

A lane makes one complex output a cycle from a rotation word and two complex operands a and b.
Phase 0 makes the new cell (a = r, b = x) and phase 1 the new x (a = x, b = r), both from the
old r and x. With P1 = Sr b_re, P2 = Si b_im, P3 = Sr b_im and P4 = Si b_re::

    phase 0:  out_re = sat_24((C*a_re + 4*(P1 + P2) + 2048) >> 12)
              out_im = sat_24((C*a_im + 4*(P3 - P4) + 2048) >> 12)
    phase 1:  out_re = sat_24((C*a_re - 4*(P1 - P2) + 2048) >> 12)
              out_im = sat_24((C*a_im - 4*(P3 + P4) + 2048) >> 12)

Phase 0 is r' = c r + conj(s) x and phase 1 is x' = c x - s r. On the identity code the output
is a, unchanged, in both phases and in every mode. The six real multipliers are C a_re, C a_im
and P1 to P4.

Processing order
~~~~~~~~~~~~~~~~

Rows enter in the order beam 0 to 31, then the identity rows of users 1 to K in the user order
of the descriptor. Row m meets column i as one boundary operation on x_i followed by the cells
(i, j), j = i+1 to K, each taking r' and x_j' from the old r_ij and the incoming x_j. The
identity row of user k has no step at the columns left of k. Every cell and every column sees
the rows in row order, and this order fixes every value.

An extension applies the stored rotation words of the prefix's p columns to the candidate's
column in the same order and then runs the boundary operation of column p+1, including the
candidate's own identity row. Its D is therefore equal, bit for bit, to that of a direct
evaluation of the whole group with the candidate last. The model asserts this equality for every
extension in every scenario.

Reciprocal square root table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T has 193 entries, T[v] = round(2^17/sqrt(v/256)) for v = 64 to 256, rounded half up. Its
values run from T[64] = 262144 down to T[256] = 131072, so an entry needs 19 bits. Entry 256 is
read only as T[u+1] for u = 255. The eight bits f below the index interpolate linearly between
neighbouring entries.

Logarithm table
~~~~~~~~~~~~~~~

T2 has 257 entries, T2[g] = round(2048 log2(1 + g/256)) for g = 0 to 256, rounded half up, from
T2[0] = 0 to T2[256] = 2048 (12 bits). For an integer v > 0 with its leading one at bit p, g is
the next 8 bits below the leading one and h the 8 bits below those, with bits below bit 0 read
as zero::

    LOG(v) = 2048 p + T2[g] + (((T2[g+1] - T2[g]) * h + 128) >> 8)

LOG(v)/2048 is log2(v).

Rate and SINR
~~~~~~~~~~~~~

For a job with noise scale sigma, Q = 4096 sigma^2 is the noise in D units. Layer k with
squared diagonal D_k gives::

    L_k  = max(0, LOG(D_k) - LOG(Q))  if D_k > 0, else 0
    rate = usat_20(L_1 + ... + L_K)

L_k/2048 is log2(1 + SINR_k). The sum is accumulated in layer order, so the partial rate
stored with a prefix plus the new layer equals the direct evaluation. The SINR code of layer k
is formed from N = D_k - Q. It is zero for N <= 0. Otherwise E_raw is the largest integer e,
negative values included, with Q 2^e <= N, the mantissa is M = floor(N 2^(11-E_raw)/Q) - 2048,
and E = E_raw + 16. The code is {E[4:0], M[10:0]}, clamped to 0 for E < 1 and to 0xFFFF for
E > 31.

A store keeps the SINR codes of its K layers and its rate in the prefix bank's words 252 to 255,
as the 136-bit value {4'b0, rate, sinr7, ..., sinr1} with sinr1 in bits [15:0] and word 252 + w
holding bits [34w+33:34w]. Codes above K are zero. An extension takes layers 1 to p and the
partial rate from these words and computes layer p+1 itself.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Value
     - Rounding
     - Saturation
   * - D'
     - none (exact)
     - usat_48, not reached by 14-bit channels
   * - Y
     - interpolation rounded half up
     - none
   * - C
     - half up
     - 4095 (c = 1 is coded as 4095/4096)
   * - S_re, S_im
     - half up
     - sat_11 (magnitude 1 is coded as 1023/1024)
   * - R'
     - half up
     - 2^28 - 1, not reached by 14-bit channels
   * - lane outputs
     - half up
     - sat_24, not reached by 14-bit channels
   * - rate
     - none
     - usat_20, not reached by 8 layers
   * - SINR code
     - mantissa truncated
     - 0 below 2^-15, 0xFFFF at 2^16 and above

A column of eight users at full scale (every coefficient -8192 or 8191) has r_ii^2 of about
2^32, which is D of about 2^44 and R of about 2^26. Off-diagonal cells and rotated x are bounded
by the column norm, 2^22 in data units, one bit below the saturation of the 24-bit format.

Word widths
~~~~~~~~~~~

The widths were chosen against a floating-point complex QR of the same stacked matrix, over 2000
random 8-user groups with beamspace channels of one to three paths, SNR from 0 to 30 dB per user
and sigma from 32 to 255. The table gives the error of the per-layer log2(1 + SINR) and of the
sum rate in bits/s/Hz, and the lanes' multiplier bits relative to the chosen widths. It is
printed by ``model/accuracy.py``. Each row changes one group of widths and keeps the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Widths
     - Layer max
     - Layer mean
     - Sum max
     - Sum mean
     - Sum 99%
     - Lanes
   * - chosen: X 24, C 12, S 11, D 48, R 28
     - 0.018
     - 0.0005
     - 0.023
     - 0.0024
     - 0.009
     - 1.00
   * - X 22, D 44, R 26
     - 0.018
     - 0.0007
     - 0.029
     - 0.0031
     - 0.012
     - 0.92
   * - X 26, D 52, R 30
     - 0.018
     - 0.0005
     - 0.023
     - 0.0024
     - 0.008
     - 1.08
   * - C 10, S 9
     - 0.069
     - 0.0026
     - 0.094
     - 0.0148
     - 0.049
     - 0.82
   * - C 11, S 10
     - 0.036
     - 0.0011
     - 0.047
     - 0.0052
     - 0.019
     - 0.91
   * - C 13, S 12
     - 0.007
     - 0.0004
     - 0.015
     - 0.0020
     - 0.006
     - 1.09
   * - C 14, S 13
     - 0.007
     - 0.0004
     - 0.010
     - 0.0021
     - 0.006
     - 1.18
   * - D 40 (4 fraction bits), R 24
     - 0.467
     - 0.0042
     - 0.559
     - 0.0276
     - 0.275
     - 1.00
   * - D 44 (8 fraction bits)
     - 0.268
     - 0.0010
     - 0.287
     - 0.0056
     - 0.064
     - 1.00
   * - R 24 (6 fraction bits)
     - 0.171
     - 0.0013
     - 0.291
     - 0.0067
     - 0.041
     - 1.00
   * - R 26 (8 fraction bits)
     - 0.030
     - 0.0007
     - 0.032
     - 0.0030
     - 0.012
     - 1.00
   * - R 30 (12 fraction bits)
     - 0.018
     - 0.0005
     - 0.024
     - 0.0023
     - 0.008
     - 1.00

The norm decides the worst case. In beamspace a user often has little energy at the first beams,
so the first nonzero x of a column can be a fraction of a channel unit while the cells that the
column's rotations mix are large. If D is rounded, such a column's first rotations are several
percent off unitary, and a later layer loses up to half a bit. D is therefore accumulated
exactly, which needs 12 fraction bits and 48 bits in all, and R keeps 10 fraction bits, beyond
which the error does not fall. With the norm exact, two more bits of array data change nothing,
and one more bit of C and S gains about 15% of the mean error for 9% more multiplier bits in
every lane. The chosen widths sit where the error stops improving at a reasonable cost.

Schedule
--------

The array is scheduled statically. A step (m, i) is row m's work at column i: one boundary
operation and then the K - i cells of row i. Steps run as a wavefront of slope two, in which
slot t holds every step with m + 2(i - 1) = t. A cell is updated by consecutive rows one slot
apart, and the path from one column to the next (boundary operation, then the lane that makes
x_(i+1)) has two slots. The array is the updating QR triangular array of "Matrix Based Signal
Processing on a Reconfigurable Hardware Accelerator" (section 6.1, in complex form as in
section 6.2). Where that array has a processor for every cell, here one boundary unit and a few
lanes are shared by all cells, and the wavefront sets their order.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Path
     - Cycles
     - Rule
   * - boundary issue to rotation word ready (B)
     - at most 10
     - 10 as built
   * - lane input to output (L)
     - at most 4
     - 4 as built
   * - lane loop, cell read to cell written
     - L + 2, at most 6
     - successive reads of one cell at least this far apart
   * - evaluation cell read to x readable in xbuf
     - L + 3, at most 7
     - the next column's use of that x waits for it
   * - column path, boundary issue to next column's issue
     - B + L + 3, at most 17
     - fits two slots of at least 9 cycles
   * - boundary operations of one column of one job
     - at least 7
     - R is consumed at the next operation's product stage
   * - slot length
     - max(9, ceil(2 cells / LANES))
     - 14 cycles for a full beam slot at four lanes

Boundary unit
~~~~~~~~~~~~~

The boundary unit accepts one operation a cycle, from any job and column. Cycle offsets are
counted from the issue of an operation.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - 0
     - x is taken from the stacker or the xbuf
   * - 1 to B-1
     - the squared magnitude of x is added to D (a loop of one addition), then come the leading
       one and shift of D', the table read and interpolation, and the products for C, S and R'
   * - 7 and later
     - the next operation on the column may issue, and its C product takes this operation's R'
   * - B
     - the rotation word is in the rotation register set, where the lanes of its step read it

Lane
~~~~

The lanes work in pairs. A pair takes one cell a cycle, and from the same old r and x one lane
makes the new r (a = r, b = x) and the other the new x (a = x, b = r). The lone lane of an odd
lane count makes both outputs in two consecutive cycles. Cycle offsets are counted from the
cell-file read.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - 0
     - the pair's cell-file read port reads r_ij, the xbuf reads x_j
   * - 1
     - both lanes of the pair take their operands
   * - L + 1
     - r' is written to the cell file and x' to the xbuf
   * - L + 2
     - the cell can be read again, and x' can be read by the next column

Each pair has one cell-file read port and one write port, so the cell file has ceil(LANES/2) of
each.

Full slot
~~~~~~~~~

The window of a slot is the run of cycles in which its lane work starts. The boundary operations
of the following slot are issued in the same window, column i at offset i - 1, so a rotation is
ready B cycles later, early in its own slot's window. Within a window the cells (i, i+1) that
make the next column's x start first, in column order, and the other cells follow in (i, j)
order. Two cells start in every cycle at four lanes. A full beam slot of an 8-user group is
placed as follows (the latencies do not change the placement).

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Offset
     - Boundary operation (next slot)
     - Cells read
   * - 0
     - column 1
     - (1,2) (2,3)
   * - 1
     - column 2
     - (3,4) (4,5)
   * - 2
     - column 3
     - (5,6) (6,7)
   * - 3
     - column 4
     - (7,8) (1,3)
   * - 4
     - column 5
     - (1,4) (1,5)
   * - 5
     - column 6
     - (1,6) (1,7)
   * - 6
     - column 7
     - (1,8) (2,4)
   * - 7
     - column 8
     - (2,5) (2,6)
   * - 8
     -
     - (2,7) (2,8)
   * - 9
     -
     - (3,5) (3,6)
   * - 10
     -
     - (3,7) (3,8)
   * - 11
     -
     - (4,6) (4,7)
   * - 12
     -
     - (4,8) (5,7)
   * - 13
     -
     - (5,8) (6,8)

The RTL does not keep this placement as a table. The sequencer issues from two in-order streams,
one of boundary operations and one of cells, each walking the wavefront slot by slot, and a
scoreboard holds an issue until its inputs are ready. A cell is read at least L + 2 cycles after
its previous read, an x made in slot s - 2 is read at least L + 2 cycles after that slot's last
cell, a step's rotation is used at least B cycles after its boundary operation, and two boundary
operations of one column and job are at least 7 cycles apart. The table is the placement that
``model/schedule.py`` checks, and the RTL's measured figures are given under Sizes and margins.

Evaluation
~~~~~~~~~~

An 8-user group has 40 rows and 54 slots. Two jobs are in flight. The next job's step (1, i)
follows the current job's last step at column i, which sets jobs 31 + K slots apart (39 for
K = 8). Only column K sees both jobs in one slot, and it has no cells. The two jobs use the two
D sets by job parity, so the rate unit reads a finished job's D while the next job builds its
own. Consecutive jobs share the cells, and a cell's first update by the new job follows the old
job's last update by at least one slot.

In steady state a period of 39 slots holds 980 cells (1960 lane cycles). 24 of its slots are
full (14 cycles) and the others last 9 to 13 cycles, which gives 499 cycles a job. With the
latency bounds (B = 10, L = 4) three slots a job are stretched to wait for a rotation, which
gives 503.

Extension
~~~~~~~~~

An extension job runs the slope-two wavefront over the prefix's p columns and reads one
rotation word a cycle from its prefix bank, at the word's fixed address. The word goes to the
lanes two cycles after its read. Each candidate's cell (i, p+1) is rotated in one cycle by two
lanes, one making r' and the other x' from the same old r and x, so two candidates keep four
lanes busy with two cell reads and two cell writes a cycle. An x is readable L + 2 cycles after
the cell read. The new column's boundary operation runs once per row, the candidate's own
identity row included (32 + p + 1 operations), and two of them on one column are never closer
than 7 cycles, also when a short prefix would allow closer.

Two extension jobs are in flight and share the read port, the older job first. A job does not
skip ahead in its own word order, so the younger job's fill uses the cycles that the older job's
drain leaves free. The four result words of a job take free cycles of the port after its
rotation words. Each candidate of each of the two jobs has its own 7 cells, which fills the 28 entries of
the cell file.

Throughput
~~~~~~~~~~

``model/schedule.py`` builds these schedules cycle by cycle for 16 back-to-back jobs, checks
every dependency, the boundary unit's one operation a cycle, the lane count, the cell-file ports
and the single prefix read port, and prints the steady-state cycles per job. Figures are at four
lanes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - B 8, L 3
     - B 10, L 4
     - Limit
   * - evaluation, 8 users
     - 499
     - 503
     - 550
   * - extension, 7-user prefix, two candidates
     - 261
     - 261
     - 286

A 7-user pair reads 252 rotation words and 4 result words, so the port alone sets 256 cycles a
job. The model spaces shorter pairs by the port and the 7-cycle column spacing alone, but the
sequencer starts each extension job 33 slots after the one before, and a slot with a boundary
operation on the new column takes about 7 cycles. That start spacing sets the pace of short
prefixes at any prefix length. The figures below are the bench's cycles a job over 24
back-to-back pairs behind four stores, one prefix a bank, with ``m_res_tready`` always 1
(``runs/short-prefix-pairs.rst``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Extension, two candidates
     - Four lanes
     - Three lanes
   * - 1-user prefix
     - 230.3
     - 230.3
   * - 3-user prefix
     - 230.3
     - 239.2
   * - 5-user prefix
     - 230.3
     - 355.2
   * - prefixes of 1 to 4 users, one a bank, in turn
     - 225.6
     - 239.5

At three lanes a pair reads one candidate's cell a cycle and a 7-user pair takes 504 cycles.
The slot placement above then brings two updates of one cell of a 6-user group 5 cycles apart,
so the sequencer must check the lane loop of each cell before a read, in addition to the static
order. At five lanes an 8-user evaluation takes 433 cycles and extensions are unchanged.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Source
   * - ``clk``
     - 1017.25 ps (983.04 MHz)
     - 31 / 5 ps
     - port ``clk``
   * - ``hclk``
     - 2500 ps (400 MHz)
     - 75 / 5 ps
     - port ``hclk``, asynchronous to clk

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and 10% on the
typical-only SRAM views.

Each reset is synchronised in its own domain by a two-stage synchroniser and used synchronously,
because the ASAP7 scan flops have no asynchronous reset. Five clock gates sit near the clk root,
one each for the lanes with the cell file and xbuf, the boundary unit, the stacker, the rate unit
and the prefix banks. The sequencer opens each a few cycles before it is needed, and the
synchronised reset holds every gate open so that a reset acts on gated registers. The stream
interfaces and the channel banks are on the ungated clock, because their traffic starts from
outside. The test enable of every gate is ``scan_en``.

Scan uses 12 chains: chains 0 to 10 in the clk domain, balanced, and chain 11 in the hclk domain,
so no chain crosses clocks and no lockup latch is needed. No chain ends on a synchroniser's first
stage. The scan ports are declared in the RTL with the outputs tied low, and the chains are
stitched after placement.

Floorplan
---------

The block is a portrait rectangle whose height is 1.6 times its width, so that each of the two
west columns holds four channel banks. The die is 179.20 um wide and 286.72 um high. The core is
inset by 1.08 um on every side and measures 177.04 um by 284.56 um (50,378 um2). The size is set
in ``flow/config.mk`` from the synthesis of the frozen RTL at four lanes, for 52% utilisation on
the final database, as derived under `Die area`_.

Macros
~~~~~~

The twelve SRAMs stand in three columns, which ``flow/macro_place.tcl`` finds by master name and
locks. Each column stacks four 42 um banks with 2 um gaps, 174 um in all, centred in the core
height between y = 56.26 um and y = 230.30 um, with bank 0 at the bottom. A bank that the pin
grid would push into a gap is moved up by one track, so a gap can measure 2.016 um.

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 12 24

   * - Column
     - Macros
     - x (um)
     - Orientation
     - Pins face
   * - west
     - channel banks 0 to 3
     - 5.00 to 21.72
     - MY
     - east, into the channel
   * - second from west
     - channel banks 4 to 7
     - 42.00 to 58.72
     - R0
     - west, into the channel
   * - east
     - prefix banks 0 to 3
     - 169.16 to 178.09
     - R0
     - west, towards the lanes

The two channel-bank columns face each other across a 20.28 um channel, which holds the bank
write registers, the read multiplexer and ``chan_load``. The prefix column stands against the
east edge of the core.

Placement blockages cover each gap between two banks of a column and the strip between the west
edge of the core and the first bank column over the height of the column, so that no cell is
placed there. The strip is 5 um wide from the die edge. Rows stop 2 um short of every macro, and
row segments narrower than 14 um are dropped because they would get no tap cell.

Units
~~~~~

Data enters from the west and leaves to the north, and the units are meant to lie along that
path.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - west channel
     - channel bank write registers and read multiplexer, ``chan_load``
   * - centre, west side
     - ``stacker``
   * - centre
     - ``xbuf`` and ``cell_file``, with the lanes around the cell file
   * - centre, east side
     - ``boundary`` and ``sequencer``
   * - north band
     - ``desc_queue``, ``rate``, ``res_out``
   * - south band
     - ``ahb_regs``, crossings, reset synchronisers, clock entry and root gates

No region is fenced. The macro columns and the pins draw each unit to its place, and global
placement, driven by timing and routability, decides the rest. The table below gives the centre
of the registers of each unit in the global placement of run ``a2`` (the release 1.0 flow), before
timing repair and the clock tree, from which the pin plan is derived. A centre is a mean, so it can
fall where no register stands. The registers of ``chan_load`` stand on both sides of the second
bank column, and their centre lies over it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - x (um)
     - y (um)
   * - ``chan_load``
     - 50.8
     - 156.0
   * - ``stacker``
     - 58.4
     - 157.9
   * - ``xbuf``
     - 63.9
     - 155.6
   * - lane pair 0
     - 112.9
     - 128.7
   * - lane pair 1
     - 95.7
     - 59.2
   * - ``cell_file``
     - 131.1
     - 38.4
   * - ``boundary``
     - 130.3
     - 170.1
   * - ``sequencer``
     - 123.4
     - 229.4
   * - ``rate``
     - 149.2
     - 243.9
   * - ``res_out``
     - 159.1
     - 210.6
   * - ``desc_queue``
     - 132.3
     - 278.2
   * - ``ahb_regs``
     - 157.6
     - 21.1

Pins
~~~~

Every signal pin has a fixed place, set by ``flow/pin_place.tcl`` once the grid is built, so that
the pins stay where they are whatever the placement does. Each bus stands in bit order, bit 0 at
the west or south end, at a pitch of 0.192 um on one layer (four M4 or M5 tracks), and each group
is centred, to the nearest track of its layer, on the unit that serves it. A slot is skipped where
the pin's wire would come within the wide-metal spacing (0.072 um) of an M7 strap, that is within
0.152 um of the strap's centre, or of a supply shape of the pin layer within 5 um of the edge, so a
group is a few slots longer than its pin count.
The centres are those of the units' registers in the global placement of run ``a2`` (the release
1.0 flow), and clk stands at the point of the south edge nearest the centre of its 16,450 sinks
there (x = 104.12 um, y = 159.52 um). The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 14 30

   * - Edge
     - Group, in order
     - Layer
     - Centre (um)
     - Unit
   * - west
     - ``s_ch_tdata[0:63]``, ``s_ch_tvalid``, ``s_ch_tlast``, ``s_ch_tready``
     - M4
     - y = 156.00
     - ``chan_load`` (50.8, 156.0)
   * - north
     - ``s_desc_tdata[0:63]``, ``s_desc_tvalid``, ``s_desc_tready``
     - M5
     - x = 132.30
     - ``desc_queue`` (132.3, 278.2)
   * - north
     - ``m_res_tdata[0:127]``, ``m_res_tvalid``, ``m_res_tlast``, ``m_res_tready``
     - M5
     - x = 159.10
     - ``res_out`` (159.1, 210.6)
   * - south
     - ``scan_in[0:11]``, ``scan_out[0:11]``, ``scan_en``
     - M5
     - x = 60.00
     - chain ends, stitched by place
   * - south
     - ``clk``
     - M5
     - x = 104.12
     - centre of the clk sinks
   * - south
     - ``rst_n``
     - M5
     - x = 106.04
     - reset synchroniser, beside the clock entry
   * - south
     - ``s_ahb_hsel``, ``s_ahb_hready``, ``s_ahb_htrans[0:1]``, ``s_ahb_hwrite``, ``s_ahb_hsize[0:2]``,
       ``s_ahb_haddr[0:11]``, ``s_ahb_hwdata[0:31]``, ``hclk``, ``hresetn``, ``s_ahb_hreadyout``,
       ``s_ahb_hresp``, ``s_ahb_hrdata[0:31]``, ``irq``
     - M5
     - x = 157.75
     - ``ahb_regs`` and the hclk sinks (157.8, 17.3)

The west group is on M4 rather than M6 because its wires must climb over the west bank column, whose
macro grid leaves M6 pads every 3 um in y, and the 5 um strip beside the column has no cells, so
the climb from M4 costs no placement room. The north and south groups are on M5, under the M7 straps,
and leave the edge straight into the core. At a pitch of 0.192 um the 67 west pins span 12.7 um of
the 284.6 um edge and the 197 north pins 40 um of 177 um, so the pitch could be halved if a group
had to grow. The longest way from a pin to its first register is that of the channel stream, at
least 61 um to the ``chan_load`` registers east of the second bank column, within the 526 ps that
the 460 ps input delay and the uncertainty leave of the cycle. The positions that the plan gives are listed
in doc/integration.rst.

Signal wires stay on M1 to M7. The router uses M2 to M7, and M1 carries only cell pins and rails.
M8 and M9 carry the supply alone.

Clock tree
~~~~~~~~~~

The clk tree enters at the south edge, at the point nearest the centre of its sinks.
``flow/pre_cts.tcl`` places the five clock gates in a row beside the clk pin, one row above the
core edge. The tree builder treats the gates as macro sinks of the root net and moves each to the
centre of its own registers, so the gated branches start there and not at the root (runs ``a2`` and
``a3`` alike). It then builds one tree for the ungated registers and one behind each gate, and
balances their latencies with delay buffers between the pin and the gates. Locking the gates at the
root gave a spread of 81.4 ps at SS, against 91.6 ps, for 100 ps more insertion delay, which the
port budgets cannot spare, so the gates are left to the builder.

The ungated branch (3,411 registers) spans the die, from the stream interfaces at the west and
north edges to the clk side of the AHB counters at the south-east corner, and its spread set the
tree's. With the builder's default clusters of 50 um, its outlying groups hung on leaf wires of 70
to 100 um from the last branching point. The builder therefore works with clusters of at most 25 um
and a buffer every 40 um of trunk (``CTS_CLUSTER_DIAMETER`` and ``CTS_BUF_DISTANCE``). On run
``a3``'s placement that took the spread at SS, before any threshold swap and on estimated wires,
from 91.6 to 71.0 ps. Clusters of 20 um gave 114.4 ps, so the figure is sensitive to the clustering
and is checked on every run by ``scripts/clock_branches.tcl``.

The channel SRAM clock pins are disconnected before clock tree synthesis, because the tree builder
would otherwise give the macros a branch of their own, clocked well before their registers. Once
the tree is built, ``flow/post_cts.tcl`` gives each of them a leaf buffer of its own, beside its
clock pin, fed from the nearest net that feeds leaf buffers of the ungated tree. The SRAM is then
clocked one buffer after the same level as the registers, without a long leaf wire. The prefix
gate clocks nothing but the four prefix SRAMs, so they stay on it and get a tree of their own.

The SDC is read again after the tree is built, so that the port budgets count from it, and timing
is repaired, hold with 5 ps of margin. The gates' enables are launched at the leaves and captured
at the root, so they lose about 300 ps of the cycle to the insertion delay. Repair buffers their
wires to the pin, which closes them.

``scan_en`` is held at 0 by case analysis in the flow's SDC and is not timed in either mode, so no
repair sees its 16,600 loads. ``flow/pre_global_route.tcl`` frees it for one pass of slew and
capacitance repair before global routing, which builds its buffer tree, and holds it again.

Power grid
----------

The grid is built by ``flow/pdn.tcl``. Rails on M1 and M2 follow the rows. A mesh of horizontal
M8 and vertical M9 straps covers the core, and the M9 straps are the block's supply pins. Narrow
vertical M7 straps take the rails up to the mesh. Each macro has vertical M5 straps across its M4
supply pins, stacked up to the M8 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 28

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Position
   * - M1, M2
     - rails on the row edges
     - 0.018
     - 0.54
     - follow the rows
   * - M5
     - macro straps, within a 2 um halo
     - 0.12
     - 2.16
     - across each macro
   * - M7
     - rail pick-up
     - 0.16
     - 10.8 a net
     - VSS at x = 4.608 + 10.8 n, VDD 5.4 to the east, and one pair beside each SRAM column edge
       that lacks a strap of each net within 5.3 um
   * - M8
     - mesh, horizontal
     - 1.96
     - 6.0
     - VSS at y = 4.08 + 6 n, VDD 3.0 above
   * - M9
     - mesh, vertical, supply pins
     - 1.96
     - 6.0
     - VSS at x = 4.08 + 6 n, VDD 3.0 to the east

M8 and M9 carry no signals, so their straps are as wide as the rules allow (2.0 um) and as close
as wide straps may stand (1.0 um), which gives 30 VSS and 29 VDD straps on M9 and 47 of each on
M8. The first grid of run ``a0``, with 1.6 um straps at a 21.6 um pitch, dropped 11.8% on VSS, most
of it in the strap that carries a bump's current away from its feed point. The mesh was not changed
for release 1.1.

The rails reach the mesh through via stacks from M2 to the M7 straps, one at every crossing of a
rail with a strap of its net. Each stack leaves a pad on M3 to M6 as wide as the strap's cut
array, every 0.54 um along the strap, and no wire on a vertical layer can pass through that column
of pads. In release 1.0 the M7 straps were 0.544 um wide with seven cuts across, so each column
closed 15 M3 tracks and 11 M5 tracks, and the router's last violations lay on cells under the
columns (runs/a2-route.rst). The straps are now 0.16 um wide, the narrowest width above the minimum
that the M7 width table allows, so a stack has two cuts on V2 to V4 and V6 and one on V5, and its
pads are 0.096 um (M3) and 0.102 um (M5) wide. The stacks from the rails, and from the M7 to the M8
straps, keep the cut pitch of 0.078 um that the V6 spacing rule needs.

The strap pitch follows from the drop budget. The standard cells of release 1.0 drew 98 mW
(130.3 mW less 32 mW for the SRAMs), that is 140 mA at 0.7 V over about 40,700 um2 of rows, or
1.86 uA for each micron of rail, since each rail feeds 0.54 um of row height. The M1 and M2 rails in
parallel have 27.9 ohm/um (the platform's 70.4 and 46.2 ohm/um), and a stack from M2 to M7 has
39 ohm with two cuts and 19.6 ohm with seven (17.2 ohm a cut on V2 and V3, 11.8 on V4 and V5, 8.2 on
V6). A rail fed from both ends by straps of its net at a pitch P drops j r P^2 / 8, each stack
carries j P, and the strap carries its rails' current to the M8 straps of its net, 6 um apart. These
parts add to the drop of the mesh above them. Release 1.0's sign-off measured 2.58% on VSS and
2.01% on VDD with the same mesh and feed points (18.1 mV and 14.1 mV), so the mesh takes about
14 mV of VSS's 21 mV, and VSS, with 15 feed points against VDD's 24, is the rail that binds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - M7 straps
     - Rail (mV)
     - Stack (mV)
     - Strap (mV)
     - Sum (mV)
   * - 0.544 um, 21.6 um a net (1.0)
     - 3.03
     - 0.79
     - 0.25
     - 4.07 (0.58%)
   * - 0.16 um, 10.8 um a net (1.1)
     - 0.76
     - 0.79
     - 0.42
     - 1.97 (0.28%)

Halving the pitch more than pays for the narrower strap and stack, so the rail level drops 2.1 mV
less on average, and more where the cells are dense. The routing capacity that each layer gives up
under the straps, counting each strap or pad with the wide-metal spacing (0.072 um on M5 and M7)
that a wire beside it needs:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Per column, 1.0 / 1.1 (tracks)
     - Columns, 1.0 / 1.1
     - Share of the layer, 1.0 / 1.1
   * - M3
     - 15 / 4
     - 23 / 38
     - 7.0% / 3.1%
   * - M5
     - 13.75 / 6
     - 23 / 38
     - 8.6% / 6.2%
   * - M7
     - 11.25 / 5.1
     - 23 / 38
     - 9.4% / 7.0%

On the horizontal layers the pads stand at the rails' height, so each column closes one or two M4
and M6 tracks of every 0.54 um to a wire that crosses it, as in release 1.0. Global routing's
uniform 25% adjustment covers the vertical layers' share, and the M3 obstructions that release 1.0
put under its wide columns are gone.

Rows end 2 um from each SRAM column, so a rail there reaches straps from one side only. Where the
regular straps leave an edge without a strap of a net within 5.3 um on the rows' side, a strap of
that net goes in just outside the edge, VSS 2.3 um from it and VDD 3.06 um (VDD at x = 1.78, 24.78,
38.78 and 165.94 um, VSS at x = 61.02 um). The strap at x = 1.78 um feeds the west ends of the rows
above and below the west column.
``flow/check_supply.tcl`` runs after the grid and again after detailed placement. It fails if a
supply pin is not on a net of its kind, and runs ``check_power_grid`` on both nets. The stacks from
the macro straps to M8 take six rows of cuts, because a stack as tall as the M8 strap leaves an M6
pad taller than the 0.64 um that M6.W.2 allows.

Static drop
~~~~~~~~~~~

The static drop is held to 3% of 0.7 V, that is 21 mV, on each rail. Sign-off feeds each rail at
points on its M9 straps at a 50 um bump pitch, rather than along the whole strap, so that the
figure shows the drop that the block adds under real bumps. VDD points lie on the grid
(25 + 50 i, 25 + 50 j) um and VSS points are offset from them by 25 um in both directions. Each
point is moved along x to the nearest M9 strap of its net. The die holds 24 VDD points and 15
VSS points. ``flow/feed_points.tcl`` writes them from the floorplan into the ``[power]`` table of
``signoff/qrd.toml``, and must be run again whenever the die or the grid moves.

The current comes from the standard-cell power of the sign-off workload and from a fixed figure
for each SRAM, 3 mW for each 256x64 bank and 2 mW for each 256x34 bank, 32 mW for the twelve. The
SRAM figures are assumed, because the macros have typical-only views, so the drop is an
estimate in that part.

Sizes and margins
-----------------

Bench figures come from ``make bench`` on the RTL as it stands, and synthesis and placement
figures from the flow's a0 run unless another run is named.

Evaluation throughput
~~~~~~~~~~~~~~~~~~~~~

An 8-user group has 32 beam rows, each of which updates all 28 cells, and 8 identity rows, of
which the row of user k updates (8 - k)(9 - k)/2 cells::

    beam rows       32 x 28                         896 cells
    identity rows   28 + 21 + 15 + 10 + 6 + 3 + 1    84 cells
    all rows                                        980 cells, 1960 lane cycles

Each cell takes two lane cycles, one for r' and one for x', so four lanes need at least 490
cycles a group. The slots below the 14-cycle full slot and the 9-cycle floor add the rest of the
model's figure (see Throughput). Three lanes need at least 1960 / 3 = 654 cycles, above the limit
of 550, and the bench with ``LANES`` set to 3 measures 672. ``LANES`` is therefore 4.

Extension throughput
~~~~~~~~~~~~~~~~~~~~

An extension pair on a 7-user prefix reads one word a cycle from the prefix bank::

    beam rows        32 x 7            224 words
    identity rows    1 + 2 + ... + 7    28 words
    result words     136 / 34            4 words
    one job                            256 cycles

The new column of each candidate has 32 + 7 + 1 = 40 boundary operations. With two jobs in
flight the read port alone sets the pace.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Case, four lanes
     - Bound
     - Bench
     - Limit
     - Margin
   * - evaluation, 8 users (``FIGURE group_cycles``)
     - 490
     - 509
     - 550
     - 41 (7%)
   * - extension pair, 7-user prefix (``FIGURE pair_cycles``)
     - 256
     - 258
     - 286
     - 28 (10%)

Both bench figures come from the run ``+test=workload``.

Cell file
~~~~~~~~~

The cell file holds the upper triangle of an 8-user group without its diagonal, 8 x 7 / 2 = 28
complex cells of 48 bits. In an extension each of the two candidates of each of the two jobs in
flight has its own 7 cells, 2 x 2 x 7 = 28 entries, so one size serves both modes. Each lane pair
reads one cell and writes one cell a cycle, which gives ceil(LANES/2) read ports and as many
write ports, two of each at four lanes. The entries take 28 x 48 = 1,344 flip-flops and the two
read registers 96 more, 1,440 in the a0 netlist.

xbuf
~~~~

Row m writes x_j when it enters the array, in slot m, and its step at column j reads it in slot
m + 2(j - 1). With the lane write-back a row's x_j is live for 2j slots, and a row enters in
every slot, so column j holds 2j rows. Each column's depth is that figure rounded up to a power
of two, so that the low bits of a row's slot number address it. Column 1 also holds the raw rows
of an extension and keeps 4 entries.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10 10

   * - Column j
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - 2j
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
     - 16
   * - Depth
     - 4
     - 4
     - 8
     - 8
     - 16
     - 16
     - 16
     - 16

The 88 entries of 48 bits are 4,224 flip-flops. The four extension queues, one for each job and
candidate, add 4 x 4 x 48 = 768 more, and the CI run's synthesis of the current RTL has 5,152
flip-flops in ``xbuf`` with its pointers and output registers.

Boundary spacing and lane loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary unit writes R' at the edge that ends cycle t + 10 of an operation issued in cycle t,
and an operation issued in cycle t' reads R in cycle t' + 7. The unit itself therefore needs
operations on one column and D set at least 4 cycles apart. The sequencer holds them 7 cycles
apart, which costs nothing at full size. In an evaluation a column meets one operation a slot, at
least 9 cycles apart. In an extension of a 7-user prefix each row reads 7 words, so its rows come
7 cycles apart anyway. Only prefixes shorter than 7 users are slowed by the rule (see
Throughput).

The lane loop is the cell-file read, the lane and the write::

    read 1 + LANE_LATENCY 4 + write 1 = 6 cycles

A cell is read again at least 6 cycles after its previous read. The column path, from a boundary
operation to the next column's operation on the x that it produced, is B + L + 3 = 17 cycles,
which fits in two slots at the 9-cycle floor (18 cycles).

Clock budget
~~~~~~~~~~~~

A clk path has 1017.25 - 31 = 986.25 ps at SS, with 5% late derate on its cells and wires. A path
from an SRAM read loses the SRAM clock-to-output of 218 ps, raised by the 10% derate of the
typical-only view to 239.8 ps, and keeps 746.45 ps for logic, wire and the capturing register's
setup. An SRAM input must arrive 50 x 1.1 = 55 ps before the clock and be held 55 ps after it.
The SRAM figures rest on the typical view at every corner and are estimates. An hclk path has
2500 - 75 = 2425 ps.

The ports keep what the outside leaves, counted from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Outside (ps)
     - Inside (ps)
     - Clock
   * - channel stream
     - 460
     - 526.25
     - clk
   * - descriptor stream
     - 410
     - 576.25
     - clk
   * - result stream
     - 510
     - 476.25
     - clk
   * - AHB-Lite and ``irq``
     - 1250
     - 1175
     - hclk

Die area
~~~~~~~~

The die is sized from the synthesis of the frozen RTL at four lanes (run ``place-750``, the same
netlist as run ``final``), which has 132,660 cells and 16,624 flip-flops in 23,599 um2. That area
holds the twelve SRAMs at their Liberty area of 6,964 um2, which leaves 16,635 um2 of standard
cells. Every flip-flop becomes a scan flop, 0.073 um2 larger. The final database adds 15% for
timing repair, the clock tree and hold buffers. Utilisation counts standard cells and taps without
fill, plus the macros at their layout area, over the core::

    standard cells                              16,635 um2
    scan, 16,624 x 0.073                         1,214 um2
    growth, 15% of 17,849                        2,677 um2
    SRAMs, 8 x 16.72 x 42 + 4 x 8.93 x 42        7,118 um2
    total                                       27,644 um2
    core at 52%                                 53,162 um2

A core of that area at 1.6 to 1 is 182.3 um by 291.7 um. Run ``a0`` used a die of 184.40 um by
295.04 um, whose core of 53,375 um2 lay within 0.4% of the figure. After placement and setup
repair the cells (scan flops included) filled 17,604 um2, and with taps and macros the utilisation
was 46.7%. The routed database of run ``a0`` reached only 48.72%, since the tree, hold repair and
the scan_en buffers added 8% to the placed cells rather than 15%. The die of run ``a1`` is
therefore 2.8% smaller on each side, 179.20 um by 286.72 um with a core of 50,378 um2, which gives
51.6% at the cell area of run ``a0`` and leaves room for the extra hold buffers of the larger hold
margin. The figure is checked on the final database by ``scripts/utilisation.tcl``, which passes
from 50% to 54%.

The first placements (run ``probe`` and an earlier run of the name ``a0``) used larger dies, sized
from the larger netlists of the RTL before the lane and xbuf rework.

Clock skew
~~~~~~~~~~

The skew within clk is held to 80 ps, 7.9% of the period, which a setup path between the two
extremes of the tree loses in the worst case. SRAM inputs need 55 ps of hold plus 5 ps of
uncertainty. If an SRAM were clocked up to 80 ps after the registers that drive it, every one of
its inputs would need that much more delay, which is why each SRAM is clocked from the leaf level
of its registers' tree. ``scripts/clock_skew.tcl`` measures the skew over every clk register and SRAM clock pin
at SS, TT and FF on the routed database. Sign-off also holds register clock pins to 60 ps of
transition at typical.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 8% of the standard-cell area, about 1,800 um2 of the 22,594 um2
expected on the final database. The A0 hold repair keeps 5 ps of margin
(``HOLD_SLACK_MARGIN``), which is the amount by which B0 raises the hold uncertainty, from 5 to
10 ps, so a path that A0 repairs also meets B0. ``scripts/hold_buffers.tcl`` measures the share
on each routed database.

SLVT share
~~~~~~~~~~

At most 35% of the cells may be SLVT. The a0 synthesis maps 15,369 of its 150,560 standard cells
to SLVT (10.2%), every flip-flop to LVT and the five clock gates to RVT. 35% of that count is
52,696 cells, which leaves about 37,000 cells for the SLVT that timing repair adds.
``scripts/slvt_share.tcl`` counts every cell of the routed database, buffers included.

Idle power
~~~~~~~~~~

Idle standard-cell power must be at most 15% of the workload's. While the block idles, the root
gates stop the clock of 79% of the clk registers, and the registers on the ungated clock and on
hclk keep toggling their clock pins. The split in the a0 netlist is:

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Clock
     - Units
     - Flip-flops
   * - gated clk
     - lanes, ``cell_file``, ``xbuf``, ``boundary``, ``stacker``, ``rate``
     - 12,756
   * - ungated clk
     - ``sequencer`` (2,573), ``res_out``, ``chan_load``, ``desc_queue``, clk side of the
       crossings, reset synchroniser
     - 3,333
   * - hclk
     - ``ahb_regs``, reset synchroniser
     - 186

Idle power is therefore mostly the clock power of the 3,333 ungated registers and their branch
of the tree, together with the leakage of the whole block, and that sum must stay under 15% of
the workload's standard-cell power. The sequencer holds most of those registers.
``scripts/idle_power.sh`` measures the ratio at TT from the activity of ``+test=idle`` and
``+test=workload`` on the final netlist.

Cell count
~~~~~~~~~~

The requirements expect about 50,000 cells. The flow's synthesis of the frozen RTL at four lanes
gives 132,660 cells (run ``place-750``), about 2.7 times as many; the earlier RTL gave 149,882
(``runs/synth-sizing.rst``) and 150,572 (run a0). The hierarchical synthesis of the first RTL shows where they are:
the xbuf 49,555 (88 complex x values with their read and write multiplexers), the four lanes
about 13,300 each, the boundary unit 29,636, the sequencer 19,710, the cell file 11,829 and the
rate unit 6,012. ASAP7 cells are small and simple, and a 24 by 12 multiplier maps to about 1,500
cells, so the 24 multipliers of the lanes alone are about 36,000 cells. The count was reduced by
reworking the xbuf, the sequencer, the boundary unit and the lanes, never by removing function. Sign-off
allows the netlist 1.5 times the 100,000 cells of the specification's limits, buffers and ties
aside, so the count is within its bar but misses the requirements' figure by a factor of three.
A later synthesis for the CI run gave 133,309 cells, so the die is sized again at RTL freeze.
