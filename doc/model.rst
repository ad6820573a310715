.. -----------------------------------------------------------------------------
.. model.rst              Reference model of bfjd and its outputs
.. -----------------------------------------------------------------------------

===========================
Aytosa-BFJD reference model
===========================

1 Design
========

The reference model is written in Python 3.11 with NumPy. It follows the
specification bit for bit and has two layers. ``model/bfjd_model.py`` holds
one function for each step of the arithmetic (specification, section 3), the
word formats and the word maps (section 5). ``model/bfjd_slot.py`` plays a
sequence of slots as the ports see them and gives the expected weight
packets, soft symbols, field bookkeeping and status counters. Unit benches
call the first layer to make their vectors. The top-level cases in
``tests/cases`` come from the second.

A complex value is a NumPy int64 array whose last axis holds the real and
imaginary parts. Every product in the specification fits 32 bits and every
sum 40 bits, so int64 arithmetic is exact. Each accumulation passes through
``wrap40``, which the stated formats never reach.

2 Arithmetic functions
======================

The table lists the functions of ``bfjd_model.py`` with the part of the
specification that each one follows.

=============================  ============  ===================================================
Function                       Section       Result
=============================  ============  ===================================================
``rnd``, ``sat``, ``conj``     3.1           round half up, symmetric saturation, conjugate
``rnd_half_even``              12            rounding of the combiner after the first late change
``combiner``                   3.3           beam chips Y, 8-bit (``half_even`` selects that change)
``covariance``                 3.4           R16 of one user
``normalize``, ``power_step``  3.5           one iteration step, with the all-zero restart
``power_iteration``            3.5           new weights of one user, 10-bit
``effective_channels``         3.6           G of one user on all 8 beams, 8-bit
``composite``                  3.7           code unit output c[n], n = 0 to 30
``matched_filter``             3.8           Z of a field, pair by pair with rounding per pair
``gram``                       3.9           T0, T0L, T1 as stored, and E
``SEED``, ``rsqrt``            3.11          seed table from its formula, reciprocal pivot
``cholesky_blocks``            3.10          D0, B1, D1, B2, D2, DL with r on the diagonal
``substitution``               3.12          y (forward) and x (back) of a field
``pack16``, ``pack_two8``      5.1           32-bit words of each format, and their inverses
``df_physical``, ``df_scale``  5.2           data-field address map and S of the n-th field
``chol_words``                 5.2           ``u_chol`` and spare words of the Gram and factor
=============================  ============  ===================================================

3 Slot model
============

3.1 Scenario
------------

A scenario is a list of slots played from T_0, slot s starting at
T_s = T_0 + 52,650 s. Each slot holds the configuration that is committed at
its start, whether ``COMMIT`` is set, the estimates of all 8 users, the
timing class of each user's estimates, the antenna chips of both fields, and
optionally the cycle of a core reset within it, a stall of ``sym_tready`` that
holds one of its fields, and a stall of ``wgt_tready``. The estimate stream is
built as the testbench offers it: the first K users of a slot in user order, from
T_s - 4,000 when on time and from T_s + 28,000 when late, and not at all when
missing. Beats queue behind any that the block has not taken.

3.2 Slot rules
--------------

The model classes each slot at its start. A slot without ``COMMIT`` is idle.
The first slot with ``COMMIT`` after a core reset or an idle slot
synchronizes. It takes and discards every estimate offered before its cycle
26,000. Every later slot is served, and the first served slot after a
synchronization has both fields flagged.

A served slot loads users 0 to K-1 in order. A beat of the other parity or of
another user is discarded. A user is served when its beat with ``chest_tlast``
is taken before cycle 26,000. The first user not served ends the loading, so
it and every later user keep the weights and effective channels of the last
slot that served them. The slot is then late, which flags both fields and
counts in ``LATE_ESTIMATES``.

For each served user, in order, the model computes R16, the new weights from
the current ones, a weight packet, and the effective channels on all 8 beams
with the current weights of every beam. Both fields are combined with the
current weights and detected with the slot's composite responses, Gram and
factor, so DF2 uses the context of its own slot. At the end of DF2 the new
weights of the served users become current.

A core reset restores unit beams, S = 1 for the next field written, clear
counters and no effective channels, and the next slot synchronizes. The
symbols of the slot in which the reset falls are lost. Its weight packets
have already left.

3.3 Relation to the ports
-------------------------

The table relates the results of ``bfjd_slot.run`` to the ports.

====================  ======================  =================================================
Result                Port                    Content
====================  ======================  =================================================
``weights``           ``wgt_``                one beat per antenna, served users in order, slot by slot
``symbols``           ``sym_``                per field, symbol 21 down to 0, users 0 to K-1
``fields``            none                    slot, field, slot class, S, flag and E of each field
``status``            AXI4-Lite               ``SLOT_COUNT`` to ``DROPPED_WEIGHTS`` at the end
``beams``             none (``u_df0`` to 2)   Y of every field written, before the address map
``soft``              none                    x of every detected field, as 16-bit integers
``held``              ``sym_``                dropped symbols and end of every field a stall holds
``dropped_weights``   ``wgt_``                users whose vectors a weight stall drops, by slot
====================  ======================  =================================================

Fields leave in slot order, DF1 before DF2. Outputs of a slot marked partial
are left out, because the testbench stops before they are due. Unless a slot
names a stall, the model assumes that ``wgt_tready`` and ``sym_tready`` never
hold back the block long enough to drop anything. It assumes that every
matched filter starts in time.

3.4 Scenarios the model refuses
-------------------------------

Some outcomes depend on the timing of the RTL rather than on the
specification. The model raises ``ScenarioError`` for an estimate offered
between a served slot's start and its cycle 26,000, for an estimate offered
within 1,000 cycles of the end of a synchronization, for a user set with
fewer than 128 distinct estimates, for a core reset outside the window from
cycle 26,000 of a slot to its first DF1 symbol, and for a served slot in which
a user that has never been served since the core reset must be detected.
Section 3.5 gives the refusals of a stall. It also refuses a field cut
short outside a synchronization slot, a slot with ``COMMIT`` clear after a
DF2 cut short, and a core reset that ends within 200 cycles of the point
where the weight initialization would meet the DF2's first beat.

A slot's ``core_release`` gives the cycle at which its core reset ends. When
the weight initialization (512 cycles) is over before the DF2's first beat,
the model writes that DF2 with the unit beams and the next S and does not
detect it. The revisions of release 1.2 ignore it (interface description,
section 4), which no port shows. ``short_field`` names a field whose last
beat is not sent, which changes no output of a synchronization slot.

3.5 Stalls and abandoned work
-----------------------------

A slot's ``stall`` holds one of its fields from the moment ``sym_tready``
falls, after ``taken`` of the field's symbols have been taken, to its
``release``, counted from the start of that slot. The model follows the
specification, section 13.3. Each field is abandoned at its deadline if the
stall lasts that long. The first field keeps the beat that it presents, every
later field loses all of its symbols, and each dropped symbol is counted. A DF2
held past its usual end delays the per-user stage of the next served slot,
which then serves only the users whose estimate sets are complete by the
cutoff, with the beats that the block discards counted in. A slot's
``weight_stall`` gives the cycles at which ``wgt_tready`` falls and rises.
The table lists the functions that carry these rules.

=====================  ===========  ====================================================
Function               Section      Result
=====================  ===========  ====================================================
``symbol_order``       13.3         (symbol, user) of a field in the order they leave
``abandoned_symbols``  13.3         symbols dropped when a field is abandoned
``held_rest``          13.3         cycles that a held substitution needs after release
``held_field``         13.3         dropped symbols and end of one held field
``slot_kinds``         interface 5  class of every slot as its start samples it
``solve_deadline``     13.3         deadline of a field's substitution
``plan_stalls``        13.3         held fields and delayed per-user stages of a scenario
``weight_packets``     13.3         vectors that ``wgt_tx`` sends and drops
=====================  ===========  ====================================================

Where a deadline, a cutoff or a packet falls near a release, the outcome turns
on the RTL's timing at 3 lanes, which the model takes from the constants
below. The deadlines are those of the specification. The other constants were
measured in the testbench's runs on the fixed RTL, as the runs named give them.

=======================  =========  ===========================================================
Constant                 Value      Source
=======================  =========  ===========================================================
``DF1_SOLVE_DEADLINE``   51,994     specification, section 13.3
``DF2_SOLVE_DEADLINE``   21,424     specification, section 13.3
``SYMBOL_CYCLES``        9.63       ``workload``, 1,271 cycles for the 132 symbols of a field
``NOMINAL_DF2_END``      12,500     ``workload``, last DF2 symbol at T + 12,495
``STAGE_LEAD``           3          ``stall_hang``, per-user stage at T + 21,427
``STAGE_AFTER_SYNC``     3          ``workload``, per-user stage of slot 1 at T + 3
``SET_LEAD``             3          ``workload``, first set complete at T + 134
``USER_CYCLES``          752        ``workload`` (1,136 cycles a user at 8 steps), ``fields``
``STEP_CYCLES``          32         (1,072 at 6 steps) and ``cfg_reset`` (1,040 at 5 steps)
``PUSH_CYCLES``          300        ``workload`` (556 cycles at 8 steps) and ``fields`` (492)
``PACKET_LEAD``          9          ``wgt_tx``, push of antenna 7 and the output register
``ESTIMATE_CUTOFF``      26,002     sequencer deadline at its cycle 26,000
``DF1_FIRST_SYMBOL``     27,697 to  ``workload`` (6 users), ``fields`` (5), ``zero_user`` (4),
                         40,272     ``first_cycle`` (2), and the ``workload`` stimulus at 1 and
                                    3 users, which is not kept as a case
``TIMED_OFFER_FROM``     24,000     first cycle at which a user offered inside the slot is
                                    modelled (``late_last``)
``OUT_OF_STEP_DF2_END``  35,436,    last symbol of a DF2 detected one field out of step, at 3
                         52,270     users (``missing_field``) and at 6
=======================  =========  ===========================================================

The model raises ``ScenarioError`` where these figures cannot decide: a
release that ends a substitution within 60 cycles of its deadline, a user
whose set is complete within 60 cycles of the cutoff, a vector that reaches
``wgt_tx`` within 60 cycles of the end of the packet held, a weight stall in a
slot whose per-user stage start is not known to the cycle, a stall that a core
reset interrupts, and a stall of a field that is not detected. A release
between those 60 cycles and the deadline abandons the field with a count that
depends on how far the substitution gets, so ``held`` gives its dropped
symbols as None and ``DROPPED_SYMBOLS`` reads None.

A DF1 with no beat at all is modelled between two served slots (a slot
marked ``missing_field``). That slot never starts and is not counted, and its
DF2 is written but never used. Every later served slot then runs one field
out of step, as section 13.3 gives: its DF1 is dropped whole and counted, and
its DF2 is detected early, flagged and counted in ``LATE_FILTER``, with
symbol values that the specification does not define. A core reset ends it,
and the model checks that the reset falls after that DF2 has left. A missing
DF2, and a missing field next to another event of the slot, are not
modelled.

4 Antenna chips
===============

The cases synthesize the received chips from the estimates. Each user sends
QPSK symbols (real and imaginary parts of +1 or -1), spread by its code and
convolved with its estimates on every antenna:

    x_a[c] = 2^(-A) * sum over k of (h_k[a] * s_k * d_k)[c] + noise

The estimates carry A = 6 more fractional bits than the chips. White noise
of 0.5 LSB deviation per part is added, and the chips are rounded half up and
limited to [-512, 511]. The midamble and estimation error are not modelled.
With the default shifts the chips run at about 12 LSB rms, and about 0.5% of
beam chips saturate once the weights have converged.

5 Soft-symbol scale
===================

The soft symbols carry the transmitted symbols at a scale that follows from
the formats. The combiner and the effective channels give beam chips

    Y_b ≈ 2^(S_G - A) * sum over k of (c_kb * d_k)

where c_kb is the composite response of section 3.7. Let A_c be the matrix
whose columns are these responses, user by user and symbol by symbol. The
matched filter, with its shift S_Z = 8, gives Z ≈ 2^(S_G - A - 8)
A_c^H A_c d, in which beam b is weighted by 4^(-s_b) through c_kb. The stored
Gram is M = 2^(-E) A_c^H A_c, with its largest diagonal entry below 2^15.

The factor holds Q1.15 values, D = 2^15 λ, and Q4.11 reciprocal pivots,
r_j = 2^11 / λ_jj, where λ λ^H = M / 2^15. Forward substitution gives
y = λ^(-1) Z and back substitution x = λ^(-H) y, so x = 2^15 M^(-1) Z and

    x ≈ 2^(7 + E + S_G - A) d

whatever the beam shifts. With the default shifts (s_b = 8, S_G = 4) and A = 6
a unit symbol reads 2^(E + 5), so 1,024 at E = 5, which the converged slots of
the cases show.
The detected symbols of the workload case differ from the sent ones by
0.058 rms and 0.27 at most, in units of a symbol. The scale holds only while
the beam chips and effective channels stay below saturation, and x must stay
within 16 bits.

6 Slot rules
============

The model follows the rules below, which the interface description states in
its sections 4 and 5.

1. Deadline and the user in progress. A user whose estimates are complete
   before cycle 26,000 is finished in full (weights, effective channels and
   select bit), even if its iteration ends after the deadline. Stopping it at
   once would leave R16 in the words of its effective channels.
2. S in a synchronization slot. Every field whose beats the block accepts
   takes the next S, the fields of a synchronization slot included. Idle
   slots take none. The n-th field after a core reset uses S = 4^n mod 1,407.
3. Effective channels after a core reset. The weight initialization also
   clears ``u_cov``, so a user whose estimates are late in the first served
   slot is detected with zero effective channels, and its symbols are zero.
4. Beam shifts. The effective channel of beam b is shifted by S_G + s_b, the
   same 2^(-s_b) as its chips, so the matched filter and the Gram both weight
   beam b by 4^(-s_b) and the equalizer stays zero-forcing for unequal shifts.
5. Discarded beats. A beat of the wrong parity or user is discarded whole,
   and its ``chest_tlast`` ends nothing.
6. Counters. ``SLOT_COUNT`` counts every slot start with ``COMMIT`` set,
   synchronization slots included. A late slot sets the flag on both of its
   fields.

7 Self-checks
=============

``python3 -m pytest model`` runs the self-checks of both layers (pytest
must be installed). Each check compares the model with floating point or with
a rule that a wrong model breaks: the reciprocal square root against
2^26 / sqrt(d) within 1 LSB plus 5 x 10^-4, the factor's L L^H against the
Gram within 4 x 10^-3 of full scale, zero-forcing output against the sent
symbols within 0.1 of a symbol for one user on a single path and for four
users on three paths, and the data-field map as a permutation with the
release and write orders agreeing over 6 consecutive fields. The slot
checks include one for each case of the specification, section 13.3: fields
held past and released before their deadlines, a stall across several fields
and idle slots, fewer users than the slot before, a weight stall, late
estimates and the core-reset window, and that every slot that starts after a
release is served in full. A parametrized negative test feeds every check a
broken input and requires it to fail with its own message. The last run gave
62 passed in about 5 seconds.
