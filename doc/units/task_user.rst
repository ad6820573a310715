.. -----------------------------------------------------------------------------
.. task_user.rst          Per-user task, estimate port and weight port
.. -----------------------------------------------------------------------------

=====================================
Aytosa-BFJD per-user task and ports
=====================================

1 Design
========

``task_user`` serves the users of a slot one after another. For each user k
it pulls the 128 channel estimates through ``chest_rx`` into ``u_wgt``,
forms the covariance R16 in ``u_cov``, runs the power iteration, writes the
new weights into the next weight set and hands them to ``wgt_tx``, and last
forms the effective channels of all 8 beams in place of R16. The arithmetic
is that of the Aytosa-BFJD specification, sections 3.4 to 3.6 and 3.13, and
the word maps those of its section 5.2.

Every multiply-accumulate runs on the ``LANES`` shared lanes. A macro gives
one word a cycle, so each lane has its own operand bank, a shift register of
``DEPTH`` 32-bit words whose head is the lane's held operand, while the word
read from the macro is broadcast to all lanes. With ``SLOTS`` =
ceil(8 / ``LANES``) the bank holds ``DEPTH`` = max(16, 8 ``SLOTS``) words,
24 at the design's three lanes and 16 at four. A bank holds one row of estimates during the covariance,
``SLOTS`` rows of R16 during the iteration and the current weights of
``SLOTS`` beams during the effective channels. ``LANES`` may be 2 to 7, and
the unit bench passes at each of them. At 8 lanes a bank holds one row of R16
in 16 words, so an iteration step ends before its bank has turned, and the
bench fails there.

The module files are ``task_user.sv`` (sequence, operand steps, lane
operations, iteration vector and weights out), ``user_bank.sv`` (one bank),
``user_results.sv`` (lane results, rounding and ``u_cov`` writes),
``chest_rx.sv`` and ``wgt_tx.sv``. ``task_user`` instantiates
``normalize``.

2 Ports
=======

2.1 task_user
-------------

Like every task, ``task_user`` has the ports ``clk``, ``rst_n``, ``start``,
``busy``, ``done``, ``cfg``, ``lane_op`` and ``lane_result``, and the read
data of each macro it requests. The table lists the ports that are particular
to this task.

=================  =====  =====  ===========================================================
Port               Dir    Width  Content
=================  =====  =====  ===========================================================
``sel``            in     8      Current weight set of each user, held for the slot
``slot_parity``    in     1      Parity of the slot served
``abort``          in     1      Estimate deadline, held or pulsed (section 6)
``updated``        out    8      Users whose new weights were written, cleared at ``start``
``cov_req``        out    --     ``u_cov`` requests, registered
``wgt_req``        out    --     ``u_wgt`` requests, registered
``est_start``      out    1      Pulse: start loading user ``est_user``
``est_user``       out    3      User to load
``est_parity``     out    1      Parity of the estimates to keep
``est_stop``       out    1      Pulse: give up the set being loaded
``est_valid``      in     1      A kept estimate
``est_index``      in     7      Its tap ``[6:3]`` and antenna ``[2:0]``
``est_data``       in     24     Its I ``[11:0]`` and Q ``[23:12]``
``est_last``       in     1      The kept beat that ends the set
``push``           out    1      One weight of a new vector
``push_user``      out    3      Its user
``push_antenna``   out    3      Its antenna, 0 to 7 in order
``push_data``      out    20     I ``[9:0]``, Q ``[19:10]``
=================  =====  =====  ===========================================================

``cfg.users`` above 8 counts as 8, and ``cfg.iterations`` of 0 as 1. Only
``cfg.codes`` goes unused.

2.2 chest_rx
------------

``chest_rx`` sits at the ``chest_`` pins and is driven by ``task_user`` and
the sequencer. The table lists its ports.

=================  =====  =====  ===========================================================
Port               Dir    Width  Content
=================  =====  =====  ===========================================================
``chest_*``        --     --     The stream port (interface description, section 2.2)
``discard``        in     1      Synchronizing: take and drop every beat
``load_start``     in     1      From ``est_start``, with ``load_user`` and ``load_parity``
``load_stop``      in     1      From ``est_stop``
``est_*``          out    --     Kept estimates, registered
=================  =====  =====  ===========================================================

2.3 wgt_tx
----------

``wgt_tx`` sits at the ``wgt_`` pins. It takes ``push*`` from ``task_user``
and gives ``dropped``, a one-cycle pulse for each vector dropped, to the
``DROPPED_WEIGHTS`` counter.

3 Operation
===========

3.1 Sequence of a user
----------------------

The task starts on ``start`` with user 0 and loads user k + 1 as soon as the
last estimate of user k has been read. The table lists the phases of one
user in order.

=========  ===============================================================  ===========
Phase      Work                                                              Port
=========  ===============================================================  ===========
Load       kept estimates written to ``u_wgt`` 128 + 8w + a                  ``u_wgt``
COV        R[i][j] for i <= j, written with their mirrors to ``u_cov``       ``u_wgt``
FILL       first iteration step, reading R16 into the banks, and             ``u_cov``,
           v = w_k * 2^6 from the current set alongside                      ``u_wgt``
STEP       later iteration steps from the banks                              none
Weights    sat_10(rnd(v, 6)) to the next set and to ``wgt_tx``               ``u_wgt``
ELOAD      current weights of every beam into the banks                      ``u_wgt``
EFF        effective channels of all 8 beams                                 ``u_wgt``
=========  ===============================================================  ===========

The covariance uses R[j][i] = conj(R[i][j]), which holds exactly before the
rounding, so 36 lane results give all 64 words. Each result is rounded
twice, as R16[i][j] and as the rounding of its conjugate. FILL follows COV
at once, while the last covariance words are still being written. The writer
keeps a record of the 64 R16 words it has requested, and a FILL read waits
until its word is in the record and leaves the ``u_cov`` port to the writer
in any cycle that the writer uses it. FILL reads v[0] one cycle ahead of its
first step, and v[1] to v[7] alongside its next steps. ELOAD starts while
the last iteration step is still in the lanes, and the weight writes take the
``u_wgt`` port for 8 cycles in its middle, which holds ELOAD.

3.2 Timing of an operand step
-----------------------------

Each cycle the task forms one operand step: at most one read of each macro
and what every lane and bank does with the word. A read requested in cycle t is
in the macro's capture register in t + 3, in the task's transport register
in t + 4, and the lane operation built from it leaves its register in t + 5.
The step travels with the read through a delay line of the same length. A
STEP step reads nothing, so it enters at the last stage of the line in the
cycle that ``normalize`` takes the last row of u. Its first operation takes
v[0] straight from the output of ``normalize`` in the next cycle, which
relies on the one-cycle latency of ``normalize``, and the later ones take v
from the task's register.

3.3 Cycle counts
----------------

The counts below were measured by the unit bench with the project's lane and
normalize, ``ITERATIONS`` = 8 and four lanes. A user takes about 574 + 24
``ITERATIONS`` cycles from the start of COV to its last EFF read.

=========  ======  ==================================================================
Phase      Cycles  What bounds it
=========  ======  ==================================================================
COV        193     192 reads of ``u_wgt`` (rows 0 to 7, then 4 to 7)
FILL       75      64 reads of ``u_cov``, the lead cycle and about 10 cycles of writes
STEP       168     7 steps of 16 operations, each waiting 8 cycles for v
ELOAD+EFF  328     64 weight reads, 8 cycles of weight writes, 256 operations
user       764
=========  ======  ==================================================================

The table gives the totals of 8 users for three lane counts. Busy cycles
include the loads at one estimate a cycle.

======  ========  ===============  ============
Lanes   Per user  8 users, tasks   8 users, busy
======  ========  ===============  ============
3       1,004     8,050            9,510
4       764       6,132            7,592
5       774       6,211            7,671
======  ========  ===============  ============

4 Operand schedule
==================

The table gives, for each phase, the order of the steps, the word read, and
for each lane l the operands A and B, the accumulation and the bank action.
A lane always uses accumulator 0. "Stream" is the word in the transport
register and "head" the word at the head of lane l's bank. The table is
written for four lanes, where m runs over 0 and 1 and lane l serves row or
beam l + 4m. With L lanes every 4 in it becomes L and m runs up to
ceil(8 / L) - 1, so at the design's three lanes lane l serves l + 3m for m = 0
to 2.

=======  ============================  =============================  ===========================================  ====================================
Phase    Order (outer to inner)        Read                           Lane l, when its row or beam is below 8      Bank l
=======  ============================  =============================  ===========================================  ====================================
COV      pass p (rows from 4p), row    ``u_wgt`` 128 + 8w + j         i = 4p + l <= j: A = stream (h[j][w]),       loads the stream when i = j (row i),
         j = 4p .. 7, tap w            (h[j][w])                      conjugated. B = stream when i = j, else      rotates when i < j, over 16 words
                                                                      head (h[i][w]). First at w = 0, last at
                                                                      w = 15, giving R[i][j]
FILL     m, column j, lane l           ``u_cov`` 64k + 8(l + 4m) + j  lane l only: A = stream (R16[l + 4m][j]),     lane l loads the stream
                                       and, in its first 8 cycles,    B = v[j]. First at j = 0, last at j = 7.
                                       ``u_wgt`` 64 sel[k] + 8k + a   v[a] = w_k[a] * 2^6
STEP     m, column j                   none                           A = head (R16[l + 4m][j]), B = v[j]. First   rotates
                                                                      at j = 0, last at j = 7, giving u[l + 4m]
ELOAD    m, antenna a, lane l          ``u_wgt`` 64 sel[b] + 8b + a,  none                                         lane l loads the stream
                                       b = l + 4m
EFF      tap w, m, antenna a           ``u_wgt`` 128 + 8w + a         A = head (w_b[a], b = l + 4m), conjugated.   rotates
                                       (h[a][w])                      B = stream. First at a = 0, last at a = 7,
                                                                      giving g[b][w]
=======  ============================  =============================  ===========================================  ====================================

At four lanes an estimate word is read once in COV (twice for antennas 4 to
7) and twice in EFF, a weight word once in ELOAD and an R16 word once in
FILL. At three lanes COV reads the words of antennas 0 to 2 once, 3 to 5
twice and 6 and 7 three times, and EFF reads every estimate word three times.
A lane whose row or beam is 8 or more does nothing, but its bank still moves,
so every bank stays in step.

5 Results
=========

A lane result carries its phase and indices in the tag. The table gives the
tag fields.

=======  ======  =================================  ===========================================
Phase    [7:6]   [5:0]                              Result
=======  ======  =================================  ===========================================
COV      1       first row of the pass, row j       R[4p + l][j]
FILL,    2       m at [1:0]                         u[l + 4m], kept for ``normalize``
STEP
EFF      3       m at [5:4], tap w at [3:0]         g[l + 4m][w]
=======  ======  =================================  ===========================================

Iteration results go to eight 80-bit registers, one per row, and the eighth
starts ``normalize``. ``zero_index`` is the lowest antenna of the largest
R16[d][d].re, found as the diagonal words are written.

A covariance or effective-channel result waits in its lane's register until
the writer, which takes one result a cycle, rounds it in three stages. The
writer forms y = floor(x / 2^(s - 1)) (2x for s = 0) and then
sat_n(floor((y + 1) / 2)), which is sat_n(rnd(x, s)). The mirror of an
off-diagonal covariance result uses rnd(-x, 12) = -floor((y + c) / 2), with
c = 0 only when x is a multiple of 2^11, so that only 16 bits are negated.
The effective channels use s = t_b = S_G + s_b, up to 46. Each even tap waits
in the writer for the odd tap of its beam, and the two go to ``u_cov`` as one
word.

6 Deadline
==========

``abort`` stops the loading of users. When it comes during a load, the task
gives up that user (``est_stop``), lets the effective-channel writes of the
previous user finish, and reports ``done``. When it comes after the last
estimate of user k was kept, user k is finished in full, weights and
effective channels, because its effective-channel words already hold R16.
No further user is loaded. The task reports ``done`` after the last write has
been requested, so ``done`` can follow ``abort`` by up to one user's time
(about 1,000 cycles at three lanes and 770 at four, section 3.3). A user that
was given up keeps its weights and effective channels.

7 Estimate port
===============

``chest_rx`` registers every ``chest_`` input in its first flop, together
with the ``chest_tready`` that went with it, so a beat counts only where it
was handshaken. ``chest_tready`` leaves a flop and is high only while a user
is loaded or ``discard`` is high, and the skid register is empty. A beat taken
in the cycle that loading ends waits in the skid register for the next load,
and ``chest_tready`` stays low until it has gone. A beat of the wrong parity
or user is taken and dropped, and its ``chest_tlast`` ends nothing. With
``discard`` high every beat is taken and dropped, the waiting one included.
In reset ``chest_tready`` is low and the skid register is empty. At one beat
a cycle a set of 128 takes 131 cycles from ``load_start``.

8 Weight port
=============

``wgt_tx`` holds one vector of 8 weights. Antenna 0 of a new vector starts a
fill unless a complete packet is still unsent or in progress, in which case
the whole vector is dropped and ``dropped`` pulses once. The packet leaves
antenna 0 first with ``wgt_tuser`` = {user, antenna} and ``wgt_tlast`` on
antenna 7. A vector cut short by a new antenna 0 is never sent. The output
register advances on ``wgt_tready`` in the cycle of the handshake, so
``wgt_tready`` drives the register's load enable through one gate rather than
a flop of its own. A vector that arrives in the cycle that the last beat is
taken is dropped.

9 Verification
==============

``tb/unit/task_user/run.sh`` builds the bench with Verilator, with the
project's lane and normalize (``LANE=bench`` puts a behavioural lane in
their place, ``LANES=n`` sets the lane count), and runs the cases of
``cases.py``. The expected words come from ``model/bfjd_model.py``
(``covariance``, ``power_iteration``, ``effective_channels``). The memories
are behavioural, with the 3-cycle read latency of the wrappers. The bench
checks every ``u_cov`` and ``u_wgt`` write as it is made (first write of an
R16 word, second of an effective-channel word, estimates, next weights), the
final contents of both memories, the ``wgt_`` packets, ``updated`` and the
dropped vectors, and that an idle task drives zeros. Each check is run once
on a case with one wrong expected value and must fail there.

The table lists the cases.

================  ===============================================================
Case              Content
================  ===============================================================
``random8``       K = 8, random channels, weights, sets and shifts, foreign beats
``zero_user``     K = 4, user 2 all zero (restart at antenna 0)
``restart``       K = 3, R16 of user 1 is 1 at diagonal 5 and 6 only (tie at 5)
``halves``        estimates in steps of 32, so many roundings fall halfway
``single``        K = 1
``full_scale``    estimates of -2048 and 2047, R16 and channels saturated
``long_shift``    S_G = 31 and s_b up to 15 (t_b up to 46)
``one_step``      K = 8, ``ITERATIONS`` = 1, unit beams
``held_weights``  ``wgt_tready`` low to the end: one packet, 7 vectors dropped
``abort``         deadline during user 2's effective channels
``abort_load``    deadline during the load of user 0
``no_users``      K = 0
================  ===============================================================

``tb/unit/chest_rx/run.sh`` checks the kept beats against a reference of
the port rules through foreign beats, gaps, back-to-back sets, a set given
up, ``discard``, a reset in mid-set and a load in the first cycle after it.
``tb/unit/wgt_tx/run.sh`` checks the packets, that a beat on offer never
changes, dropped vectors (before and during a packet), a vector cut short,
and a reset with a packet on offer followed by a vector in the first cycle
after it.
