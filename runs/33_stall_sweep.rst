.. -----------------------------------------------------------------------------
.. 33_stall_sweep.rst     Stall sweeps of both 1.1 revisions and the base
.. -----------------------------------------------------------------------------

==========================================================================
Run 33: every release time of both stall windows passes on both fixes
==========================================================================

Release 1.1 adds the lane flush of the Aytosa-BFJD specification (section
13) to the base (``bfjd_fix``) and to the base with both changes
(``bfjd_eco_fix``). This run holds ``sym_tready`` across an abandoned solve at
every release time of two windows, on the RTL of both revisions and on the
RTL of release 1.0, in the top-level testbench built with ``--assert``.

1 Windows
=========

The V7 window is the one of finding V7: ``sym_tready`` low from T_2 + 10,300
across the solve of slot 1 DF2 and raised at every cycle from T_2 + 21,200 to
T_2 + 21,600 (``stall_hang``). The sequencer abandons that solve once slot 2's
DF1 is ready, at T_2 + 21,424, after every one of these release times. The
same window was swept with slot 2 at 3 users after slots of 6
(``fewer_users +release``).

The DF1 window follows from the sequencer. A DF1 solve is abandoned once DF2
is ready and the slot timer reaches the latest DF2 filter start less 8
cycles, 52,650 - 650 - 8 = 51,992, which is T_1 + 51,994 at the ports. The
other condition, the next field begun, comes 656 cycles later.
``df1_stall`` holds ``sym_tready`` from T_1 + 39,000 and raises it at every
cycle from T_1 + 50,600 to T_1 + 52,100.
A probe of the bench on ``bfjd_fix`` (not committed) gave the edges of the
window:

=============================  ==============================================================
Release (cycles after T_1)     Solve at T_1 + 51,994
=============================  ==============================================================
50,600 to 50,831               finished before the abort, nothing dropped
50,832 to 50,845               abandoned, its last operation 6 to 19 cycles earlier
50,846 to 51,987               abandoned with an operation in the lanes (1,138 release times;
                               51,978 to 51,981 fall in a pause of its issue)
51,988 to 52,100               abandoned before it issues again
=============================  ==============================================================

In the V7 window the solve had an operation in the lanes at the abort for
214 of the 401 release times. The flush dropped a result while the next
task was busy at 66 release times of the V7 window (the per-user task) and
at 342 of the DF1 window (DF2's matched filter), always in the fourth, fifth
or sixth cycle after the abort.

2 Results
=========

``make bench-stall-sweep`` ran on commit 6901d7b and took 18 minutes for
4,606 runs on 6 jobs, both bench builds included, on a machine shared with
layout and sign-off runs. ``make bench-stall-sweep-base`` ran the same
sweeps on the RTL of release 1.0 at commit 2a4db61, whose RTL is that of
6901d7b. The table gives their summaries (``build/stall/sweep.txt`` and
``sweep_base.txt``). The last column is the range of ``DROPPED_SYMBOLS`` over
the passing runs.

=============  ===============  ============================  =====  ========  =========
RTL            Run              Release times                 Runs   Failed    Dropped
=============  ===============  ============================  =====  ========  =========
base 1.0       ``stall_hang``   T_2 + 21,200 to 21,600        401    66        96 to 131
base 1.0       ``fewer_users``  T_2 + 21,200 to 21,600        401    66        96 to 131
base 1.0       ``df1_stall``    T_1 + 50,600 to 52,100        1,501  114       0 to 131
bfjd_fix       ``stall_hang``   T_2 + 21,200 to 21,600        401    0         96 to 131
bfjd_fix       ``fewer_users``  T_2 + 21,200 to 21,600        401    0         96 to 131
bfjd_fix       ``df1_stall``    T_1 + 50,600 to 52,100        1,501  0         0 to 131
bfjd_eco_fix   ``stall_hang``   T_2 + 21,200 to 21,600        401    0         96 to 131
bfjd_eco_fix   ``fewer_users``  T_2 + 21,200 to 21,600        401    0         96 to 131
bfjd_eco_fix   ``df1_stall``    T_1 + 50,600 to 52,100        1,501  0         0 to 131
=============  ===============  ============================  =====  ========  =========

On the base, the 66 failing release times of the V7 window are exactly those
at which the probe saw a dropped result meet the busy per-user task, three
in a row every 10 cycles::

    bfjd           stall_hang    21200  21600   401     66  96-131
        failed at 21205-21207, 21215-21217, 21225-21227, ..., 21405-21407, 21415-21417
          66 x weights: packet of slot 2 user 0 never left

The per-user task took the result as its own, its count of outstanding
results wrapped, and the block stopped in its per-user stage. Release 1.0's
probe had tried 43 of these release times and found 8. The DF1 window fails
on the base at 114 release times, three in a row every 30 cycles from
T_1 + 50,872 to 51,987::

    bfjd           df1_stall     50600  52100  1501    114  0-131
        failed at 50872-50874, 50902-50904, 50935-50937, ..., 51955-51957, 51985-51987
         114 x symbols: got slot 1 DF2 symbol 21 user 2 flag 1 last 0 I -62 Q -67, expected slot 1 DF2 symbol 21 user 2 flag 1 last 0 I -62 Q -65

There the matched filter of DF2 took the abandoned solve's result into a
sum of its own. The block does not stop, but the soft symbols of the next
field are wrong and unflagged. The other 228 release times at which a result
met the busy filter pass on the base, since the result that the filter took
reached no output that the bench checks. Both fixed revisions pass every run
of both windows.

In every passing run ``DROPPED_SYMBOLS`` equalled the held field's 132
symbols less those that left, counted at the port, as well as the
scoreboard's count. ``fewer_users`` without a hold passes on the base and on
both revisions.

3 Other abandon cases
=====================

The sign-off configurations of the fixed revisions were not yet committed
at this run. Their working copies, ``signoff/bfjd_fix.toml`` and
``signoff/bfjd_eco_fix.toml``, gave with ``--only design,bench`` on the
patched trees of commit 2a4db61::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 32 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 35 s

The bench binaries of ``make bench-stall`` and ``bench-stall-eco-fix`` also
ran every case by hand on both revisions, ``wgt_stall`` included, which
the fixed revisions no longer list: ``workload``, ``fields``,
``fullscale``, ``zero_user``, ``late``, ``stall_hang +hold_weights``,
``cfg_reset``, ``core_reset``, ``first_cycle``, ``wgt_stall``,
``idle_parity``, ``short_field``, ``df1_stall``, ``fewer_users`` and
``fewer_users +release=21346``. All 15 passed on each revision. The probe
ran the cases of late and missing estimates (``late``), an early field end
(``short_field``), stalled weights (``wgt_stall``), a configuration write
during a slot (``cfg_reset``, ``fewer_users``) and a core reset in mid-slot
(``core_reset``) as well. Only ``late`` abandons a solve, the DF1 solve of
slot 3, whose stream it holds past the abort, so that solve's last operation
came 11,231 cycles before it. The per-user task, aborted at the estimate
deadline, finishes its user and waits for its own results before it reports
done, so it leaves nothing in the lanes.

With ``stall_hang`` added, the design file of ``bfjd_eco_fix`` listed 13
bench runs and the sign-off design check failed (``bench/runs: 13 runs (at
most 12)``). The patch now puts ``stall_hang +hold_weights`` in the place of
``wgt_stall``, which leaves 11 runs on ``bfjd_fix`` and 12 on
``bfjd_eco_fix``.

4 Assertion and mutants
=======================

``make stall-assert-bad`` builds a copy of ``bfjd_fix`` whose sequencer keeps
``solve_abort`` high once it is set. At commit 2a4db61 the flush's assertion
stopped ``stall_hang`` at the per-user task's first operation after the
abort::

    %Error: bfjd.sv:445: Assertion failed in bfjd_tb.dut: solve abandoned 7 cycles after another task's lane operation

The count in the message is the age of the last operation before the
current cycle, so an operation in the abort cycle itself is reported with
the age of the one before it (here none, shown as 7).

``make mutant-fix`` applies each mutant of the fix to a copy of
``bfjd_fix`` and needs its run to fail. At commit 2a4db61 it took 282 s, two
mutants at a time, and every mutant was killed:

==============  =====================================  ==============================  ==========================================
Mutant          Change                                 Run                             First failure
==============  =====================================  ==============================  ==========================================
``load``        flush counter never loaded             ``stall_hang``                  weights: packet of slot 2 user 0 never left
``load-df2``    flush loaded after DF2 solves only     ``df1_stall``                   symbols: slot 1 DF2 symbol 21 user 2, Q -67
                                                                                       for -65
``mask``        lane results never masked              ``stall_hang``                  weights: packet of slot 2 user 0 never left
``mask-short``  mask ends with the count at 1          ``stall_hang +release=21347``   weights: packet of slot 2 user 0 never left
``drop``        no held ``sym_tx`` row counted         ``late``                        DROPPED_SYMBOLS read 0x5a, expected 0x5b
==============  =====================================  ==============================  ==========================================

``mask-short`` passes ``stall_hang`` at its default release, whose last
result comes in the fifth cycle of the flush, so ``make bench-stall`` and
``bench-stall-eco-fix`` also run T_2 + 21,347, and ``df1_stall``, the only
run that kills ``load-df2``. Both targets are part of ``make ci``, which took
19 minutes with them from a clean clone of commit c5928f6. ``drop`` passes
``stall_hang`` at the default, where the stream runs again before the abort
and ``sym_tx`` holds nothing. It fails ``late``, and ``stall_hang`` or
``df1_stall`` at any release after the abort (131 dropped, 126 counted).

5 Coverage and what was not run
===============================

Sign-off's coverage check with the same configurations (``--only
coverage``, commit e1cb41c) passed on both revisions, so the run list
without ``wgt_stall`` keeps the RTL covered. The table gives the figures.

================  =====================  ========================
Revision          Lines (at least 90 %)  Branches (at least 90 %)
================  =====================  ========================
``bfjd_fix``      98.876 %               97.743 %
``bfjd_eco_fix``  98.884 %               97.767 %
================  =====================  ========================

Sign-off's mutant check (``--only mutants -j 6``, same commit) passed on
both revisions with the default draw: 30 of 30 over all modules and 17 of 20
in control logic, in 380 s on ``bfjd_fix`` and 429 s on ``bfjd_eco_fix``.
The survivors are 94, 104 and 110, as on the base (run 22). The draw holds
no mutant of the flush counter or of its mask. One (26) inverts
``gram_busy`` in a line that the fix changed, and both benches catch it.
The mutants of section 4 cover the flush itself.

The sweeps ran on the RTL only, in Verilator, and not on the fixed
netlists. Sign-off's gate-level check of the fixed revisions was not run
here. The flush has no proof, only these runs.
