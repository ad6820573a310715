.. -----------------------------------------------------------------------------
.. specification.rst      Function, formats and schedule of bfjd
.. -----------------------------------------------------------------------------

==============================
Aytosa-BFJD specification
==============================

1 Design
========

Aytosa-BFJD is the uplink smart-antenna beamformer and joint detector of one
TD-SCDMA carrier. The chip holds three copies, one per carrier, so the block is
built as one flat hard macro, ``bfjd``, in sky130hd with six SRAM macros. It
serves 8 antennas and up to 6 users a timeslot. Its formats and word maps hold
8 users, the size of the code set.

A slot is 864 chips at 1.28 Mcps, or 52,650 cycles of ``core_clk`` at 78 MHz.
It holds DF1 (352 chips), the midamble (144), DF2 (352) and the guard period
(16). The spreading factor is Q = 16, so a field carries 22 symbols a user. The
channel window is W = 16 taps, and the composite response of a user (code
convolved with channel) has 31 taps.

The block works in four steps:

1. The covariance unit accumulates each user's 8 x 8 spatial covariance from
   the channel estimates.
2. The power-iteration unit takes the principal eigenvector of the covariance,
   renormalized in block floating point at each step, as the user's weights.
3. The combiner forms 8 beams from the 8 antennas with the current weights.
4. The joint detector solves the zero-forcing block linear equalizer over the
   beams by block Cholesky from the leading block rows, then forward and back
   substitution.

Covariance, iteration and detection share ``LANES`` complex multiply-accumulate
lanes under one sequencer. The combiner has its own lanes. ``LANES`` is 3,
which serves 6 users (section 6 derives it).

2 Clocking and reset
====================

``core_clk`` (12.82 ns) and ``cfg_clk`` (25.64 ns) enter as ports. ``cfg_clk``
is ``core_clk`` divided by two at the chip level, with rising edges aligned, so
every path between them is timed as a synchronous path. The ``cfg_clk`` tree is
balanced to the ``core_clk`` insertion delay. There is no asynchronous clock.

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. Configuration registers take the synchronized
cfg reset as a synchronous reset at a ``cfg_clk`` edge, so every change they
make, the reset included, is timed against ``core_clk``. The core
reads configuration only through shadow registers loaded at a slot start while
``COMMIT`` is set. The outcome of each reset alone is given in the interface
description, section 4.

3 Number formats and arithmetic
===============================

This section is the bit-true definition of the block. The reference model and
the RTL both follow it exactly.

3.1 Notation
------------

Every value is a two's complement integer. A complex value has a real and an
imaginary part of the same width, written (re, im). Products and sums are exact
unless a rounding is written. A 40-bit accumulator wraps at 40 bits, which no
stated format reaches. The table defines the operators.

==============  ====================================================================
Operator        Definition
==============  ====================================================================
``rnd(x, s)``   ``x`` for s = 0, else ``floor((x + 2^(s-1)) / 2^s)`` (round half up)
``rnde(x, s)``  ``x`` for s = 0, else the integer nearest to x / 2^s, and on a tie the
                even one of the two (round half even)
``sat_n(x)``    ``x`` limited to [-(2^(n-1) - 1), 2^(n-1) - 1], for each part
``conj(x)``     (re, -im)
``x * j``       (-im, re)
``bitlen(x)``   bits of the unsigned value x > 0 (``bitlen(1)`` = 1), 0 for x = 0
==============  ====================================================================

Rounding and saturation act on the real and imaginary parts separately.

3.2 Inputs
----------

The table gives the format and source of each input value.

==========================  ===========  ===========================================
Value                       Format       Source
==========================  ===========  ===========================================
Antenna chip x_a[c]         10-bit       ``ant_tdata``, antenna a, chip c of a field
Channel estimate h_k[a][w]  12-bit       ``chest_tdata``, user k, antenna a, tap w
Code chip s_k[q]            +1,+j,-1,-j  ``CODE_k``, q = 0 ... 15
Shifts s_b, S_G             4, 5 bits    ``BEAM_SHIFT``, ``CHANNEL_SHIFT``
==========================  ===========  ===========================================

3.3 Combiner
------------

For each chip c and beam b, with the current weights w_b[a] (10-bit):

    y_b = sum over a of conj(w_b[a]) * x_a[c]                  (24-bit, exact)

    Y_b[c] = sat_8(rnd(y_b, s_b))                              (8-bit, base)

    Y_b[c] = sat_8(rnde(y_b, s_b))                             (8-bit, first change)

The base revision rounds half up and the revisions with the first change
round half even (section 12). Saturation to [-127, 127] follows in both. The
combiner rounds in this one place only, with one rounder for I and one for Q.

3.4 Covariance
--------------

For user k, with i, j = 0 ... 7, all 64 entries computed:

    R[i][j] = sum over w = 0 ... 15 of h_k[i][w] * conj(h_k[j][w])   (exact)

    R16[i][j] = sat_16(rnd(R[i][j], 12))

3.5 Power iteration
-------------------

The start vector is the user's current weight vector, v[a] = w_k[a] * 2^6. Each
of ``ITERATIONS`` steps is:

    u[i] = sum over j of R16[i][j] * v[j]                      (40-bit accumulator)

then the normalize, in one cycle:

* If every part of every u[i] is zero, v = 2^14 (real) at antenna d and 0
  elsewhere, where d is the antenna of the largest R16[d][d].re, the lowest such
  index on a tie.
* Otherwise let n be the smallest, over the 16 parts, of the number of leading
  bits equal to the sign bit in the 40-bit word, minus one. Then
  v[i] = floor(u[i] * 2^(n - 24)) for each part, which is bits [39:24] of u[i]
  shifted left by n.

The new weights are w_k[a] = sat_10(rnd(v[a], 6)).

3.6 Effective channels
----------------------

With the current weights of every beam b (the weights that the combiner uses in
the same slot) and t_b = S_G + s_b:

    g[b][w] = sum over a of conj(w_b[a]) * h_k[a][w]           (exact)

    G_k[b][w] = sat_8(rnd(g[b][w], t_b))

Beam b's effective channel carries the same 2^(-s_b) as its chips, so the
matched filter and the Gram weight beam b alike, by 4^(-s_b). The equalizer
then stays exactly zero-forcing for any set of beam shifts.

3.7 Composite response (code unit)
----------------------------------

For user k, beam b and n = 0 ... 30:

    c_kb[n] = sum over q = 0 ... 15, 0 <= n - q <= 15, of s_k[q] * G_k[b][n - q]

The result fits 12 bits (16 x 127). A code chip multiplies by sign and swap.

3.8 Matched filter
------------------

For field f, user k, symbol m = 0 ... 21 and beam pair p = 0 ... 3, with
n_max = min(30, 351 - 16m):

    P[k][m][p] = sum over b in {2p, 2p+1}, n = 0 ... n_max, of conj(c_kb[n]) * Y_b[16m + n]

    Z[k][m] = 0, then for p = 0, 1, 2, 3 in turn:  Z[k][m] = sat_16(Z[k][m] + rnd(P[k][m][p], 8))

The last symbol uses only the 16 chips that the field holds.

3.9 Gram blocks and block exponent
----------------------------------

With the slot's composite responses, for users k, l < K:

    T0[k][l]  = sum over b, n = 0 ... 30 of conj(c_kb[n]) * c_lb[n]           (k <= l)

    T0L[k][l] = sum over b, n = 0 ... 15 of conj(c_kb[n]) * c_lb[n]           (k <= l)

    T1[k][l]  = sum over b, n = 0 ... 14 of conj(c_kb[n]) * c_lb[n + 16]      (all k, l)

T0 is the diagonal block of the matched filter's Gram matrix, T1 the block
below it (row block m+1, column block m), and T0L the diagonal block of the
last symbol, which has only 16 chips. Only the upper half of T0 and T0L is
computed. An entry below the diagonal is the conjugate of its mirror.

The block exponent E is derived from the diagonal of T0 before any Gram entry
is stored:

    E = min(15, max(0, bitlen(max over k of T0[k][k].re) - 15))

It spans 16 places and is held for the slot. Every stored Gram entry is
sat_16(rnd(x, E)). In the revision with both changes the diagonal entries of
T0 and T0L carry the noise term of section 12.2 before E is taken.

3.10 Block Cholesky
-------------------

The Gram matrix of a field is block tridiagonal with T0 on the diagonal (T0L
for the last block), T1 below it and T1^H above it. It is factored as L L^H,
with lower-triangular diagonal blocks D and full sub-diagonal blocks B. Only
three leading block rows are factored, and the third is reused for every later
block, except the last diagonal block:

===========  ===============  ==================
Block row m  Diagonal block   Sub-diagonal block
===========  ===============  ==================
0            D0 from T0       none
1            D1 from T0, B1   B1 from T1, D0
2 ... 20     D2 from T0, B2   B2 from T1, D1
21           DL from T0L, B2  B2
===========  ===============  ==================

Entries of D and B are 16-bit, scaled by 2^15, and a reciprocal pivot r is
scaled by 2^11. A diagonal block D with
sub-diagonal block B (none for D0) and Gram block M is computed column by
column, j = 0 ... K-1:

    d_j = M[j][j].re * 2^15 - sum over k < K of abs(B[j][k])^2 - sum over k < j of abs(D[j][k])^2

    r_j = rsqrt(d_j)                                         (section 3.11)

and for each row i > j:

    num = M[i][j] * 2^15 - sum over k < K of B[i][k] * conj(B[j][k]) - sum over k < j of D[i][k] * conj(D[j][k])

    D[i][j] = sat_16(rnd(sat_16(rnd(num, 15)) * r_j, 11))

M[i][j] below the diagonal is conj(M[j][i]). Each sum is one 40-bit
accumulation with no rounding inside it. The diagonal entries of D are not
needed, so the diagonal word holds r_j instead.

A sub-diagonal block B from T1 and the diagonal block D above it is computed
column by column, j = 0 ... K-1, every row i:

    num = T1[i][j] * 2^15 - sum over k < j of B[i][k] * conj(D[j][k])

    B[i][j] = sat_16(rnd(sat_16(rnd(num, 15)) * r_j, 11))

The pivot path, from the accumulator that holds d_j to the first multiply by
r_j, takes at most 8 cycles. The base design uses 7.

3.11 Reciprocal square root
---------------------------

r = rsqrt(d) gives 2^26 / sqrt(d), limited to 32,767 so that it is a positive
16-bit operand of a lane:

1. If d <= 0, r = 0.
2. Let q = ceil((bitlen(d) - 30) / 2), and m = floor(d * 4^(-q)), so that
   2^28 <= m < 2^30.
3. Seed: i = floor(m / 2^24) (16 ... 63), Y0 = SEED[i] =
   round(2^14 / sqrt((i + 0.5) / 64)), rounded half up.
4. Newton step, truncating each shift:
   M16 = floor(m / 2^14), S = floor(Y0 * Y0 / 2^14),
   P = floor(S * M16 / 2^16), Y1 = floor(Y0 * (3 * 2^14 - P) / 2^15).
5. r = floor(Y1 / 2^(q + 3)) if q + 3 >= 0, else Y1 * 2^(-(q + 3)),
   limited to 32,767.

3.12 Substitution
-----------------

Let Z_m be the matched-filter values of symbol block m (16-bit, one per user),
D_m and r_m the diagonal block of row m (D0, D1, D2 ... D2, DL) and B_m its
sub-diagonal block (B1 for m = 1, B2 for m >= 2).

Forward, m = 0 ... 21, i = 0 ... K-1:

    num = Z_m[i] * 2^15 - sum over k of B_m[i][k] * y_(m-1)[k] - sum over k < i of D_m[i][k] * y_m[k]

    y_m[i] = sat_16(rnd(sat_16(rnd(num, 15)) * r_m,i, 11))

Back, m = 21 ... 0, i = K-1 ... 0:

    num = y_m[i] * 2^15 - sum over k > i of conj(D_m[k][i]) * x_m[k] - sum over k of conj(B_(m+1)[k][i]) * x_(m+1)[k]

    x_m[i] = sat_16(rnd(sat_16(rnd(num, 15)) * r_m,i, 11))

The B terms are left out for m = 0 (forward) and m = 21 (back). The soft symbol
of user i in symbol m is x_m[i], sent as 16-bit I and Q.

3.13 Weights out
----------------

The weights of user k leave on ``wgt_`` as w_k[a] (10-bit I and Q) as soon as
its power iteration ends.

4 Flags
=======

``sym_tuser[9]`` is set on every symbol of a field when any of these holds:

* the field belongs to the first slot served after a core reset or after
  synchronization,
* the slot's estimates were late (some user's estimates incomplete at the
  cutoff of the interface description, section 5),
* the field's matched filter was late (section 7).

5 Memories
==========

Every macro is a sky130 OpenRAM 1rw1r macro used on port 0 only, with port 1
tied inactive (``csb1`` high). Each sits behind a wrapper that owns the tie-offs,
an input register for address, data and controls beside the macro, and the
capture register for read data. Read data leaves the macro 0.4 to 0.5 ns after
the falling edge (typical view), is captured at the next rising edge beside the
macro, and crosses to the lanes in the following cycle. The table lists the
macros.

==========  =================================  ============================================
Instance    Cell                               Contents
==========  =================================  ============================================
``u_cov``   sky130_sram_2kbyte_1rw1r_32x512_8  covariances, then effective channels
``u_wgt``   sky130_sram_1kbyte_1rw1r_32x256_8  two weight sets, one user's estimates
``u_df0``   sky130_sram_2kbyte_1rw1r_32x512_8  data field, physical words 0 ... 511
``u_df1``   sky130_sram_2kbyte_1rw1r_32x512_8  data field, physical words 512 ... 1,023
``u_df2``   sky130_sram_2kbyte_1rw1r_32x512_8  data field 1,024 ... 1,407, then spare words
``u_chol``  sky130_sram_2kbyte_1rw1r_32x512_8  matched filter, Gram and Cholesky words
==========  =================================  ============================================

5.1 Word formats
----------------

The table gives the layout of a 32-bit word for each kind of value.

======================  ==============================================================================
Kind                    Layout
======================  ==============================================================================
16-bit complex          re at ``[15:0]``, im at ``[31:16]``
10- and 12-bit complex  sign-extended to 16 bits, as above
Two 8-bit complex       first value re ``[7:0]``, im ``[15:8]``, and second re ``[23:16]``, im ``[31:24]``
Reciprocal pivot        r at ``[15:0]``, zero above
======================  ==============================================================================

5.2 Word maps
-------------

``u_cov`` holds 64 words a user at 64k. During covariance and iteration word
64k + 8i + j is R16[i][j]. Once the user's iteration ends, word 64k + 8b + w/2
holds effective-channel taps w and w+1 (w even) of beam b.

``u_wgt`` holds two weight sets and the estimates of the user being served:

===========  ================================================================
Words        Contents
===========  ================================================================
0 ... 63     weight set 0, word 8k + a is w_k[a]
64 ... 127   weight set 1, word 64 + 8k + a
128 ... 255  estimates of the user being served, word 128 + 8w + a is h[a][w]
===========  ================================================================

Each user has its own set select bit. At the end of DF2 of a slot the select
bit of every user whose weights were computed in that slot is toggled, so the
new weights become current. The select bit of a user not served stays, so its
current weights are kept.

The data field uses 1,408 of the 1,536 words of ``u_df0`` to ``u_df2``. Chip c
of beam pair p (beams 2p and 2p+1) has logical address L = 4c + p. L = 1,407
always maps to physical word 1,407. Every other L maps to (L x S) mod 1,407,
where S starts at 1 after a core reset and is multiplied by 4 (mod 1,407) for
each new field. The matched filter reads a field beam pair by beam pair, so
the k-th word it releases (k = 352p + c) is the physical word that the next
field writes k-th. Physical words 1,408 to 1,535 are spare. Words 1,408 to
1,443 hold T0L, then DL in place.

``u_chol`` holds 512 words, counted here word by word:

===========  =====  =========================================================
Words        Count  Contents
===========  =====  =========================================================
0 ... 175    176    Z[k][m] of one field at 8m + k, overwritten by y in place
176 ... 211  36     T0, upper half, row by row (k <= l)
212 ... 275  64     T1, word 212 + 8k + l
276 ... 311  36     D0, lower half row by row, r_j in the diagonal words
312 ... 375  64     B1, word 312 + 8i + j
376 ... 411  36     D1
412 ... 475  64     B2
476 ... 511  36     D2
===========  =====  =========================================================

A half-stored block of K users uses the first K(K+1)/2 of its 36 words, in row
order. The spare data-field words hold T0L (36 words, upper half) and then DL
(36 words, lower half with r_j on the diagonal), written in place.

6 Lanes, slot schedule and user count
=====================================

A lane is one complex multiply-accumulate: two 16-bit complex operands, either
of them conjugated, the product added to or subtracted from one of two 40-bit
accumulators, one product a cycle. Radix-4 Booth partial products of both
products of each real output go into one carry-save tree. Each lane has a code
unit that forms c_kb[n] one tap a cycle from 16 resident effective-channel taps
(section 3.7). A shared code unit forms the row user's composite response for
the Gram.

The slot's tasks and their complex multiply-accumulates at 8 users are listed
below. Times count from the first chip of DF1 (T) and are nominal, because
each task starts when its inputs and the lanes are free.

================  ====================================================  ============
Cycles from T     Task                                                  MACs
================  ====================================================  ============
-975 to 9,950     matched filter of the previous slot's DF2             42,688
9,950 to 12,100   forward and back substitution of the previous DF2     about 4,400
12,400 to 22,400  per user: estimates, covariance, iteration, channels  20,480
22,400 to 33,350  matched filter of DF1                                 42,688
33,350 to 43,000  Gram blocks and block Cholesky                        about 23,000
43,000 to 45,150  forward and back substitution of DF1                  about 4,400
================  ====================================================  ============

With L lanes, the matched filters, the Gram and the per-user task take about
20,000 K / L cycles of multiply-accumulates a slot, plus the substitution loops
and tap loads. The workload run measured 47,971 busy cycles in the worst slot
at 8 users on 4 lanes, and 40,443 at 6 users on 3 lanes. The locked goal holds
it to 52,650. Three lanes give the same number of passes to 6 users as four
lanes give to 8, so 3 lanes serve 6 users in about the same time. At 8 users 3
lanes would need about 61,000 cycles. Five lanes serve 8, the limit of the code
set.

``LANES`` was set from the first synthesis of the whole block, by the cell
count nearest the plan's 40,000. The table gives the counts of the three
choices, from one synthesis each at the slow corner with every register kept
(``make synth``, before scan and layout).

=====  =====  =======  =================  ==========
Lanes  Users  Cells    Of them registers  Area (mm2)
=====  =====  =======  =================  ==========
3      6      93,451   21,666             0.945
4      8      103,631  23,892             1.051
5      8      118,630  26,884             1.202
=====  =====  =======  =================  ==========

Every choice is far above 40,000 cells, because the combiner (about 15,000
cells), the detector tasks (about 25,000) and the per-user task (about 14,000)
do not scale with the lanes, and one lane with its code unit is about 7,500.
``LANES`` is 3, the nearest, and ``MAX_USERS`` is 6. The area given excludes
the macros (1.661 mm2).

7 Matched-filter order and deadlines
====================================

A field's matched filter reads the field beam pair by beam pair (p = 0 ... 3).
Within a pair it works in groups of at most 8 symbols. For each group it
finishes both beams and every user before it moves on, so every chip word of
the group is read for the last time before the next group starts. Chips 0 to
128(g+1) - 1 of a pair are released when group g ends. This keeps the reader
ahead of the next field's writer, which at the chip rate of the interface
description (section 2.1) reaches the pair's word k only at chip k / 4 of the
new field.

The first chip of the next field overwrites chips 0 to 3 of beam pair 0, which
the filter reads for the last time about 560 cycles after its start at 8 users
on 4 lanes (650 cycles when the data-field port loses 15% of its cycles to the
writer). The matched filter of a field therefore needs a lead of 650 cycles
over the first beat of the next field, which is DF2 for the filter of DF1 and
the next slot's DF1 for the filter of DF2.

A filter starts at the edge at which the sequencer starts the filter task.
That edge comes 35 cycles after the field's last beat, once the combiner and
the write queue have drained, or later when the task before it has not ended
(the per-user task for DF1, DF1's substitution for DF2). At the chip rate
DF2's last beat is sampled at T + 51,614 and its filter starts at T + 51,649.
The filter is late when the next field's first beat, whether it is taken or
not, is sampled before the start or less than 650 cycles after it. The field
is then counted once in ``LATE_FILTER`` and its symbols are flagged (section
4). Nothing else makes a filter late, so the rule holds for every slot length
and field spacing that the interface allows. At the chip rate and the nominal
schedule of section 6, the filter of DF1 leads DF2 by about 7,800 cycles and
that of DF2 leads the next slot by 1,001.

The rule is that of release 1.2 (section 13.4). The
sequencer loads a lead counter with 651 at each filter start and counts it
down to zero. It sees a first beat one cycle after the edge that samples it,
so a first beat that it sees while the counter is not zero, or a next field
that began before the start, makes the field late. An assertion in the RTL
checks that no substitution starts before the count has ended, so the flag is
settled before the field's first symbol leaves.

Estimates are cut off at cycle 26,000 of their slot (the interface
description, section 5, gives the edges). From that cycle the DF1 chain of a
late slot, with its lengths measured at 8 users on 4 lanes (filter 10,900,
Gram 6,500, Cholesky 3,300, substitution 4,600 cycles), ends near 51,300,
ahead of the DF1 deadline of section 13.3. A cutoff at cycle 27,000 would end
that chain about 300 cycles past it.

8 Floorplan
===========

The core is sized from the synthesized netlist at a starting utilization of
45%, counted as standard cells and macros over the core area, and at 3.5:1
with the long axis east-west. The table derives the outline from the
synthesis of the frozen RTL (``make synth`` and the floorplan report of
``make floorplan``).

==================  =======================================================
Item                Value
==================  =======================================================
Standard-cell area  991,811 um2 (93,534 cells, 21,666 of them registers)
Macro area          1,613,405 um2 (five 683.1 x 416.54, one 479.78 x 397.5)
Core area at 45%    5,789,369 um2, 4,501.4 x 1,286.1 um at 3.5:1
Core                4,501.56 x 1,259.36 um (3.57:1, 46.0% at the start)
Die                 4,521.80 x 1,282.24 um, 5,798,033 um2
==================  =======================================================

The RTL is frozen at commit f78239a. The die area of 5,798,033 um2 is fixed
with it, and the specified limits of every revision hold it as a goal on
``die_area_um2``. One change followed the freeze, for a sign-off report: the
filter's read-pipeline valid bits became a packed vector, so that the register
comparison pairs them in order. Synthesis then gives 93,675 cells in the same
outline.

The core height is rounded down so that the macros' top edges sit 0.64 um above
a multiple of 6.9 um, a position at which the macro pins route cleanly. The
cell area is about twice the plan's 0.55 mm2, so the core is 400 um wider and
90 um taller than the plan's 4,100 x 1,170 um.

The six macros stand in one row along the north core edge. From west to east
they are ``u_df0``, ``u_df1``, ``u_df2``, ``u_wgt``, ``u_cov`` and ``u_chol``,
3,895 um of macro width. Port 0 faces south into the logic band. The macros
are paired in mirrored orientation (MY, R0), so the port-0 pins of each pair
share one gap of 45 um. The other two gaps carry only port-1 tie-offs and are
15 um wide, with a placement blockage because rows under 20 um get no taps.
The extra core width is split between the two ends of the row, about 220 um
each, and is open to cells. A margin of 12 um north of the macros carries the
routes to the port-1 pins on their north edges.

Pins follow the data flow and the neighbours. The ``ant_`` pins are on the
west edge. The ``chest_`` pins are on the north edge, over the gap between
``u_df2`` and ``u_wgt``. The ``wgt_`` pins are on the south edge under
``u_wgt``, with ``core_clk`` and ``core_rst_n`` at the south centre. The
``sym_``, ``axil_`` and ``scan_`` pins, ``cfg_clk``, ``cfg_rst_n`` and
``test_mode`` are on the east edge. Signals use met1 to met4 only.

9 Power grid
============

The grid has met1 rails (0.48 um), met4 straps over the band (1.6 um at a
pitch of 27.6 um) and horizontal met5 straps across the whole block (3.2 um at
a pitch of 27.6 um for each net, VDD and VSS 13.8 um apart). The met5 straps
continue the chip's met5 grid, which is assumed to have those widths and
positions, and they are the block's supply pins. The SRAM rings lie inside the
macros' met3 and met4 obstruction, so they are reached only by via4 from the
met5 straps above them. Sign-off's power sources sit at the two ends of each
met5 strap, where the chip grid continues. The static IR-drop limit is 3% per
rail, counting 5 mW for each 512x32 macro and 3 mW for the 256x32 one. In the
chip the block's drop adds to the drop of the chip grid, so the chip's budget
must leave the block its 3%.

10 Test
=======

Every flop is a scan flop. There are 16 chains on ``core_clk`` (1,332 or
1,333 flops each) and one on ``cfg_clk`` (344 flops), stitched by location
after the first global placement and shifted at 20 MHz in ``shift`` mode. No
chain ends on the first stage of a reset synchronizer. The second late change
adds 8 flops to the ``cfg_clk`` chain (352) and 11 to the ``core_clk`` chains
(section 12.3). The stall fix adds its 3 counter flops to ``core_clk`` chains
6, 7 and 8, one each (section 13, run 34). Clock gates are
sky130_fd_sc_hd__sdlclkp cells behind the ``clock_gate`` wrapper, with the
test enable driven by ``scan_en`` or ``test_mode``. The lanes, the combiner
and its weight file, the Gram, Cholesky and substitution tasks are gated.

11 Timing budget
================

At the slow corner a stage has 12.82 ns less 0.38 ns of uncertainty, the 5%
derate, the scan multiplexer and the flop overheads, about 10.8 ns with no
skew. Skew takes up to 0.7 ns between registers across the band, so a local
stage has about 10.5 ns and one that crosses the band about 10 ns. A full
adder takes about 1.2 ns, so about 7 adder levels and their wiring fit in a
stage. The SRAM read data leaves the macro 0.4 to 0.5 ns after the falling
edge (typical view, derated by 10%), is captured beside the macro at the next
rising edge, and crosses the band in the following cycle. The normalize
(one cycle) and the pivot loop (7 of 8 cycles) are the two paths whose cycle
count is fixed. The port registers of each clock are balanced to within
0.35 ns of their mean arrival at every corner.

12 Late changes
===============

Both functional changes are planned in the base design and go onto its routed
database as late changes. The block is handed over in three revisions, each
with its own sign-off configuration and the same specified limits. The table
lists them.

===========================  ==============  ======================================================
Revision                     Configuration   Difference from the base
===========================  ==============  ======================================================
Base                         ``bfjd``        none
Base with the first change   ``bfjd_eco1``   combiner rounds half even (section 12.1)
Base with both changes       ``bfjd_eco``    as the first, and the noise-variance term added to the
                                             diagonal before factoring (section 12.2)
===========================  ==============  ======================================================

Each change adds at most 150 cells and moves at most 500. No macro, power
strap or clock buffer changes, and a new flop joins an existing clock leaf
and scan chain, so the chain count stays 16 + 1. The weights, the flags, the
counters and the timing of every port are the same in all three revisions.
The soft symbols differ where the beam chips do (section 12.1) and where the
noise term is not zero (section 12.2).

12.1 Round half even
--------------------

The combiner's two rounders (I and Q) change from ``rnd`` to ``rnde``
(section 3.3). With the quotient q = floor(y_b / 2^s_b), the half bit h (bit
s_b - 1 of y_b, zero for s_b = 0) and the sticky bit t (the OR of bits
s_b - 2 to 0 of y_b, zero for s_b < 2), the rounded value is

    q + (h AND (t OR q[0]))

where the base adds h alone. Saturation is unchanged: a rounded value above
127 gives 127 and one below -127 gives -127. A tie is exactly half of the
last bit kept, so round half up leaves a mean error of +1/2 on every tie,
which is the DC bias that the change removes. No register, port or cycle
changes.

12.2 Noise-variance term
------------------------

The revision with both changes adds the noise variance v of
``NOISE_VARIANCE`` (interface description, section 3), an unsigned 8-bit
value (0 to 255), to every diagonal term of the Gram matrix before it is
factored, which makes the block linear equalizer MMSE instead of
zero-forcing. v counts units of 2^7 of the unscaled Gram diagonal. The term is
added exactly, before the block exponent is taken and before any rounding:

    T0[k][k].re  = (sum of section 3.9) + v * 2^7              (k < K)

    T0L[k][k].re = (sum of section 3.9) + v * 2^7              (k < K)

    E = min(15, max(0, bitlen(max over k of T0[k][k].re) - 15))

Every stored Gram word is then sat_16(rnd(x, E)) as in section 3.9. The term
is aligned to the diagonal's block exponent by that same rounding: it carries
the weight 2^(7 - E) in the stored words, as every Gram entry carries
2^(-E). Because E is taken after the term is added, the largest loaded
diagonal (below 2^30) is stored from 16,384 to 32,767 with at most one bit
lost to saturation, as in the base. Where v * 2^7 is less than one stored
bit (E of 8 or more and v below 2^(E - 7)), the stored diagonal may not
change, and the largest diagonal may lose up to one stored bit of the term
to saturation. The entries off the diagonal, the imaginary parts, T1 and the
factorization of section 3.10 are unchanged. With v = 0 the stored words, E
and the soft symbols are those of the revision with the first change alone,
bit for bit.

The equalizer then solves (T + v * 2^7 * I) x = Z in the unscaled Gram
units. It is the MMSE equalizer when v * 2^7 is the noise variance of the
matched-filter input over the power of one symbol, both in the units of the
composite responses. A beam chip of beam b carries a noise variance
sigma_b^2 (both parts). One transmitted symbol of power P appears in the
composite responses 2^(A - S_G) times larger than in the beam chips, where A
is the number of fractional bits that the channel estimates carry beyond the
chips, so

    v = round(4^(A - S_G) * mean over b of sigma_b^2 / (P * 2^7))

limited to 255. This is exact only for equal beam shifts s_b and beam noise of
equal power that is uncorrelated between beams. Otherwise it is an
approximation, which the channel estimator that supplies the estimate must
take into account.

The term is the start value of the diagonal sums. Each diagonal entry of T0
is summed over the eight beams of its pass in accumulator 0 of the lane that
holds its column, and that accumulator starts from v * 2^7 in place of zero
on the first term of the pass. T0L[k][k] is formed from snapshots of the same
sum, as the sum of the eight snapshots after n = 15 less the sums after
n = 30 of beams 0 to 6, so it carries the term once, as T0[k][k] does. The
comparison that finds the largest diagonal for E and the scratch words of the
early passes see the loaded sums and need no add of their own. The T1 sums
run in accumulator 1, which always starts from zero. The Gram task tells each
lane, by a flag that it registers from its pass order, whether the lane holds
the diagonal entry of the pass that issues. The flag is set about 9 cycles
before the first term of a step reaches the accumulator and holds until the
step ends. It clears on the edge after the last step, when the pass order
names no valid pass. The Gram is then still busy with its drain, fix-up and
finish, so ``gram_clk`` runs for that edge (its gate is enabled by the
start, busy and done of the Gram), and every flag is zero while the Gram is
idle. Assertions in the RTL check that no other task issues to a lane while
its flag is set, and that every flag is clear when the Gram reports done. Nothing of this is on the pivot path,
which keeps its 7 of 8 cycles (section 3.10).

The core reads ``NOISE_VARIANCE`` through the detector's own copy. The copy is
loaded together with the shadow registers, at every slot start at which
``COMMIT`` is set, on the second rising ``core_clk`` edge after the edge that
samples the first beat of DF1 at the ``ant_`` port (T + 2). A write whose
handshake edge (the edge at which ``axil_awready``, ``axil_wready`` and both
valid signals are high) is T + 1 or earlier is used by that slot. A write at
T + 2 or later is used by the next served slot. The Gram of a slot ends by
about cycle 47,000 of its slot even with late estimates (section 7), and the
interface requires the next slot's DF1 to start at least 48,000 cycles after
this one's, so the copy never changes while a Gram runs. An assertion in the
RTL checks this at every load. Both fields of a slot are detected with that slot's v. The
copy's eight flops are in the sequencer, on the ungated ``core_clk`` tree.

A cfg reset clears ``NOISE_VARIANCE`` to 0. A core reset clears the copy to 0,
which no port shows, because the copy is always loaded at the start of the
first served slot before a Gram uses it.

12.3 Netlist changes
--------------------

The table lists, for each change, the registers that it adds and the nets
whose function changes, by their RTL names. Nothing else in the netlist
changes. The cell counts are estimates of the added logic alone: a hand
mapping to sky130hd full and half adders, multiplexers and gates, and in
parentheses a synthesis of that logic mapped for area at the slow corner.

======  ======================  ==================================================================  ==========
Change  Instance                Registers added and nets changed                                    Cells
======  ======================  ==================================================================  ==========
1       ``u_combiner.           no register. New: 14 decodes shift > k (k = 1 ... 14) of            39 (39)
        u_round_re``,           ``stage3_shift``, shared by both rounders. In each rounder the
        ``u_combiner.           sticky bit, the OR of ``value[i]`` AND (shift > i + 1) for
        u_round_im``            i = 0 ... 13, and increment = half AND (sticky OR quotient[0]),
                                half and quotient[0] being the shifter's outputs for bits
                                shift - 1 and shift of ``value``. The carry into the 8-bit
                                increment of ``rounded`` and the term ``quotient == -128 AND
                                NOT half`` of the low limit take increment in place of half.
                                ``high`` keeps half. Changed in function: the D inputs of
                                ``even_beam[15:0]`` and ``word_data[31:0]``
2       ``u_regs``              ``noise_variance_q[7:0]`` on ``cfg_clk``, reset on the clock edge   32
                                by the synchronized cfg reset like the other configuration
                                registers, written at word index 5 with ``axil_wstrb[0]``. Index
                                5 joins the decoded range of ``axil_bresp`` and ``axil_rresp``
                                (index 4 or less becomes 5 or less), and the read multiplexer
                                into ``axil_rdata[7:0]`` gets the register at index 5
2       ``u_sequencer``         ``detector_noise[7:0]`` on ``core_clk``, reset asynchronously by    16
                                the core reset, loaded from ``noise_variance_q`` when
                                ``slot_cfg`` loads (``slot_first`` with the next mode not idle)
2       ``u_task_gram``         ``diagonal_lane[2:0]`` on ``gram_clk``, reset asynchronously by      9 (10)
                                the core reset. Bit l is set one cycle after ``op_cursor`` names a
                                valid pass whose row is the column l + 3 ``op_cursor.group`` of
                                lane l. New output to the lanes
2       ``g_lane[l].u_lane``    no register. For bits 7 to 14 of ``base_re``, the accumulator's     27 (27)
        (l = 0, 1, 2)           operand, the multiplexer output (zero when ``first`` is set) is
                                ORed with ``detector_noise`` AND ``first`` AND NOT ``acc`` AND
                                ``diagonal_lane[l]``. Changed in function: the D inputs of
                                ``accumulator_re[0]`` and ``result_re`` (an acc 1 sum never
                                takes the term)
======  ======================  ==================================================================  ==========

The second change adds 19 flops and about 84 cells in all by this count, or
91 with the register and the copy as run 24 built them (38 and 17 cells),
before any buffer that placement adds. A synthesis of the last two rows alone
gave 37 cells: 24 AND-OR gates, 3 select gates, 3 flops and 7 gates of the
flags. The eight flops of ``u_regs`` join chain 16 on ``cfg_clk``, which then
has 352 flops, and the eleven on ``core_clk`` (three of them on ``gram_clk``)
join the nearest ``core_clk`` chains, which then have 11 flops more between
them.

Two timed paths of the base are lengthened. The register's decode and read
multiplexer on ``cfg_clk`` are built as in run 24, whose worst ``cfg_clk``
setup slack was +3.157 ns at ss. The other is the lanes' operand. In the
routed base of run 18, bits 7 to 14 of ``base_re`` keep 1.52 to 2.93 ns of
setup slack at ss, and one more gate (about 0.4 ns) leaves at least 1.1 ns.
The copy and the flags reach that gate from flops of their own, so their
wires to the lanes must stay short. The copy's flops are placed beside the
lanes on an ungated ``core_clk`` leaf (such leaves lie within 100 um of the
lanes' centre), where its load from the sequencer has about 5 ns to spare,
and each flag on the ``gram_clk`` leaf nearest its lane (within 200 um). At
ff the same operand nets have 0.53 to 0.56 ns of hold slack, and the clocks
of the lanes, of those ``core_clk`` leaves and of the Gram reach their flops
within 0.05 ns of each other, so the new paths need no hold buffer. No
timing exception is needed. The slack of the changed layout is that of the
revision's own timing sign-off.

13 Stall fix and slot timing
============================

The revisions of release 1.1 add a change to the base and to the base with
both changes, and release 1.2 a second: the results of an abandoned solve are
dropped before any task can take them (section 13.2), and the slot timing of
section 13.4. The table lists the two revisions.

===========================  ================  ==================================================
Revision                     Configuration     Difference
===========================  ================  ==================================================
Base with the fix            ``bfjd_fix``      the base, with the flush and the slot timing
Both changes with the fix    ``bfjd_eco_fix``  the base with both changes, with the flush and the
                                               slot timing
===========================  ================  ==================================================

13.1 Fault
----------

The sequencer abandons a solve in two places: a DF1 solve once DF2 is ready
and either its deadline of section 13.3 has come or the next field has begun,
and a DF2 solve once the next slot's DF1 is ready. The solve then stops
issuing, clears its own pipeline and reports done in the next cycle. Operations that it issued in the last LANE_LATENCY cycles are
still in the lanes. Results reach every task whose busy flag is set, and the
next task (the per-user task after a DF2 solve, or a matched filter) can be
busy three cycles after the abort. It then takes up to three results that
are not its own. The per-user task counts its outstanding results, so the
count wraps and the task never drains, and the block stops in its per-user
stage until a core reset (design review, finding V7). A matched filter would
take them as results of its own.

An abort finds operations in the lanes only while the solve is issuing. A
solve held long enough by ``sym_tready`` has stopped, so the fault needs a
release shortly before the abort. In the testbench's ``workload`` case the
1.0 RTL hangs at 66 of the 401 release times from T + 21,200 to T + 21,600
of the slot whose DF1 ends the held DF2 solve, three in a row every 10
cycles from T + 21,205 to T + 21,417. A DF1 solve abandoned the same way
gives one of its results to the DF2's matched filter at 114 of 1,501 release
times from T + 50,600 to T + 52,100, and that field's symbols are then wrong
and not flagged (run 33).

13.2 Flush
----------

The sequencer's ``solve_abort`` is a registered pulse of one cycle, set only
while a substitution is running and at most once for each substitution. The
cycle in which it is set is the abort cycle A. A 3-bit counter on
``core_clk``, reset asynchronously by the core reset, is loaded with
LANE_LATENCY (6) at the edge that ends cycle A, so it holds 6 in cycle A + 1
and 1 in cycle A + 6, and then stays at zero. While it is not zero, the valid
bit of every lane result is cleared before the results are routed to the
tasks. An operation is issued in the cycle in which it is at the lanes'
inputs, and the lanes return the result of every operation, whatever its
kind, LANE_LATENCY cycles later. The solve's last operation can be issued in
cycle A itself, because it was registered in cycle A - 1, so its result comes
in cycle A + 6 at the latest, the last cycle of the flush. A result that
comes in cycle A still reaches the substitution, which ignores it.

A task that starts after the abort issues its first operation one cycle
after its start at the earliest, and its result comes LANE_LATENCY cycles
later, after the flush has ended. The flush therefore drops only the solve's
results, on the condition that no other task has an operation in the lanes
when the solve is abandoned. The sequencer runs the lane tasks one at a time,
and an assertion in the RTL checks the condition at every abort: no other
task issued an operation in the abort cycle or in the LANE_LATENCY - 1
cycles before it.

The fix adds 3 flops and about 10 gates. It changes no port, register,
counter or cycle of normal operation: a flush starts only at an abort, and
without the fault the results that it drops reach no task.

13.3 Abandoned work
-------------------

The sequencer runs the lane tasks one at a time in the order of section 6 and
starts a task only after the one before it has reported done. Every task but
the substitution runs to its end. The per-user task, the matched filter, the
Gram and the Cholesky task count or wait for their own results and report
done only after the last one has left the lanes, so none of their operations
is in the lanes when the next task starts. The substitution is the only task
that is abandoned with operations in the lanes, and the flush of section 13.2
drops their results. This section gives what ``bfjd_fix`` and
``bfjd_eco_fix`` do in every case in which work is abandoned or cut short.

A substitution waits for nothing but ``sym_tready``, and it has a deadline at
which the next field's matched filter must start. The table gives the
deadline of each field, counted from the slot time T of the slot in which it
falls (the edge that samples the first beat of DF1).

======================  ============  ===================================================
Field held              Deadline      Condition
======================  ============  ===================================================
DF1 of the slot at T    T + 51,994    the slot's DF2 has ended 35 cycles before. A DF2
                                      that ends later moves the deadline to 35 cycles
                                      after its last beat. A DF2 cut short completes
                                      only at the next first beat, and the deadline is
                                      then 35 cycles later
DF2 of the slot before  T + 21,424    35 cycles after the last beat of DF1, in the next
                                      slot that is served. Idle and synchronization slots
                                      have no deadline, and the substitution waits
======================  ============  ===================================================

The DF1 deadline is set for a next slot at its nominal start, whatever the
next slot's real start. The sequencer abandons a DF1 substitution once DF2 is
ready and the slot timer, which reads 1 from edge T + 2, has reached
52,650 - 650 - 8 = 51,992. DF2's matched filter then starts by T + 51,997,
at least 650 cycles before a next slot at its nominal start. Whether that
filter is late is judged against the next slot's real first beat (section 7).

At its deadline the substitution stops and its field is abandoned. The beat
presented on ``sym_`` at that edge stays until it is taken. Every later symbol
of the field is dropped and counted in ``DROPPED_SYMBOLS``, and the field ends
without ``sym_tlast``. A held substitution stops after one block row is in
``sym_tx`` and the next is solved. When ``sym_tready`` rises before the
deadline, the substitution goes on at its usual rate of 9.63 cycles a symbol
(1,271 cycles for the 132 symbols of 6 users in the ``workload`` run) and is
abandoned at the deadline if it has not finished. For any release time the
symbols of a held field therefore leave in their order up to one point, every
symbol after it is counted, and no other field is changed.

The table gives the outcome of each case. The counters and the flag bit
``sym_tuser[9]`` are those of the interface description, section 3.

=============================  ===========================================================  ====================
Case                           Outcome                                                      Counted in
=============================  ===========================================================  ====================
``sym_tready`` low across a    The rest of the field is dropped at its deadline. The        ``DROPPED_SYMBOLS``
DF1's substitution             DF2's matched filter starts in time for a next slot at
                               its nominal start, and every slot is served
``sym_tready`` low across a    The rest of the field is dropped at its deadline. The        ``DROPPED_SYMBOLS``,
DF2's substitution             per-user stage of slot T begins as the substitution ends,    ``LATE_ESTIMATES``
                               at T + 21,427 after one abandoned at its deadline. Users     and the flag on both
                               whose estimates miss the cutoff are late. A stage that       fields of a late slot
                               begins at T + 21,427 serves users 0 to 3 of 6 at 8 steps
                               (the ``stall_hang`` run). The DF1 chain of a late slot
                               ends by about T + 47,400 and is not late
``sym_tready`` low across      Each field is abandoned at its own deadline. Every field     as above, for every
several fields                 after the first loses all of its symbols, because the        field and slot
                               first field's beat holds the port. Every slot whose
                               per-user stage follows an abandoned DF2 is late
A DF2 held while the next      The substitution waits for ``sym_tready`` until the next     as the DF2 row
slots are idle or              served slot's DF1 is ready, and its symbols leave whole
synchronize                    if ``sym_tready`` rises first
A field cut short (outside     The field is closed by the next first beat, taken or not.    ``LATE_FILTER`` and
the interface)                 Its matched filter is late (section 7), and its symbols      the flag
                               are flagged and not defined. No task is abandoned, apart
                               from a held DF1 substitution whose DF2 is cut short
Estimates late or missing      At the cutoff (interface description, section 5) the         ``LATE_ESTIMATES``
                               per-user task takes no further user. It finishes the user    and the flag on both
                               in progress if that user's estimates are complete and        fields
                               drains its own lane results before it reports done. Late
                               users keep their weights and effective channels and send
                               no weights
``wgt_tready`` low             The block never waits for ``wgt_``. A vector whose first     ``DROPPED_WEIGHTS``
                               weight reaches ``wgt_tx`` before the packet held there has
                               left is dropped whole. The block uses the new weights
                               whether they leave or not
Fewer users than the slot      The new count applies to the per-user stage from the slot    none
before                         start and to detection from DF1's matched filter. The DF2
                               of the slot before is detected, sent and, if held, counted
                               with its own count. Users at and above the new count keep
                               their weights and effective channels and are not late
Configuration written,         The slot in progress and the DF2 of the slot before finish   none
``COMMIT`` cleared or cfg      with the configuration loaded at their start. No task is
reset during a slot            abandoned. A cleared ``COMMIT`` makes the next slot idle
                               (the interface description, section 6, gives the edge
                               that decides a slot)
Core reset in a slot           Every task stops at once. The lanes, the flush counter,      none
                               ``sym_tx`` and ``wgt_tx`` are cleared, so results in flight
                               and a beat presented on a stream port are lost. The
                               status counters read zero, and the slots that follow are
                               as the interface description, section 4, gives
=============================  ===========================================================  ====================

Once ``sym_tready`` is high, no task waits for it. The beat presented leaves
at the first edge with ``sym_tready`` high, and a held substitution ends after
its remaining symbols or at its deadline, whichever comes first. A DF1 held by
a stall is abandoned at its deadline, so the DF2's matched filter starts in
time for a next slot at its nominal start. A DF2 held by a stall that ends
before the next slot's first DF1 beat ends within the length of one
substitution (2,776 cycles at 6 users), long before the per-user stage of that
slot must begin, and it holds none of that slot's work. Every slot whose DF1
begins after ``sym_tready`` rises is thus served in full. All of its users
are served, none of its symbols is dropped, and no flag or counter moves
because of the stall. Its weights and soft symbols can still differ from those
of a run without the stall, because users that a late slot did not serve start
from older weights. The block returns to full service at the first slot start
after a stall ends, at most one slot (52,650 cycles at the chip rate) later,
and it serves every slot that ``COMMIT`` selects while the stall lasts.

This bound holds for whole fields. A field of which not even the first beat
arrives is outside the interface, and the block does not recover from it
without a core reset. When a DF1 is missing, or a DF2 is missing while a stall
holds the DF1's substitution past the next slot start, the sequencer keeps the
ready mark of a field that it has not used and runs one field out of step.
After a missing DF1 every later DF1 is abandoned as soon as its substitution
starts, and every DF2 is detected before it is complete. After a missing DF2
the same happens with the fields exchanged. Each slot then adds a whole field
to ``DROPPED_SYMBOLS`` and one to ``LATE_FILTER``, which tells software to
apply a core reset.

13.4 Slot timing
----------------

The revisions of release 1.2 judge a late matched filter by the rule of
section 7 and take the first beat of a slot by the rule of the interface
description, section 5.

``ant_rx`` takes the first beat of a DF1 while ``COMMIT`` is set and the
weight initialization is done, whatever the slot before did. It takes every
other beat while the slot that this first beat decides is running, from the
cycle after T + 1, in which the sequencer decides the slot's mode. A
``COMMIT`` cleared at T + 1 or later therefore leaves the slot whole. A DF2 is
taken only inside a running slot, so a DF2 after a core reset that ends in
mid-slot is ignored (interface description, section 4).

The changes add the 10-bit ``lead_count`` and the ``lead_field`` flop to the
sequencer and remove its ``expect_slot`` flop. The interface description,
section 7, gives how earlier releases differ at the ports.
