.. -----------------------------------------------------------------------------
.. field.rst              Antenna port, combiner, data-field buffer, matched filter
.. -----------------------------------------------------------------------------

==================================
Aytosa-BFJD field units
==================================

1 Design
========

The field units take the antenna chips at the west pins, form eight beams,
hold one data field of beam chips and run the matched filter of a field into
``u_chol``. ``ant_rx`` registers the chip bus and frames the fields. The
``combiner`` forms one beam a cycle with its own weight file and rounds in
``beam_round``. ``df_buffer`` keeps the field in ``u_df0`` to ``u_df2`` under
the in-place address map. ``task_filter`` runs on the shared lanes and forms
Z of every user and symbol.

The arithmetic is that of the specification, sections 3.3, 3.7 and 3.8, and
the word maps are those of section 5.2. Every stage is sized for about seven
full-adder levels at the slow corner. A standalone synthesis at ss, 100 C,
1.60 V built for speed puts the longest stage of each unit at the periods
below, which are estimates from the cell library and a wire model.
``task_filter`` was synthesized at four lanes, its default.

===============  =========  ======  =====================================
Unit             Registers  Cells   Longest stage (estimate)
===============  =========  ======  =====================================
``ant_rx``       349        560     2.3 ns, chip counter
``combiner``     2,362      15,000  5.0 ns, Booth rows and antenna tree
``df_buffer``    922        2,600   4.0 ns, first stage of the read map
``task_filter``  1,087      3,900   3.2 ns, Z update
===============  =========  ======  =====================================

2 Antenna port (``ant_rx``)
===========================

The first flop takes ``ant_tvalid``, ``ant_tdata`` and ``ant_tuser`` straight
from the pins. A field is accepted from a beat with ``ant_tuser[0]`` set, and
its chips are counted up to 352. Beats outside a field, and every beat while
``enable`` is low, are dropped. A low ``enable`` also ends the field in
progress, so a field is never written in part after a gap. The field markers
are given whatever ``enable`` is, because the slot timer needs T while the core
idles. The table lists the ports beside the antenna stream.

===============  ====  =====  ======================================================
Port             Dir   Width  Content
===============  ====  =====  ======================================================
``enable``       in    1      Beats are accepted (sequencer)
``slot_start``   out   1      First beat of DF1 seen (T), one cycle
``df2_start``    out   1      First beat of DF2 seen, one cycle
``slot_parity``  out   1      ``ant_tuser[2]`` of the last DF1 start
``chip_valid``   out   1      A chip is accepted, one cycle
``chip_data``    out   160    The chip, held until the next accepted beat
``chip_index``   out   9      Chip c of the field (0 to 351), held with the chip
``chip_field``   out   1      ``ant_tuser[1]`` of the field
``field_end``    out   1      Chip 351 accepted, one cycle with ``chip_valid``
===============  ====  =====  ======================================================

A beat on the pins gives ``chip_valid`` two cycles later. Beats are at least
8 cycles apart, so the held chip lasts for the combiner's eight beam cycles.

3 Combiner
==========

3.1 Pipeline
------------

A chip is combined into beam 0 in the cycle of ``chip_valid`` and into beam b
b cycles later. The weights of the next beam are selected into a register one
cycle ahead, so the chip is used only in its eight cycles. Each real output is
one carry-save tree split in two groups, as in *Architecture Design of a
Coarse-Grain Reconfigurable Multiply-Accumulate Unit for Data Intensive
Applications*: the rows of each antenna are reduced first, then the sixteen
pairs. The table gives the work of each stage.

======  ============================================================  =================
Stage   Work                                                          Full-adder levels
======  ============================================================  =================
select  weights of the next beam from the file (8 to 1 multiplexer)   about 2
1       Booth digits of the chip, rows of ``conj(w) x``, per antenna  about 7
        12 rows to one carry-save pair (21 bits)
2       16 pairs and the row offset, 17 rows to one pair (24 bits)    6
3       carry-propagate add into y_b (24 bits), shift s_b selected    about 4
4       ``beam_round``, then the pair word                            about 5
======  ============================================================  =================

The chip parts are recoded in radix 4, five digits each. The imaginary output
takes ``-wi xr`` by inverting the sign of the digits of ``xr``. Each partial
product has its top bit inverted, so every row is non-negative and the sum
below 2^21 fits a 21-bit carry-save pair exactly. The offset that this adds,
16 x 2^10 x 341, is taken back as the 17th row of stage 2, modulo 2^24.

3.2 Rounding
------------

``beam_round`` is the only place that rounds, one instance for I and one for
Q. One shifter gives ``y >> s`` and the half bit below it. The result is the
quotient plus the half bit, saturated to [-127, 127]. Round half even only
changes the added bit into ``half and (sticky or quotient[0])``, where sticky
is the OR of the bits below the half bit. A trial synthesis of that change adds
about 25 cells to each rounder.

3.3 Output and weight file
--------------------------

The pair word of beams 2p and 2p+1 leaves with its chip index and pair, in
the layout of section 5.1, two cycles after the previous pair. Pair p of a
chip is valid ``2p + 5`` cycles after ``chip_valid``.

A ``load`` pulse reads the 64 current weights from ``u_wgt``, word
``64 sel[b] + 8b + a`` for beam b and antenna a, one a cycle, and writes each
into the file through a transport register, 70 cycles in all while
``loading`` is high. A load must not overlap a field.

4 Data-field buffer
===================

4.1 Address map
---------------

A field word with logical address L = 4c + p goes to physical word
(L x S) mod 1,407, and L = 1,407 to word 1,407. Physical words 0 to 511 are in
``u_df0``, 512 to 1,023 in ``u_df1`` and 1,024 to 1,535 in ``u_df2``. S is 1
after a core reset. The first word of a written field (L = 0) takes the next S,
which is then multiplied by 4 modulo 1,407. ``read_start``, given with the
matched filter's start, takes the S of the last written field for reading.

The writer comes in L order, so its physical word is the previous one plus S
modulo 1,407. A read is mapped in three stages from a table of 2^i S mod 1,407
(i = 0 to 10), which ``read_start`` rebuilds one entry a cycle while the read
port is held off (11 cycles). The table entries selected by the bits of L are
summed in a carry-save tree, the bits above 2^11 are folded back with
2^11 = 641 (mod 1,407), and the result below 7,035 is reduced by comparison.

4.2 Ports and arbitration
-------------------------

The buffer has three clients. The table lists their ports.

=====================  ====  =====  ====================================================
Port                   Dir   Width  Content
=====================  ====  =====  ====================================================
``write_valid``        in    1      Combiner word, at most one every other cycle
``write_chip``         in    9      Chip c
``write_pair``         in    2      Pair p
``write_data``         in    32     Two 8-bit complex beam chips
``read_start``         in    1      Take the S of the last written field for reading
``read_valid``         in    1      Matched-filter read
``read_address``       in    11     Logical address L
``read_ready``         out   1      Read accepted when valid and ready
``spare_valid``        in    1      Spare access
``spare_write``        in    1      Spare write (else read)
``spare_address``      in    7      Spare word 0 to 127 (physical 1,408 to 1,535)
``spare_wdata``        in    32     Spare write data
``spare_ready``        out   1      Spare access accepted when valid and ready
``read_data_valid``    out   1      Read data of the matched filter
``spare_data_valid``   out   1      Read data of a spare read
``read_data``          out   32     Read data of either client
=====================  ====  =====  ====================================================

Read data leaves 7 cycles after acceptance (MEM_READ_LATENCY + 4), for both
clients. A read and a spare access share one slot a cycle, and the read wins.
Combiner words wait in a 4-word queue. In the third map stage the slot takes
its macro, and the oldest queued word takes its own macro in the same cycle
if that is another one or the slot is empty. When the queue, counting the word
entering it, holds four words, both ready outputs are low. The empty slot that
this leaves reaches the macros two cycles later and lets the oldest word go,
and at most one more word arrives in between, so the queue never overflows.
Ready is low for both clients whatever macro they need, because a read's macro
is known only after its address is mapped.

5 Matched filter (``task_filter``)
==================================

5.1 Order
---------

The filter works beam pair by beam pair. Within a pair it takes the symbols in
groups of 8, 8 and 6, and within a group the users in batches of ``LANES``,
lane i taking user ``LANES u + i``. A pass is one batch over one group. For
each symbol m it runs beam 2p (n = 0 to 30) and then beam 2p+1, and every
lane accumulates both into one accumulator. So P[k][m][p] leaves the lane
complete with the last operation of beam 2p+1. The last group takes its short
symbol (m = 21, n = 0 to 15) second, so every pass starts and ends on a
31-tap symbol.

Code unit bank 0 holds the taps of beam 2p and bank 1 those of beam 2p+1 for
the batch. Bank 0 is last used by the last symbol's beam 2p, and it is
reloaded for the next pass while beam 2p+1 runs. Bank 1 is reloaded while the
next pass runs its first beam 2p. A bank is reloaded only when the next pass
has other users or another pair. Its load waits 5 cycles after its last
request is accepted, then writes the code words of all lanes first, then eight
tap words a lane from ``u_cov``. The bank counts as ready 4 reads before the
load ends.

5.2 Operand schedule
--------------------

Each matched-filter operation starts as one data-field read, accepted in cycle
t. The table shows where every operand of the operation comes from, and when.

==========  ==============================  =======================================================
Cycle       Operand                         Source
==========  ==============================  =======================================================
t           L = 4 (16m + n) + p             request register of the filter, to ``df_buffer``
t + 3       physical word of L              ``df_buffer`` map stages, request to one of ``u_df0..2``
t + 7       chip word of pair p             ``df_buffer`` read data register
t + 8       B = Y_b[16m + n], 8-bit parts   filter operation register, bytes of beam b, to all lanes
t + 8       code_n = n, bank b - 2p         filter operation register
t + 8 ...   A = conj(c_kb[n])               lane code unit, bank b - 2p, ready after CODE_LATENCY
t + 14      P[k][m][p] (last operation)     lane result, LANE_LATENCY after the operation
==========  ==============================  =======================================================

The other operands come from the lane-side macros. The table lists them.

==================================  ==============================================  =====================
Operand                             Source                                          When
==================================  ==============================================  =====================
code word of user k                 ``cfg.codes`` (``CODE_k``), lane taps index 8   first cycle of a load
taps 2i and 2i+1 of user k, beam b  ``u_cov`` word 64k + 8b + i, lane taps index i  one word a cycle
old Z[k][m] (pairs 1 to 3)          ``u_chol`` word 8m + k                          after each symbol
new Z[k][m]                         ``u_chol`` word 8m + k                          after the reads
==================================  ==============================================  =====================

A result is kept as floor(P / 2^8) limited to 18 bits with its rounding bit,
which leaves sat16(Z + rnd(P, 8)) unchanged. For pair 0 the words are written
without reading. Otherwise the old words of all lanes of the symbol are read
first and the new words written after them, so reads and writes never meet on
the ``u_chol`` port. A symbol's results come at least 32 cycles apart and its
update takes at most 2 ``LANES`` + 5 cycles.

5.3 Cycle count
---------------

Per field, K users on L lanes need 8 x 667 x K_L / L lane operations, one a
cycle, where K_L is K rounded up to a multiple of L. At K = 8 on 4 lanes, and
at K = 6 on the design's 3 lanes, that is 10,672 cycles. The unit testbench
measures the start-to-done time of a field below, with the next field written
behind the reader. The table gives its figures.

=====  =====  ==========  ============================================
K      Lanes  Cycles      Made of
=====  =====  ==========  ============================================
8      4      10,917      10,672 operations, 194 load waits, fill and drain
5      4      10,828
3      4      5,410       5,336 operations
8      5      11,038      loads of 40 words wait longer
=====  =====  ==========  ============================================

Ready lost at random in 15% of the cycles gives 12,642 cycles at K = 8 on 4
lanes. Two fields at K = 8 on 4 lanes take about 21,800 of the slot's 52,650
cycles.

5.4 Lead over the next field
----------------------------

The next field's writer reaches the first released words at once, because
its chip 0 overwrites chips 0 to 3 of pair 0. Those chips are last read by the
last batch's first symbol of the first pass group. The unit testbench, at
K = 8 on 4 lanes, measures that read 570 cycles after the start without ready
loss and 650 cycles after it with ready lost in 15% of the cycles. The
matched filter of a field must therefore start at least 650 cycles before the
first chip of the next field (specification, section 7). The slot schedule
starts the filter of DF2 975 cycles ahead. Beyond the first group the reader
gains on the writer, which writes a word every 15.2 cycles against the
reader's 7.75.

6 Verification
==============

Each unit has a testbench under ``tb/unit`` that takes its expected values
from the reference model (``model/bfjd_model.py``) and has a ``fail`` target
that changes one expected value and must fail. ``make unit`` runs the
``task_filter`` bench at four lanes and at the design's three, where its
largest case has six users, and the ``df_buffer`` bench with its ``late``
target, a reader started 300 cycles ahead of the next field, which must fail.
The table lists what each bench checks.

=================  =============================================================================
Testbench          Checks
=================  =============================================================================
``combiner``       8,704 pair words of 34 runs through ``ant_rx`` with every shift on every
                   beam, ties at every shift, full-scale chips and weights (2^22 at s = 15).
                   Field framing, stray beats, ``enable`` low and markers
``df_buffer``      8 fields at the chip rate with a reader in the matched filter's order and
                   spare traffic. Map of every write, data and latency of every read, no word
                   overwritten before its last read, read count of every word. Then a field
                   with chips 8 cycles apart against constant reads
``task_filter``    Z of K = 8, 3, 5 and saturating inputs against the model, the next field
                   written 975 cycles behind, and ready lost at random. Run on the lane, or on
                   a behavioural lane that also reports a bank written while in use
=================  =============================================================================

Both benches bind a check into their unit that stops the run on an array
index past its end, where synthesis warns of a read that no input should
reach: the macro of a ``df_buffer`` read (3 of 3 macros) and the lane of a
``task_filter`` read or write of a matched-filter word (``LANES`` of
``LANES``, possible at three lanes). ``make unit-index-bad`` runs each bench
on a copy of the RTL with that index forced past the end, and the check must
stop it.
