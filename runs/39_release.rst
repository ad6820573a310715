.. -----------------------------------------------------------------------------
.. 39_release.rst         Release sign-off of both 1.1 revisions
.. -----------------------------------------------------------------------------

=========================================================
Run 39: release sign-off of both 1.1 revisions, PASS
=========================================================

In a clean checkout of commit 8b3b4b6, with one project row in
``signoff/pending`` (``bfjd_eco/lane_operand``, a configuration of release
1.0 that this run does not sign off), one ``make -k signoff
SIGNOFF_THREADS=12 RECORD=--release`` rebuilt all five revisions at the
pinned 6 layout threads, ran the project's checks on the two revisions of
release 1.1, wrote their hand-off views, and then ran the whole sign-offs of
``signoff/bfjd_fix.toml`` and ``signoff/bfjd_eco_fix.toml`` one after the
other with the release bars. Those fail on any open item of the
configuration and compare each run's main figures with the record of runs 37
and 38 in ``runs/signoff.csv``. Commit 8b3b4b6 changes no source,
constraint, layout script or sign-off configuration after runs 37 and 38.

The whole command took 3 hours 1 minute (09:43 to 12:44 by the log) on a
machine with 15 cores and 47 GiB of memory: 23 minutes for the five layouts,
the proofs and the project's checks, 75 minutes for the sign-off of
``bfjd_fix`` and 84 for that of ``bfjd_eco_fix``. The DRC deck took 4,451
and 5,021 s of them.

1 Project checks
================

The log of the command gave, for ``bfjd_fix`` and then ``bfjd_eco_fix``::

    added        13        moved        26        resized      48        removed       3
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 6
    PASS clock skew: core_clk at ss, 21325 registers, spread 0.269 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 4.033 ns at ss over 48 pins (at least 3.000 ns), ...
    SCAN SHIFT PASS
    FOUR STATE PASS

    added        26        moved        31        resized      32        removed       3
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 6
    worst clock pin slew at tt 156.45 ps on eco2_copy_flop_3/CLK (core_clk), limit 150 ps, margin -6.45 ps
    worst clock pin slew at tt 108.55 ps on u_sym_tx.symbols[0][16]$_DFFE_PP_/CLK (core_clk), limit 150 ps, margin 41.45 ps
    PASS clock skew: core_clk at ss, 21336 registers, spread 0.270 ns (limit 0.700 ns)
    PASS lane operand: worst setup slack 1.363 ns at ss over 24 pins (at least 1.100 ns), at eco2_lane_operand_2_13/X
    SCAN SHIFT PASS
    FOUR STATE PASS

The two clock-slew lines are the project's own estimate on the layout with
both changes before and after the fix (``make eco-fix-clock-slew``), with
the extraction rules' typical corner. Sign-off reads 148.68 ps before
(run 31) and 110.86 ps after.

2 Sign-off
==========

Both sign-offs ended in SIGNOFF PASS with the release bars::

    PASS  bench        15 of 15 items passed, 61 s
    PASS  frozen       5 of 5 items passed, 862 s
    PASS  lvs          11 of 11 items passed, 2534 s
    PASS  drc          3 of 3 items passed, 4451 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfjd_fix: 32 passed; not applicable: levels, faults

    PASS  bench        16 of 16 items passed, 78 s
    PASS  frozen       5 of 5 items passed, 916 s
    PASS  lvs          11 of 11 items passed, 2742 s
    PASS  drc          3 of 3 items passed, 5021 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bfjd_eco_fix: 32 passed; not applicable: levels, faults

Each report marks the run as a release. The table gives the main figures of
the two reports, which equal those of runs 37 and 38 within their rounding.

=================================  ==================  ==================
Figure                             ``bfjd_fix``        ``bfjd_eco_fix``
=================================  ==================  ==================
Setup slack at ss, func            +0.448 ns           +0.196 ns
Setup slack at ss, shift           +1.326 ns           +0.223 ns
Hold slack at ff, func and shift   +0.076, +0.077 ns   +0.061, +0.075 ns
Register skew (sign-off)           0.280 ns            0.288 ns
Port registers, core_clk at ss     0.131 ns            0.133 ns
Clock slew at tt                   110.86 ps           110.86 ps
IR drop, VDD                       0.492%              0.492%
Power on the workload at tt        142.5 mW            142.6 mW
Cells added, moved, resized        13, 26, 48          26, 31, 32
Synthesis cells                    94,302              93,693
Mutants, all and control logic     100%, 85%           100%, 85%
DRC markers, LVS                   0, clean            0, clean
=================================  ==================  ==================

The shift-mode figure is the recovery of ``core_rst_n``, timed by the reset
ports' functional-period bound. On ``bfjd_eco_fix`` it is 0.223 ns at
``u_task_gram.job[0]``, as in run 38, and its cause was not traced.

3 Not checked
=============

As in runs 37 and 38: density in the DRC deck, the insides of the SRAM
macros, and the macros' power, which counts at the specification's 5 and
3 mW. The stall sweeps ran on the RTL only (run 33). The configurations of
release 1.0 were rebuilt but not signed off again; ``make signoff-base``,
``signoff-eco1`` and ``signoff-eco`` do that.
