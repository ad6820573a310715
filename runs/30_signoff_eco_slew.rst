.. -----------------------------------------------------------------------------
.. 30_signoff_eco_slew.rst  Whole sign-off of both changes, slew miss
.. -----------------------------------------------------------------------------

==========================================================
Run 30: whole sign-off of the base with both changes, FAIL
==========================================================

In a clean checkout of commit 188720c, ``make signoff-eco THREADS=6
SIGNOFF_THREADS=12`` rebuilt the base, applied both late changes by script
(the third form of ECO 2, as in run 28) and ran the revision's own checks,
and ``make signoff-run-eco RECORD=--record`` then ran the whole ``signoff
run signoff/bfjd_eco.toml``, 106 minutes, most of it the DRC deck (6,324 s).
The bench of this commit runs the two noise cases as one run, so the
revision has 12 bench runs and nothing stood in ``signoff/pending``. A first
start with ``--release --record`` together stopped at once, because a release
compares its figures with the record and cannot write it. The run ended::

    FAIL  electrical   17 of 19 items passed, 1505 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst eco2_copy_next_3/A1 1.601 ns (at most 1.5), load_slew18502/A 1.523 ns (at most 1.5)
    PASS  slack        45 of 45 items passed, 1516 s
    PASS  lvs          11 of 11 items passed, 3588 s
    PASS  drc          3 of 3 items passed, 6324 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL bfjd_eco (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

Every other check passed, among them the frozen clock tree, ports, pins and
outline against the first change's database, equivalence and the register
comparison against the patched RTL, the 12 bench runs on both netlists from
three random starts and from all ones, and the goals (130 cells added by
sign-off's count, 1 moved, 2 resized). The record this run wrote was not
kept, since the layout failed.

1 Cause
=======

The four pins are the inputs of ECO 2's repair buffers and copy multiplexers
on the long wires that carry the noise-variance copy from the sequencer to
the lanes, each net with one load and a ``buf_4`` driver. The script's own
extraction read them at 1.44 to 1.50 ns, just under the limit, and sign-off's
at 1.52 to 1.60 ns, 5 to 7% slower:

=======================  ===============  ===============
Pin                      Script (ns)      Sign-off (ns)
=======================  ===============  ===============
eco2_copy_next_3/A1      1.497            1.601
eco2_copy_next_5/A1      1.445            1.518
load_slew18502/A         1.450            1.524
load_slew18506/A         1.465            1.518
=======================  ===============  ===============

2 Fix
=====

After routing, ``flow/eco2.tcl`` now holds every net that drives or loads a
cell of the change to 1.35 ns, 90% of the limit, and makes each driver over
it stronger in rounds until none is left (17, 3, 1 and 0 drivers in four
rounds). The change still adds 140 cells by the script's count and moves 1,
with 3 resized, and the script's timing gives setup +0.289 ns at ss and hold
+0.070 ns at ff. The revision's timing views were rebuilt from that layout.

3 Figures
=========

The table gives the figures of this run beside those of the first change
(run 29).

=================================  ======================  ======================
Figure                             With ECO 1 (run 29)     With both (run 30)
=================================  ======================  ======================
Setup slack at ss, func            +0.203 ns               +0.192 ns
Hold slack at ff, func and shift   +0.076, +0.081 ns       +0.059, +0.082 ns
Clock skew, port register offset   0.280, 0.130 ns         0.322, 0.132 ns
Clock slew at tt                   110.86 ps               149.22 ps
IR drop, VDD                       0.492%                  0.492%
Power on the workload              142.5 mW                142.6 mW
Line and branch coverage           98.68%, 97.52%          98.72%, 97.61%
Mutants, all and control           30 of 30, 17 of 20      30 of 30, 17 of 20
Symbol MSE, zero forcing, MMSE                             0.2512, 0.2286
DRC markers, LVS                   0, clean                0, clean
=================================  ======================  ======================

The clock slew at tt is that of ``eco2_copy_flop_3/CLK``, 0.8 ps inside the
limit of 150 ps: the copy flops hang on existing ``core_clk`` leaves, and that
one stands far from its leaf buffer.
