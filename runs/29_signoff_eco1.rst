.. -----------------------------------------------------------------------------
.. 29_signoff_eco1.rst    Whole sign-off of the revision with ECO 1
.. -----------------------------------------------------------------------------

=================================================
Run 29: whole sign-off of the base with ECO 1
=================================================

In a clean checkout of commit d7e1b60, ``make final THREADS=6`` and ``make
eco1-checks THREADS=6`` rebuilt the base and applied ECO 1 by script (run 27),
and ``make signoff-run-eco1 SIGNOFF_THREADS=6 RECORD=--record`` then ran the
whole ``signoff run signoff/bfjd_eco1.toml``, 106 minutes, most of it the DRC
deck (6,347 s). The configuration takes the revision's specified limits, the
sources patched by ``eco/eco1.patch``, and a ``[frozen]`` table against the
base's routed database with goals of at most 150 cells added and 500 moved.
It ended::

    PASS  frozen       4 of 4 items passed, 1271 s
    PASS  rtl          6 of 6 items passed, 2485 s
    PASS  lvs          11 of 11 items passed, 3903 s
    PASS  drc          3 of 3 items passed, 6347 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfjd_eco1: 31 passed; not applicable: levels, faults, record

The goals read 102 cells added (at most 150) and 4 moved (at most 500), and
the frozen check found no change to the clock tree, ports, pins or outline.
Equivalence and the register comparison proved the final netlist against the
patched RTL, and the bench's rounding figures are those of round half even:
a mean error of 0.000475 LSB over all beam chips and 0.029412 over exact ties,
against 0.001188 and 0.5 in the base (run 25).

1 Figures
=========

The table compares the revision with the base it was applied to.

=================================  ======================  ======================
Figure                             Base (run 25)           With ECO 1 (run 29)
=================================  ======================  ======================
Setup slack at ss, func            +1.056 ns               +0.203 ns
Hold slack at ff, func and shift   +0.076, +0.081 ns       +0.076, +0.081 ns
Clock skew, port register offset   0.280, 0.131 ns         0.280, 0.130 ns
Clock slew at tt                   110.86 ps               110.86 ps
IR drop, VDD and VSS               0.492%, 0.460%          0.492%, 0.460%
Power on the workload              142.5 mW                142.5 mW
Cells added, moved, resized                                102, 4, 29
Nets rerouted                                              287
DRC markers, LVS                   0, clean                0, clean
Line and branch coverage           98.68%, 97.52%          98.68%, 97.52%
Mutants, all and control           30 of 30, 17 of 20      30 of 30, 17 of 20
=================================  ======================  ======================

The worst setup path is the correction itself, from
``u_combiner.stage3_shift[2]`` through the shift decode and the tie test to
``u_combiner.word_data[24]``, at +0.203 ns, 0.097 ns below the script's own
reading of +0.300 ns. Hold is the base's, on the ``chest_tdata[7]`` input.

2 Not checked
=============

As in run 25: density in the DRC deck, the insides of the SRAM macros, and
the macros' power, which counts at the specification's 5 and 3 mW. The
stalled symbol stream of finding V7 was run on the base RTL only, where it
hangs the block; this revision's patch leaves the per-user task and the
symbol output as they are. Global-route overflow was not read after the
ECO's incremental route.
