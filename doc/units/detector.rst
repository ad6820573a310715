.. -----------------------------------------------------------------------------
.. detector.rst           Gram, Cholesky, substitution and symbol port
.. -----------------------------------------------------------------------------

==================================
Aytosa-BFJD detector units
==================================

1 Design
========

The detector forms the Gram blocks of a slot, factors the three leading block
rows and solves each field by forward and back substitution. ``task_gram``
and ``task_cholesky`` run once a slot after the matched filter of DF1, and
``task_solve`` runs once a field. All three run on the shared lanes and take
their operands from ``u_cov``, ``u_chol`` and the spare data-field words.
``sym_tx`` sends the soft symbols. The arithmetic is that of the
specification, sections 3.7 and 3.9 to 3.12, bit for bit, and the word maps
are those of section 5.2 with the uses of free words given in section 6.

The cycle counts below are measured by the unit benches at K = 8 with four
lanes, ``LANE_LATENCY`` = 6 and ``CODE_LATENCY`` = 3.

======================  ===========  ====================================================
Task                    Cycles       Bound by
======================  ===========  ====================================================
``task_gram``           6,511        16 passes of 8 beams at 46 cycles, then the fix-up
``task_cholesky``       3,293        the ``u_chol`` port, one operand word a cycle
Gram and Cholesky       9,804        target 12,000
``task_solve``          4,595        the ``u_chol`` port, 13.05 cycles an unknown
======================  ===========  ====================================================

A standalone synthesis of each unit at ss, 100 C, 1.60 V, with 2 ns on every
port and the tasks at four lanes, gives the figures below. They are estimates from the cell library and
a wire model. The longest stage is from a build for speed. The row code unit
of ``task_gram`` (3,278 cells) and the pivot unit of ``task_cholesky``
(1,659 cells) are counted in their tasks.

=================  =========  ======  =====================================================
Unit               Registers  Cells   Longest stage (estimate)
=================  =========  ======  =====================================================
``task_gram``      2,089      10,597  6.8 ns, inside the row code unit
``task_cholesky``  1,220      5,842   5.4 ns, inside the pivot unit
``task_solve``     1,661      7,320   4.7 ns, stream bookkeeping into the pivot slots
``sym_tx``         316        811     3.0 ns
=================  =========  ======  =====================================================

2 Gram blocks (``task_gram``)
=============================

2.1 Passes
----------

A pass takes one row user k and one column group g of ``LANES`` users, and
runs over the eight beams in steps of 46 cycles. Lane l holds column user
l' = ``LANES`` g + l. Each step forms every term of T0[k][l'], T0L[k][l'] and
T1[k][l'] of its beam from one tap load. The row code unit gives
conj(c_kb[n]) to every lane, and each lane's own code unit gives c_l'b[n] or
c_l'b[n+16]. T0 runs over all beams in accumulator 0 and T1 in accumulator
1. Terms of T0 below the diagonal (l' < k) are left out, and a pass whose
lanes all lie below the diagonal forms only T1.

E must be known before any entry is stored, and the diagonal of T0 comes out
of the passes themselves. The K passes that hold a diagonal entry, (k, g) with
l' = k in group g, therefore go first. Their sums are written unrounded into
scratch words (section 6), E is formed from their diagonals, and the other
passes store rounded words at once. A fix-up at the end rounds the scratch
words into place, so no term is formed twice. The table gives the pass order
at K = 6 on the design's three lanes and at K = 8 on four lanes.

=====  =====  ========  ====================================  ==================
Lanes  K      Passes    (k, g)                                Storage
=====  =====  ========  ====================================  ==================
3      6      0 to 5    (0, 0) ... (2, 0), (3, 1) ... (5, 1)  scratch, unrounded
3      6      6 to 11   (0, 1) ... (2, 1), (3, 0) ... (5, 0)  rounded with E
4      8      0 to 7    (0, 0) ... (3, 0), (4, 1) ... (7, 1)  scratch, unrounded
4      8      8 to 15   (0, 1) ... (3, 1), (4, 0) ... (7, 0)  rounded with E
=====  =====  ========  ====================================  ==================

The order assumes at most two column groups, which the user clamp keeps
(K <= 2 ``LANES``).

2.2 Operand schedule of a step
------------------------------

The step issues one operation a cycle. The row code unit receives n one cycle
after issue and its composite reaches the lanes ``CODE_LATENCY`` cycles later,
in the operation register, together with the lane's own ``code_n``. The table
gives the operands of step cycle s.

============  ==========  ==============================  ==============================  ===========
Step cycle s  Row unit n  A (broadcast, ``conj_a``)       B (``b_code``, lane code unit)  Accumulator
============  ==========  ==============================  ==============================  ===========
2n, n < 15    n           conj(c_kb[n]), row code unit    c_l'b[n]                        0 (T0)
2n + 1        n           conj(c_kb[n]), row code unit    c_l'b[n + 16]                   1 (T1)
30            15          conj(c_kb[15]), row code unit   c_l'b[15]                       0 (T0)
31 to 45      s - 15      conj(c_kb[n]), row code unit    c_l'b[n]                        0 (T0)
============  ==========  ==============================  ==============================  ===========

The first operation of each accumulator is marked first in beam 0. Two
operations of every step are marked last, and a third in beam 7. Their
results are tagged as in the next table.

===============  =============  ==========================================
Operation        Beams          Result
===============  =============  ==========================================
s = 30           every beam     P_b, the T0 sum up to n = 15 of beam b
s = 45           every beam     F_b, the T0 sum to the end of beam b
s = 29           beam 7         T1[k][l']
===============  =============  ==========================================

T0 is F_7. T0L is kept per lane outside the lane, as the sum of the P_b less
the sum of the F_b for b < 7: each P_b adds the low part of beam b to the full
sums of the beams before it, which the F_b take out again. The lane's
accumulators hold T0 and T1, so the three blocks share one tap load with two
accumulators. Every value fits 32 bits, so the per-lane sum, the held finals
and the scratch words keep 32 bits of each part.

2.3 Tap loads
-------------

During step s the taps of step s + 1 go into the other bank of every code
unit. The bank is the parity of the beam. A word read from ``u_cov`` in step
cycle t reaches its code unit in cycle t + 5. The table gives the load slots.

====================  ===============================  ======================================
Step cycle t          ``u_cov`` word                   Destination
====================  ===============================  ======================================
0 to 7                64 k + 8 b + t                   row code unit, tap word t
2 to LANES + 1        none (``CODE_k``)                code of lane t - 2
8                     none (``CODE_k``)                code of the row code unit
8 + 8 l to 15 + 8 l   64 l' + 8 b + (t - 8 - 8 l)      lane l, tap word t - 8 - 8 l
====================  ===============================  ======================================

With a 46-cycle step the last read of the old bank by a lane's code unit is
in cycle 5 of the step, and the first load into that bank is in cycle 7. At
four lanes the last lane word is loaded in cycle 44, before the next step's
first read in cycle 52, and at three lanes in cycle 36. Lanes whose column user is not served get no load.

2.4 Results and writes
----------------------

The finals of a pass leave the lanes together, so each lane holds T1 and T0
of its pass until the writer has taken them. The writer takes T1 of every
lane, then T0L, then T0, one word a cycle (two for a scratch value). A
rounded word is sat_16(rnd(x, E)) of each part. T0 and T1 go to ``u_chol``,
T0L to the spare port, which may hold the writer off. At four lanes the
writer finishes some 40 cycles after the finals, well before the next pass's
first P_0.

E is formed in the cycle after the last early pass's F_7 from the largest
T0[k][k].re, and it is held on ``exponent`` until the next start. The fix-up
then reads each scratch value as two words and writes its rounded word in
about 7 cycles.

2.5 Ports
---------

The table lists the ports beside the common task ports.

===============  ====  =====  =======================================================
Port             Dir   Width  Content
===============  ====  =====  =======================================================
``exponent``     out   4      E of the slot, held from the fix-up to the next start
``lane_taps``    out   38     Tap and code loads of each lane (``tap_load_t``)
``cov_req``      out   48     Tap word reads, ``u_cov``
``chol_req``     out   48     Gram words, scratch words and fix-up, ``u_chol``
``spare_req``    out   48     T0L writes to spare words 0 to 35
``spare_ready``  in    1      The spare request of this cycle is taken
===============  ====  =====  =======================================================

3 Block Cholesky (``task_cholesky``)
====================================

3.1 Order and storage
---------------------

The blocks are factored in the order D0, B1, D1, B2, D2, DL. A block is
finished before the next one starts. DL is not formed in place of T0L: its
column 0 writes the words of T0L rows 1 to 4, which later columns read.
T0L is therefore copied from the spare words into the T1 words, free once B2
is done. DL is formed in the T0 words, free once D2 is done, and is then
copied to spare words 0 to 35, where the word map puts it. The copy in the
T0 words stays for ``task_solve``.

3.2 Columns and rounds
----------------------

A block is formed column by column. The rows of a column (i >= j in a D
block, every i in a B block) are taken in rounds of ``LANES`` rows, and row
position p of a round accumulates on lane p in accumulator 0. Each entry is
one accumulation of its scale term and its negated products, as section
3.10 gives it. The reads of a round and the operands they give are listed
below, in order.

=================  =====================================  ===========================================
Read               ``u_chol`` word                        Operation (lane p, accumulator 0)
=================  =====================================  ===========================================
pivot              diagonal word j of the D above         r_j into its register, no operation
                   (B blocks, once a column)
scale              T0 (j, i) upper half, or T1 (i, j)     A = M[i][j] with ``scale_a``, first. M[i][j]
                   (one a row)                            is the conjugate of T0 (j, i) below the
                                                          diagonal, and (T0[j][j].re, 0) on it
broadcast of k     B[j][k] (D blocks, k < K), then        into the broadcast register
                   D[j][k] (k < j)
local of k         B[i][k], then D[i][k] (D blocks) or    A = broadcast with ``conj_a``, B = the word,
                   B[i][k] (B blocks), one a row          ``negate``
=================  =====================================  ===========================================

The last local read of a row carries last. In each group of reads the pivot
row i = j comes after the other rows, so their numerators are waiting when
r_j leaves the pivot unit. A D term of column k waits until column k is
written, and a later round of a D column waits for its r_j, which holds the
numerator queue to ``LANES`` - 1 entries. Other reads of the next column run
while a column finishes.

3.3 Pivot path and multiplies
-----------------------------

A numerator leaves the lane, is rounded to sat_16(rnd(num, 15)) and waits in
a four-entry queue for r_j of its column. A queued numerator is multiplied by
a first and last operation in accumulator 1 of lane 0, or of lane 1 when lane
0 takes a stream operation in that cycle, with B = (r_j, 0). The product is
rounded to sat_16(rnd(p, 11)) and written at once, ahead of any read. r_j is
written into the diagonal word when the port is free of products. The table
gives the pivot path of a D column, counted from the cycle in which the lane
result holding d_j is valid.

=======  ==============================================================
Cycle    Event
=======  ==============================================================
R        lane result of d_j (accumulator 0, tag pivot)
R + 1    transport register, valid at the pivot unit
R + 6    r_j out of the pivot unit, the queue head takes it directly
R + 7    first multiply by r_j presented to the lane
=======  ==============================================================

The path takes 7 cycles, one under the bound of 8. The bench measures it on
every D column with rows below its pivot (4 (K - 1) columns) and fails above
8 cycles.

3.4 Ports
---------

The table lists the ports beside the common task ports. The spare port is the
one in section 7.

================  ====  =====  ======================================================
Port              Dir   Width  Content
================  ====  =====  ======================================================
``chol_req``      out   48     Operand reads, D and B writes, copies, ``u_chol``
``spare_req``     out   48     T0L reads and DL writes, spare words 0 to 35
``spare_ready``   in    1      The spare request of this cycle is taken
``spare_rdata``   in    32     Read word
``spare_rvalid``  in    1      Read word valid, in the order of the reads
================  ====  =====  ======================================================

4 Substitution (``task_solve``)
===============================

4.1 Stream of terms
-------------------

Unknowns are counted in the order of solution: forward (m, i) for m = 0 ...
21 and i = 0 ... K-1, back for m = 21 ... 0 and i = K-1 ... 0. Unknown u
accumulates in slot u mod 2 ``LANES``, which is lane (slot mod ``LANES``) and
accumulator (slot div ``LANES``). A stream issues one ``u_chol`` read a cycle
and turns each word into an operation ``MEM_READ_LATENCY`` + 1 cycles later.
The table gives the terms of one unknown in stream order.

==========  ==================================  ==================================  ======================
Term        Forward word (operand A)            Back word (A, with ``conj_a``)      Operand B
==========  ==================================  ==================================  ======================
pivot       diagonal word i of D_m (rows 0, 1   the same                            none, into the slot's
            and 21), or of the D2 copy (rows                                        pivot register
            2 to 20)
scale       Z_m[i], ``scale_a``, first          y_m[i], ``scale_a``, first          none
B terms     B_m[i][k], k = 0 ... K-1            B_(m+1)[k][i], k = K-1 ... 0        y_(m-1)[k] or x_(m+1)[k]
D terms     D_m[i][k], k = 0 ... i-1            D_m[k][i], k = K-1 ... i+1          y_m[k] or x_m[k]
==========  ==================================  ==================================  ======================

B operands come from a register file of the solved values of two block rows.
Every term waits for the unknown it multiplies, except the last, which always
needs the unknown solved just before. Its word is read ahead and parks in one
of two places until that unknown is solved. The D2 pivots are read once
before the forward pass.

4.2 Loop of an unknown
----------------------

Only one unknown is in the loop at a time. The multiply by the reciprocal
pivot is done by the task's own two-stage Booth multiplier, not by a lane, to
keep the loop short. The table gives the loop from the presentation of an
unknown's last term, with L = ``LANE_LATENCY``.

=======  ================================================================
Cycle    Stage
=======  ================================================================
0        last term presented (parked word, bypassed operand)
L        lane result, sat_16(rnd(num, 15)) into a register
L + 1    Booth rows of the value times r, first part of the tree
L + 2    rest of the tree and carry-propagate add with the half of rnd(., 11)
L + 3    sat_16 gives the unknown, bypassed into the next last term
L + 4    next last term presented
=======  ================================================================

The loop is L + 4 = 10 cycles an unknown. At K <= 5 the substitution runs at
10.2 to 10.6 cycles an unknown. At K = 8 it is bound by the ``u_chol`` port.
Forward substitution takes 1 + K + i reads and one write an unknown, and back
substitution 1 + K + (K - 1 - i) reads, which is 13 accesses an unknown on
average at K = 8, and the bench measures 13.05 at four lanes. At K = 6, the
design's user count, the same count gives 10 accesses, the length of the
loop. A register copy of D2 (28 words) would bring K = 8 to the loop's 10
cycles at the cost of about 900 flops.

4.3 Symbols and abort
---------------------

Back substitution solves a block row from user K-1 down to user 0. The row
then goes to ``sym_tx`` as a whole, straight from the value registers. The
first value of the next-but-one row would overwrite those registers, so its
last term waits until the row has been taken. ``sym_tready`` held low thus
holds the substitution within two block rows.

``done`` is given when every symbol of the field has left. An ``abort`` in
any cycle while busy ends the task in that cycle, and ``done`` is given with
``dropped`` = 22 K less the symbols handed to ``sym_tx`` plus those it still
holds, and ``sym_tx`` discards what it holds. A beat already presented on
``sym_`` stays until it is taken, as the stream protocol requires, and is not
counted.

4.4 Ports
---------

The table lists the ports beside the common task ports.

===============  ====  =====  =======================================================
Port             Dir   Width  Content
===============  ====  =====  =======================================================
``abort``        in    1      Drop the rest of the field
``field``        in    1      Field of the symbols (``sym_tuser[8]``), taken at start
``flag``         in    1      Flag of the symbols (``sym_tuser[9]``), taken at start
``dropped``      out   9      Symbols not sent, valid with ``done``, 0 otherwise
``row_*``        out          Block row to ``sym_tx`` (section 5)
``tx_flush``     out   1      Discard what ``sym_tx`` holds, with ``abort``
``tx_held``      in    4      Symbols held by ``sym_tx`` and not yet presented
``tx_idle``      in    1      ``sym_tx`` holds nothing and presents nothing
===============  ====  =====  =======================================================

5 Symbol port (``sym_tx``)
==========================

``sym_tx`` holds one block row and sends it users 0 to K-1, with
``sym_tlast`` on user K-1 of symbol 0. Every output is a register. A row is
taken with ``row_load`` while ``row_ready`` is high, and the next beat is
loaded into the output register whenever it is empty or taken. The table
lists the ports.

===============  ====  =====  =======================================================
Port             Dir   Width  Content
===============  ====  =====  =======================================================
``row_load``     in    1      Take the row below
``row_ready``    out   1      The holding buffer is empty
``row_symbols``  in    256    x of users 0 to 7, 32 bits each
``row_users``    in    4      K
``row_symbol``   in    5      Symbol m of the row
``row_field``    in    1      ``sym_tuser[8]``
``row_flag``     in    1      ``sym_tuser[9]``
``row_last``     in    1      The row is symbol 0
``flush``        in    1      Discard the held row
``held``         out   4      Symbols held and not yet presented
``idle``         out   1      Nothing held and nothing presented
``sym_*``        out          The stream of the interface, section 2.4
===============  ====  =====  =======================================================

6 Free words used
=================

The tasks use words that the word map leaves free at the time. The table
lists them.

===================  ======================  =============================================
Words                Written by              Contents and lifetime
===================  ======================  =============================================
``u_chol`` 276-347   ``task_gram``           unrounded T0 of the early passes, until fix-up
``u_chol`` 348-419   ``task_gram``           unrounded T0L of the early passes
``u_chol`` 420-483   ``task_gram``           unrounded T1 of the early passes
``u_chol`` 212-247   ``task_cholesky``       T0L, copied in after B2
``u_chol`` 176-211   ``task_cholesky``       DL, read by ``task_solve`` until the next Gram
===================  ======================  =============================================

7 Spare port
============

``task_gram`` and ``task_cholesky`` reach spare words 0 to 127 of the
data-field buffer through one request port. A request is a ``mem_req_t`` with
the spare word in ``addr``. It is held until ``spare_ready`` is high in the
same cycle. Read words come back with ``spare_rvalid``, in the order of the
reads, at any latency.

8 Verification
==============

``tb/unit/detector/run.sh`` writes the cases from the reference model
(``model/bfjd_model.py``) with ``make_cases.py`` and runs the three benches on
``rtl/lane.sv``, the real code unit and pivot, the SRAM wrapper and its model,
and a spare-port model that can hold the port off. ``make unit`` runs the
benches at four lanes and again at the design's three (``LANES=3
tb/unit/detector/run.sh``), where ``k6`` takes the place of ``k8``, because
three lanes serve six users. Every word that a task writes is compared with
the model. The table lists the runs.

========================  =================================================================
Case                      Content
========================  =================================================================
``k8``                    8 users, random channels and codes
``k1``                    1 user
``k3``                    3 users, small channels
``k5``                    5 users, a second column group with one user
``k6``                    6 users, the most that three lanes serve (three lanes only)
``singular``              4 users, users 0 and 1 identical, user 2 silent: r = 32,767 and r = 0
``+busy=60``              spare port held off in 60% of cycles (Gram and Cholesky)
``+ready=4``              ``sym_tready`` high in 4% of cycles
``+hold=0 +abort=3000``   ``sym_tready`` low from the start, abort: 22 K - 1 dropped
mid-field abort           ``sym_tready`` low from cycle 2,000, abort at 3,500
========================  =================================================================

Each check is run once more with a corrupted expected value, on the K = 8
(K = 6 at three lanes) run and on the abort run, and is seen to fail.

The solve bench binds a check into ``task_solve`` that stops the run when the
pivot slot of a chain start (``fire_slot``) reaches 2 x ``LANES``, past the
end of ``slot_pivot``. Synthesis warns of that read, which no input should
reach. ``make unit-index-bad`` runs the bench at three lanes on a copy of the
RTL whose arrival slot is forced to 6, and the check must stop it.
