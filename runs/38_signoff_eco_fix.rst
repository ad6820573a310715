.. -----------------------------------------------------------------------------
.. 38_signoff_eco_fix.rst Whole sign-off of both changes with the stall fix
.. -----------------------------------------------------------------------------

=================================================================
Run 38: whole sign-off of both changes with the stall fix, PASS
=================================================================

In a clean checkout of commit b524018, ``make signoff-eco-fix
SIGNOFF_THREADS=12 RECORD=--record`` rebuilt the base, applied ECO 1, ECO 2
and the stall fix by script, repaired the second change's operand select
(``flow/operand_repair.tcl``), ran the revision's own checks, rebuilt its
hand-off views and then ran the whole ``signoff run
signoff/bfjd_eco_fix.toml``. The layout ran at its pinned 6 threads. The
whole command took 60 minutes, of which the DRC deck took 3,090 s. The
commits after b524018 change no input of this revision.

The project's checks passed first::

    worst clock pin slew at tt 156.45 ps on eco2_copy_flop_3/CLK (core_clk), limit 150 ps, margin -6.45 ps
    worst clock pin slew at tt 108.55 ps on u_sym_tx.symbols[0][16]$_DFFE_PP_/CLK (core_clk), limit 150 ps, margin 41.45 ps
    PASS clock skew: core_clk at ss, 21336 registers, spread 0.270 ns (limit 0.700 ns)
    PASS clock skew: core_clk at ff, 21336 registers, spread 0.133 ns (limit 0.700 ns)
    PASS lane operand: worst setup slack 1.363 ns at ss over 24 pins (at least 1.100 ns), at eco2_lane_operand_2_13/X
    SCAN SHIFT PASS
    FOUR STATE PASS

The first slew line reads the layout with both changes before the fix, the
second the result (``make eco-fix-clock-slew``). The sign-off command ended::

    PASS  bench        16 of 16 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  frozen       5 of 5 items passed, 564 s
    PASS  electrical   19 of 19 items passed, 638 s
    PASS  slack        45 of 45 items passed, 647 s
    PASS  gatesim      24 of 24 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  clocks       16 of 16 items passed, 1037 s
    PASS  lvs          11 of 11 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 3090 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfjd_eco_fix: 31 passed; not applicable: levels, faults, record

The bench ran the twelve runs of the patched design file, among them
``stall_hang`` with ``+hold_weights`` and ``noise``, on the RTL, and on the
synthesized and final netlists from three random starts and from all ones.
The frozen check found no change to the clock tree, ports, pins or outline
against the layout with both changes, beyond the flops that the
configuration lists. The goals read 26 cells added (at most 150) and 31
moved (at most 500), with 32 resized and 260 nets rerouted. The clock slew
at tt, 148.68 ps at ``eco2_copy_flop_3/CLK`` in run 31, is 110.86 ps at a
flop of the base that no change touches. The recorded figures are in
``runs/signoff.csv``. The picture of the change is that of run 34
(``runs/34_fix_cells.png``); the operand repair of run 36 adds six buffers
beside the lanes' control flops.

1 Figures
=========

The table gives the figures of this run beside those of the layout with both
changes (run 31), the database that the fix was applied to.

=================================  ======================  ======================
Figure                             With both (run 31)      With fix (run 38)
=================================  ======================  ======================
Setup slack at ss, func            +0.192 ns               +0.196 ns
Setup slack at ss, shift           +0.690 ns (run 35)      +0.223 ns
Hold slack at ff, func and shift   +0.061, +0.082 ns       +0.061, +0.075 ns
Port register offset, core_clk     0.133 ns                0.133 ns
Clock slew at tt                   148.68 ps               110.86 ps
IR drop, VDD and VSS               0.492%, 0.460%          0.492%, 0.460%
Power on the workload              142.6 mW                142.6 mW
Cells added, moved, resized        (start)                 26, 31, 32
Nets rerouted                      (start)                 260
Lane operand at ss (own check)     0.289 ns (run 35)       1.363 ns
Coverage, lines and branches       98.72%, 97.61%          98.88%, 97.77%
Mutants, all and control logic     30 of 30, 17 of 20      30 of 30, 17 of 20
=================================  ======================  ======================

The shift-mode figure is the recovery of ``core_rst_n`` at the flops' reset
pins, timed by the reset ports' functional-period bound. It falls from
+0.690 to +0.223 ns, now at ``core_rst_n`` to the reset pin of
``u_task_gram.job[0]``, a flop that no change moved. The path was not
traced further, so which touched net slows it is not known. The shift setup
item is +6.469 ns, from ``cfg_rst_n`` as before.

2 Not run
=========

The release bars were not applied. The stall sweeps ran on the RTL only
(run 33), not on the netlists.
