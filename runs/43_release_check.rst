.. -----------------------------------------------------------------------------
.. 43_release_check.rst   Release bars on the hand-off commit
.. -----------------------------------------------------------------------------

==============================================================
Run 43: both 1.1 revisions with the release bars at 8e84fcc
==============================================================

Commit 8e84fcc adds the abandon runs to the testbench, the model and the
cases (run 40), and the bench is an input of sign-off's design, bench,
coverage, mutant and gate-level checks. In a clean checkout of it, with
``bfjd_eco/lane_operand`` the one row in ``signoff/pending``, one ``make -k
signoff SIGNOFF_THREADS=12 RECORD=--release`` rebuilt all five revisions,
ran the project's checks on the two revisions of release 1.1, wrote their
views, and ran both whole sign-offs with the release bars, which compare the
main figures with the record of runs 37 and 38. The layouts, constraints and
sign-off configurations are those of release 1.1 (commit 8b3b4b6).

The command took 1 hour 45 minutes (21:49 to 23:34) on the machine with 15
cores and 47 GiB of memory, with a CI run beside it for its first 11
minutes: 14 minutes for the five layouts, the proofs, the checks and the
views (the layouts to 21:59), then 46 and 44 minutes for the two sign-offs.
The DRC deck took 2,799 and 2,638 s of them, against 4,451 and 5,021 s in
run 39.

1 Project checks
================

The log gave the same lines as in run 39, for ``bfjd_fix`` and then
``bfjd_eco_fix``::

    added        13
    Verdict: EQUIVALENT (exit 0) ...
    PASS clock skew: core_clk at ss, 21325 registers, spread 0.269 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 4.033 ns at ss over 48 pins (at least 3.000 ns), ...
    SCAN SHIFT PASS
    FOUR STATE PASS

    added        26
    Verdict: EQUIVALENT (exit 0) ...
    worst clock pin slew at tt 108.55 ps on u_sym_tx.symbols[0][16]$_DFFE_PP_/CLK (core_clk), limit 150 ps, margin 41.45 ps
    PASS clock skew: core_clk at ss, 21336 registers, spread 0.270 ns (limit 0.700 ns)
    PASS lane operand: worst setup slack 1.363 ns at ss over 24 pins (at least 1.100 ns), at eco2_lane_operand_2_13/X
    SCAN SHIFT PASS
    FOUR STATE PASS

2 Sign-off
==========

Both sign-offs ended in SIGNOFF PASS with the release bars::

    PASS  bench        15 of 15 items passed, 43 s
    PASS  drc          3 of 3 items passed, 2799 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfjd_fix: 32 passed; not applicable: levels, faults

    PASS  bench        16 of 16 items passed, 41 s
    PASS  drc          3 of 3 items passed, 2638 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bfjd_eco_fix: 32 passed; not applicable: levels, faults

The table gives the main figures of the two reports. Each equals that of
runs 37, 38 and 39 within its rounding.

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
Synthesis cells                    94,302              93,693
Line and branch coverage           98.88%, 97.74%      98.88%, 97.77%
Mutants, all and control logic     100%, 85%           100%, 85%
DRC markers, LVS                   0, clean            0, clean
=================================  ==================  ==================

The power equals that of run 42 (142.473 and 142.576 mW), so the power
baseline holds for this commit.

3 Not checked
=============

As in run 39: density in the DRC deck, the insides of the SRAM macros, and
the macros' power, which counts at the specification's 5 and 3 mW. The
configurations of release 1.0 were rebuilt but not signed off again. The
abandon runs of run 40 are outside sign-off's bench, which takes at most
twelve runs.
