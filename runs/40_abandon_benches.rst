.. -----------------------------------------------------------------------------
.. 40_abandon_benches.rst Abandon cases as kept bench runs
.. -----------------------------------------------------------------------------

=====================================================
Run 40: abandon cases as kept bench runs
=====================================================

Three bench runs were added for the cases of section 13.3 of the
specification that release 1.1 left without a kept run: ``held_idle``
(finding SF3), ``late_last`` (SF4) and ``missing_field`` (SF8). The model
gained an offer at a given cycle of the slot and a DF1 with no beat, each
with its self-checks (66 pytest), and the generator writes the three case
folders. ``make bench-abandon`` runs them with every other abandon case on
the RTL of both 1.1 revisions, each run kept with its log, and then the
``late_last`` sweep. The RTL, constraints and layouts are those of release
1.1 (commit 8b3b4b6). The runs were made on the working tree of commit
6656214 with these bench changes, on 15 cores, and the target took 4 min
13 s with 6 sweep runs side by side. ``make bench-held-idle``,
``bench-missing-field`` and ``bench-late-last`` run each new case alone on
both revisions, and the three took 3 min 42 s together on the final
Makefile, with the same results.

1 Results
=========

Every run passed on both revisions. The table of ``build/stall/abandon.txt``
gives, for ``bfjd_fix``, the weights and symbols dropped (``bfjd_eco_fix``
gives the same lines)::

    revision       run                        out   weights symbols dropped
    bfjd_fix       held_idle                  pass  0 0
    bfjd_fix       held_idle_30000            pass  0 0
    bfjd_fix       late_last                  pass  0 0
    bfjd_fix       late_last_51986            pass  0 124
    bfjd_fix       missing_field              pass  0 0
    bfjd_fix       late                       pass  0 91
    bfjd_fix       short_field                pass  0 0
    bfjd_fix       wgt_stall                  pass  2 0
    bfjd_fix       cfg_reset                  pass  0 0
    bfjd_fix       core_reset                 pass  0 0
    bfjd_fix       fewer_users                pass  0 0
    bfjd_fix       fewer_users_21346          pass  0 108
    bfjd_fix       stall_hang                 pass  0 108
    bfjd_fix       stall_hang_hold_weights    pass  2 108
    bfjd_fix       df1_stall                  pass  0 124

The ``missing_field`` run counts its dropped DF1 fields in ``DROPPED_SYMBOLS``
and not at the scoreboard, which sees no symbol of them.

SF3. In ``held_idle`` the DF2 of slot 1 is held from T_2 + 10,300 while slot
2 is idle and slot 3 synchronizes, and no deadline abandons it. Released at
T_3 + 30,000, and in a second run at T_2 + 30,000, the whole field left
within 1,160 cycles of the release, and slot 4 was served in full::

    held field 3: released at T_2 + 82650, symbols left from 0 to 1160 cycles after the release
    stall ended at T_3 + 30000, slot 4 served in full from T_4, 22650 cycles later

SF4. The sweep completed the last user's set of slot 2 at every 100th cycle
from T_2 + 24,000 and at each of the 64 cycles before T_2 + 26,000. In all
84 runs of each revision every user was served and nothing was dropped or
flagged. The last DF1 symbol of slot 2 moves one cycle for each cycle of the
set's completion, and its smallest margin to the DF1 solve deadline
T_2 + 51,994 is 4,849 cycles::

    bfjd_fix       late_last    84 runs    0 failed  complete 24000 to 25999  margin 4849 to 6848 cycles  (smallest at complete T + 25999, last DF1 symbol T + 47145)
    bfjd_eco_fix   late_last    84 runs    0 failed  complete 24000 to 25999  margin 4849 to 6848 cycles  (smallest at complete T + 25999, last DF1 symbol T + 47145)

The hazard of SF4 therefore does not arise at 6 users with the workload's
settings, and nothing was added to ``signoff/pending``. A late set does
delay the per-user stage and the DF1 chain behind it, but by no more than
2,000 cycles over this range, against the 6,848 cycles of margin that a set
complete at T_2 + 24,000 leaves. ``late_last +release=51986`` still plays a
DF1 solve abandoned at T_2 + 51,994 with an operation in the lanes, and the
flush dropped its one result.

SF8. In ``missing_field`` no beat of slot 2 DF1 arrives at 3 users. Slots 3
and 4 each abandoned their DF1 solve as it started (T + 28,698), dropped the
field whole and sent their DF2 flagged. Before the core reset at
T_4 + 45,000 the counters read as the model gives them: ``SLOT_COUNT`` 4,
``LATE_FILTER`` 2 and ``DROPPED_SYMBOLS`` 132, one late filter and one field
of 66 symbols for each slot out of step. After the reset slot 5
synchronized and slot 6 was served in full::

    PROBE solve abandoned at cycle 188754 (slot 3, T + 28698): 0 lane operations in flight, ...
    PROBE solve abandoned at cycle 241404 (slot 4, T + 28698): 0 lane operations in flight, ...
    run missing_field: 12 weight packets checked, 0 dropped; 396 symbols checked, 0 dropped

2 Checks of the bench
=====================

Each timed run now checks its plusargs against the range over which its
expected files hold. The ranges of ``stall_hang``, ``fewer_users`` and
``df1_stall`` are those of the sweeps of run 33. ``bench-abandon`` gives
each timed run one value outside its range, and each stopped at once::

    BENCH FAIL df1_stall: +release=60000 is outside 50600 to 52100, the range that this run assumes
    BENCH FAIL late_last: +offer=25900 is outside 23744 to 25872, the range that this run assumes
    BENCH FAIL missing_field: +reset_at=30000 is outside 37000 to 51000, the range that this run assumes

``make late-sweep-bad`` gives the sweep script a stand-in bench whose set for
cycle 25,999 completes a cycle early, and the script fails with
``completion cycles not reached: [25999]``. The model's new self-checks
include a set offered within 60 cycles of the cutoff and a core reset before
the early DF2 has left, which the model must refuse.

``make bench-stall`` and ``make bench-stall-eco-fix``, which CI runs, now
also play ``held_idle``, ``missing_field`` and ``late_last`` with the set
complete at T_2 + 25,999. The two took 2 min 3 s side by side, against
109 s before.

3 Release 1.0
=============

``make bench-abandon-base`` plays the same runs on the base RTL of release
1.0 and fails, as it must, on the five runs that abandon a solve with an
operation in the lanes (findings V7 and SF9). The new runs pass there too::

    late_last_51986     BENCH FAIL symbols: got slot 2 DF2 symbol 21 user 1 ... Q 1050, expected ... Q 1053
    fewer_users_21346   BENCH FAIL weights: packet of slot 2 user 0 never left
    stall_hang          BENCH FAIL weights: packet of slot 2 user 0 never left
    stall_hang_hold_weights  BENCH FAIL weights: packet of slot 2 user 0 never left
    df1_stall           BENCH FAIL symbols: got slot 1 DF2 symbol 21 user 2 ... Q -67, expected ... Q -65

4 Not covered
=============

A DF2 held while the next slots synchronize after a core reset cannot be
played: a core reset clears ``sym_tx`` and the held field with it, which is
the core reset row of section 13.3 and the ``core_reset`` run. A missing DF2
is specified but neither modelled nor played. SF4 was swept at 6 users with the
workload's iterations only. The values of the symbols that an out-of-step
DF2 carries are not defined, so the scoreboard checks their framing, flag and
slot alone. Every run is on the RTL; none was played on a netlist.
