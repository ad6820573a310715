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
``cfg``, ``start`` and ``abort`` included.

2 Mutants 94 and 104
====================

The witness of mutant 94 was replayed on the RTL and the mutated copy
(``make mutant-witness-94``). Its waveform gives the golden design's
registers, but they are not a simulation of the RTL (``state`` stays at 0),
so only its inputs were taken. A frame is half a clock period, and the
replay parts the designs at ``wgt_req.en`` in frame 1,357 when the inputs of
a frame follow its clock edge::

    frame 1354: iteration ends with a step started, steps_started = steps = 14, steps_done 10
    iteration results taken 248, iteration operations issued 50
    ITERATIONS changed in 585 cycles while the task was busy
    WITNESS PARTS the designs at frame 1357

The witness feeds the module 198 more iteration results than it issued, so
``steps_done`` wraps past ``steps_started``, and a ``fire`` then meets
``steps_started == steps``. In the block a lane answers only the chains
issued to it, a task takes results only while it is busy, and one task runs
at a time, so this witness is not reachable from the ports. The testbench
document (section 6) gives the argument that no other input reaches the
mutated term of 94 or 104 either.

The argument was checked by running each mutant beside the design on lanes
that answer only the chains issued, with every output compared in every
cycle. The equivalence check was run again with the module inside the same
lanes. The commands were::

    make mutant-sim-94 mutant-sim-94-bad mutant-sim-104 mutant-sim-104-bad
    make mutant-proof-94 mutant-proof-104 THREADS=1 MUTANT_BUDGET_S=1500
    make mutant-proof-bad THREADS=1 MUTANT_BUDGET_S=600

The table gives the results.

============================  ===============================================  ============
Run                           Result                                           Outcome
============================  ===============================================  ============
``mutant-sim-94``             512 tasks, 2,363,269 cycles, 15,193 ``fire``,    pass
                              mutated term never live, no output apart
``mutant-sim-94-bad``         apart from cycle 2,568                           fails
``mutant-sim-104``            400 solves, 362 turns, 66,892 parks fired, no    pass
                              park valid at a turn, no output apart
``mutant-sim-104-bad``        66,888 cycles apart                              fails
``mutant-proof-94``           no relation, no difference, 1,343 s              no answer
``mutant-proof-104``          no relation, no difference, 1,314 s              no answer
``mutant-proof-bad``          apart at ``lane_op[168]``                        fails
============================  ===============================================  ============

Mutant 104 was then proved with the open property checker, since the
equivalence check had given no answer. The module sits inside the same
lanes, and invariants of its parks, counters and chain are proved by
induction over 12 cycles::

    make mutant-prove-104 mutant-prove-104-bad

    SBY  5:30:48 [parks] summary: successful proof by k-induction.
    SBY  5:30:48 [parks] DONE (PASS, rc=0)

The bad cases behave as they must: a copy that keeps a fired park valid fails
the induction, and a claim that the forward pass is never reached fails from
reset at step 9. The same approach on ``task_user`` had not finished its
induction after 15 minutes, nor after 10 with the data path's multipliers
and shifters cut free, and is not part of the project.

Mutant 104 is therefore proved unreachable in the block, and mutant 94 is
settled as unreachable by argument and by simulation, without a proof. No
test can catch either, so the sign-off mutant check was not run again. Its
draw is unchanged, so it is expected to list 94, 104 and 110 as survivors
again (17 of 20 in control logic, above its 70%).

Reading the order of results for this argument found a fault that no run
covers. A solve abandoned by an abort while chains are in the lanes hands
tag-0 results to the per-user task, which starts 3 cycles later. They change
no step count, but they lower ``outstanding`` in ``task_user`` below zero, so
``drained`` never holds and the block stops serving until a core reset. A
probe (a copy of the bench with one more run on the ``workload`` case, not
committed) held ``sym_tready`` low from T_2 + 10,300 and raised it at 43
times between T_2 + 21,340 and T_2 + 21,424::

    HAZARD solve_abort at T2 + 21424
    HAZARD user_start at T2 + 21427
    HAZARD stray result to task_user at T2 + 21429
    HAZARD end: stage 1, user state 2, outstanding 63, stray 1

Eight of the 43 release times hung the block this way (T_2 + 21,346 and
every 10 cycles after it to T_2 + 21,416). The RTL is frozen, so
the fault is listed as finding V7 of the design review and stays open.
