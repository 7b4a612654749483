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
     - planned 8
   * - lane input to output (L)
     - at most 4
     - planned 3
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

An evaluation lane rotates one cell in two consecutive lane cycles, first the new r and then the
new x. Cycle offsets are counted from the cell-file read.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - 0
     - the cell-file read port reads r_ij, the xbuf reads x_j
   * - 1
     - phase 0 enters the lane (a = r, b = x)
   * - 2
     - phase 1 enters the lane (a = x, b = r)
   * - L + 1
     - r' is written to the cell file
   * - L + 2
     - x' is written to the xbuf
   * - L + 3
     - x' can be read by the next column

Each pair of lanes shares one cell-file read port and one write port, so the cell file has
ceil(LANES/2) of each.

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
   * - extension, 1-user prefix, two candidates
     - 120.0
     - 120.5
     -
   * - extension, 3-user prefix, two candidates
     - 138.8
     - 140.5
     -
   * - extension, 5-user prefix, two candidates
     - 184.0
     - 183.2
     -
   * - extension, prefixes of 1 to 5 users in turn
     - 144.5
     - 142.4
     -

A 7-user pair reads 252 rotation words and 4 result words, so the port alone sets 256 cycles a
job. For short prefixes the 7-cycle column spacing sets the pace. Without it two operations of
one column would come one cycle apart at the identity rows, whatever the prefix length.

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
