.. -----------------------------------------------------------------------------
.. 31_signoff_eco.rst     Whole sign-off of the revision with both changes
.. -----------------------------------------------------------------------------

==========================================================
Run 31: whole sign-off of the base with both changes, PASS
==========================================================

In a clean checkout of commit e4aa4f3, ``make signoff-eco THREADS=6
SIGNOFF_THREADS=12 RECORD=--record`` rebuilt the base from synthesis, applied
ECO 1 and then ECO 2 by script, with the slew rounds of the ECO 2 script that
followed run 30, ran the revision's own checks and rebuilt its hand-off
views, and then ran the whole ``signoff run signoff/bfjd_eco.toml``. The
build and the project's checks took about 10 minutes and the sign-off 62, of
which the DRC deck took 3,688 s. Commit e4aa4f3 differs from 5c1cbfb, whose
views the layout reproduced, only by the record of run 30. A first start of
this run, on commit 5c1cbfb, was cut off by a machine stop after every check
through routing had passed and while LVS and DRC were running, and left no
report.

The project's checks passed first::

    PASS clock skew: core_clk at ss, 21333 registers, spread 0.287 ns (limit 0.700 ns)
    PASS clock skew: core_clk at ff, 21333 registers, spread 0.157 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 4.007 ns at ss over 48 pins (at least 3.000 ns), at u_task_cholesky.lane_op[236]$_DFF_PP0_/D
    SCAN SHIFT PASS
    FOUR STATE PASS

and the sign-off command ended::

    PASS  frozen       5 of 5 items passed, 730 s
    PASS  gatesim      24 of 24 items passed, 862 s
    PASS  rtl          6 of 6 items passed, 1156 s
    PASS  clocks       16 of 16 items passed, 1250 s
    PASS  ir           2 of 2 items passed, 1314 s
    PASS  routing      5 of 5 items passed, 1514 s
    PASS  lvs          11 of 11 items passed, 2413 s
    PASS  drc          3 of 3 items passed, 3688 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfjd_eco: 31 passed; not applicable: levels, faults, record

The electrical check that failed in run 30 passed at every corner and mode:
the worst slew at ss is now ``u_df_buffer.u_df2.u_sram/addr0[2]`` at 1.04 ns,
a base net, and no pin of the change's nets is over 1.5 ns. The goals read
130 cells added (at most 150) and 1 moved (at most 500), with 3 resized and
387 nets rerouted; the script counts 140 added, the difference being the 10
antenna diodes of its routing, which sign-off does not count. The frozen check found no change to
the clock tree, ports, pins or outline against the first change's database
beyond the 19 new flops listed in the configuration. Equivalence and the
register comparison proved the final netlist against the RTL patched by both
changes (21,690 registers), and the 12 bench runs passed on the synthesized
and the final netlists from three random starts and from all ones. The
recorded figures are in ``runs/signoff.csv``.

The picture (``make eco-picture``, from this run's layout) shows the cells
that each change added or resized, over the macros and the rows with the
wiring left out: the first change's 131 in green and the second's 143 in
yellow.

.. image:: 31_eco_cells.png
   :width: 600

1 Figures
=========

The table gives the figures of this run beside those of the first change
alone (run 29), the database that ECO 2 was applied to.

=================================  ======================  ======================
Figure                             With ECO 1 (run 29)     With both (run 31)
=================================  ======================  ======================
Setup slack at ss, func            +0.203 ns               +0.192 ns
Hold slack at ff, func and shift   +0.076, +0.081 ns       +0.061, +0.082 ns
Port register offset, core_clk     0.130 ns                0.133 ns
Clock slew at tt                   110.86 ps               148.68 ps
IR drop, VDD and VSS               0.492%, 0.460%          0.492%, 0.460%
Power on the workload              142.5 mW                142.6 mW
Cells added, moved, resized        102, 4, 29              130, 1, 3 (sign-off's count)
Nets rerouted                      287                     387
Line and branch coverage           98.68%, 97.52%          98.72%, 97.61%
Mutants, all and control           30 of 30, 17 of 20      30 of 30, 17 of 20
Symbol MSE, zero forcing, MMSE                             0.2512, 0.2286
DRC markers, LVS                   0, clean                0, clean
=================================  ======================  ======================

The worst setup path is still the first change's correction, from
``u_combiner.stage3_shift[2]`` to ``u_combiner.word_data[24]``. The worst
hold at ff is new: ``axil_wdata[2]`` to ``eco2_noise_flop_2/D``, the
noise-variance register of the second change, at +0.061 ns. The clock slew
at tt is that of ``eco2_copy_flop_3/CLK``, 1.3 ps inside the limit of 150 ps:
the eight copy flops hang on existing ``core_clk`` leaf nets, as the frozen
clock tree requires, and that one stands about 90 um from its leaf buffer.

2 Not checked
=============

As in runs 25 and 29: density in the DRC deck, the insides of the SRAM
macros, and the macros' power, which counts at the specification's 5 and 3
mW. The stalled symbol stream of finding V7 hangs this revision as it does
the base (``make bench-stall-hang-eco``, outside the sign-off bench runs). The global-route overflow after the ECO's
routing is not reported: the script's log gives 5 tracks over after the
incremental route of the 239 rerouted nets, before the router reroutes the
nets around them, and no figure after that. The diagonal-load check reads the
Cholesky task's load of the diagonal, not the lanes' accumulator operand
where ECO 2 adds its term.
