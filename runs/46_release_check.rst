.. -----------------------------------------------------------------------------
.. 46_release_check.rst   Release bars on release 1.2
.. -----------------------------------------------------------------------------

==============================================================
Run 46: both 1.2 revisions with the release bars at dd3c3f5
==============================================================

Run 45 signed off a clean checkout of bd1df84 and wrote the record. The
commits from there to dd3c3f5 change CI's targets in the Makefile, the
slot-timing unit bench (outside sign-off's bench), the documents and tool
notes, and the rows of ``signoff/pending`` for the early runs, which key on
the early configurations; they change no RTL, constraint, layout script or
sign-off configuration. In a clean clone of dd3c3f5, with an empty build
folder, one ``make -k signoff SIGNOFF_THREADS=12 RECORD=--release`` rebuilt
all five revisions, ran the project's checks on the two revisions of release
1.2, wrote their views, and ran both whole sign-offs with the release bars,
which compare the main figures with the record that run 45 wrote. Both
reports give ``"release": true`` and sign-off version 1.6d.

The command took 1 hour 46 minutes (18:53 to 20:39) on the machine with 15
cores and 47 GiB of memory, with a CI run beside it for 11 minutes: 20
minutes for the five layouts, the proofs, the checks and the views (the
last layout, ``bfjd_eco_fix``, to 19:09), then 46 and 40 minutes for the
two sign-offs. The DRC deck took 2,777 and 2,395 s of them.

1 Project checks
================

The log gave, for ``bfjd_fix`` and then ``bfjd_eco_fix``::

    Verdict: EQUIVALENT (exit 0) ...
    PASS clock skew: core_clk at ss, 21335 registers, spread 0.269 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 4.030 ns at ss over 48 pins (at least 3.000 ns), ...
    SCAN SHIFT PASS
    FOUR STATE PASS

    Verdict: EQUIVALENT (exit 0) ...
    worst clock pin slew at tt 108.55 ps on u_sym_tx.symbols[0][16]$_DFFE_PP_/CLK (core_clk), limit 150 ps, margin 41.45 ps
    PASS clock skew: core_clk at ss, 21346 registers, spread 0.270 ns (limit 0.700 ns)
    PASS lane operand: worst setup slack 1.363 ns at ss over 24 pins (at least 1.100 ns), at eco2_lane_operand_2_13/X
    SCAN SHIFT PASS
    FOUR STATE PASS

The clock-slew line of 156.45 ps that the log also prints is that of the
start database of the change (release 1.0's ``bfjd_eco``), as in runs 38
and 39; the final one is above.

2 Sign-off
==========

Both sign-offs ended in SIGNOFF PASS with the release bars::

    PASS  bench        16 of 16 items passed, 45 s
    PASS  drc          3 of 3 items passed, 2777 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfjd_fix: 32 passed; not applicable: levels, faults

    PASS  drc          3 of 3 items passed, 2395 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bfjd_eco_fix: 32 passed; not applicable: levels, faults

The table gives the main figures of the two reports. Each equals that of
run 45 within its rounding.

=================================  ==================  ==================
Figure                             ``bfjd_fix``        ``bfjd_eco_fix``
=================================  ==================  ==================
Setup slack at ss, func            +0.448 ns           +0.198 ns
Setup slack at ss, shift           +1.326 ns           +0.223 ns
Hold slack at ff, func and shift   +0.076, +0.077 ns   +0.061, +0.075 ns
Register skew (sign-off)           0.280 ns            0.288 ns
Port registers, core_clk at ss     0.131 ns            0.134 ns
Clock slew at tt                   110.86 ps           110.86 ps
IR drop, VDD                       0.492%              0.492%
Power on the workload at tt        142.52 mW           142.63 mW
Synthesis cells                    94,373              93,462
Cells added, moved by the change   85, 26              98, 31
Line and branch coverage           98.81%, 97.61%      98.82%, 97.63%
Mutants, all and control logic     100%, 85%           100%, 85%
DRC markers, LVS                   0, clean            0, clean
=================================  ==================  ==================

3 Not checked
=============

As in runs 43 and 45: density in the DRC deck, the insides of the SRAM
macros, and the macros' power, which counts at the specification's 5 and
3 mW. The configurations of release 1.0 were rebuilt but not signed off
again. The abandon runs and the slot-timing unit bench are outside
sign-off's bench, which takes at most twelve runs; they ran on release 1.2
in run 44.
