.. -----------------------------------------------------------------------------
.. 22_mutants.rst         Mutant check after the short-field run
.. -----------------------------------------------------------------------------

=======================================================
Run 22: mutant check and the mutants called redundant
=======================================================

The sign-off mutant check was run before and after the bench run
``short_field`` was added, each time as::

    signoff run signoff/bfjd.toml --only mutants -j 3 --out build/signoff-mutants

Before it, mutants 29 and 107 survived. Both hold ``!port_user[0]`` at 1 in
the last-chip term of ``ant_rx`` (line 69), so a field's first beat that
arrives while the chip count stands at 351 ends the new field at once. The
count stands at 351 only after a field of 351 beats, which no run played. The
sign-off report gave::

    PASS  mutants      2 of 2 items passed, 872 s
            note: survivor 29 (all): rtl/ant_rx.sv:69: '!port_user[0]' stuck at 1, in the logic of u_ant_rx.last
            note: survivor 107 (control): rtl/ant_rx.sv:69: '!port_user[0]' stuck at 1 in '!port_user[0] && (count == LAST_CHIP)', in the logic of u_ant_rx.last

``short_field`` plays slot 0's DF2 with 351 beats, and slot 1, which the
design serves as usual, loses all but the first chip of its DF1 under either
mutant. After it the report gave::

    PASS  mutants      2 of 2 items passed, 822 s
            note: survivor 94 (control): rtl/task_user.sv:286: u_task_user.more_steps stuck at 0 in '!more_steps', in the logic of u_task_user.g_base
            note: survivor 104 (control): rtl/task_solve.sv:500: 'state == STATE_TURN' stuck at 0, in the logic of u_task_solve.parks
            note: survivor 110 (control): rtl/pivot.sv:43: u_task_cholesky.u_pivot.pair_set[4] inverted as the condition of 'zero_pairs = 5'(PAIRS - 1 - k);', in the logic of u_task_cholesky.u_pivot.zero_pairs

and ``mutants.csv`` lists 29 and 107 as caught by ``test=short_field``.

The table compares the two runs.

============================  ===============  ===============
Draw                          Before           After
============================  ===============  ===============
All modules (at least 85%)    29 of 30         30 of 30
Control (at least 70%)        16 of 20         17 of 20
Survivors                     29, 94, 104,     94, 104, 110
                              107, 110
============================  ===============  ===============

1 Mutants called redundant
==========================

Mutant 110 acts in the pivot, a pipeline without feedback, so r follows from
d alone, and it changes ``zero_pairs`` only for d below 2^10.
``make mutant-sweep-110`` compared the design with the mutated copy in every
cycle over all 1,024 such d and 200,000 random d above: no cycle differed. Its
bad case, a mutant of pair 12 that does change r, differed in 15,829 of
201,024 cycles and failed. The mutant therefore cannot be told from the
design at any input.

The equivalence check of a mutated module against its RTL from reset
(``make mutant-equiv``, log lines in ``tools/mutant_equiv.txt``) gave no
answer for mutant 110 within 1,116 s, with registers without reset left at a
fixed start, and none for mutant 104 within 846 s of its 900 s budget. It
found no register relation in either, since the mutants change a register's
next state only in states that the design is argued never to reach.

For mutant 94 the check of ``task_user`` against its mutated copy ended
NOT-EQUIVALENT: the designs part at ``wgt_req[48]`` in frame 1,358 after the
reset. The check drives every input of the module freely, the lane results,
``cfg``, ``start`` and ``abort`` included, while in the block the lanes
answer only operations that were issued and the shadow configuration holds
still through the per-user task. A second run with a waveform of the witness
found it again within its 1,200 s budget. In that witness ``cfg``, ``start``, ``abort``
and the lane results change every few cycles (each ``cfg`` bit about 500
times in 1,358 cycles), which the block never does, and the cycle that tells
the designs apart was not traced further. The run therefore neither catches
the mutant nor shows it redundant. Mutants 94 and
104 stay listed as survivors, with the reasoning in the testbench document
unchecked, and 94 is the open item: either a block-level case that reaches
the difference, or a proof with the module's inputs held to what the
sequencer and the lanes give.
