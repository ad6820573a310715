.. -----------------------------------------------------------------------------
.. 37_signoff_fix.rst     Whole sign-off of the base with the stall fix
.. -----------------------------------------------------------------------------

===========================================================
Run 37: whole sign-off of the base with the stall fix, PASS
===========================================================

In a clean checkout of commit 74f1f8d, ``make signoff-fix SIGNOFF_THREADS=12
RECORD=--record`` rebuilt the base from synthesis to its routed database,
applied the stall fix by ``flow/fix.tcl``, ran the revision's own checks,
rebuilt its hand-off views and then ran the whole ``signoff run
signoff/bfjd_fix.toml``. The layout ran at its pinned 6 threads. The whole
command took 51 minutes, of which the DRC deck took 2,763 s. The commits
after 74f1f8d change no input of this revision: ``eco/fix.patch``,
``flow/fix.tcl``, the constraints and ``views/fix`` are the same at the
commit that records this run.

The project's checks passed first::

    added        13
    moved        26
    resized      48
    removed       3
    Verdict: EQUIVALENT (exit 0) ... mode replace ... boxes, compared at their pins alone: 6
    PASS clock skew: core_clk at ss, 21325 registers, spread 0.269 ns (limit 0.700 ns)
    PASS clock skew: core_clk at ff, 21325 registers, spread 0.130 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 4.033 ns at ss over 48 pins (at least 3.000 ns), at u_task_cholesky.lane_op[236]$_DFF_PP0_/D
    SCAN SHIFT PASS
    FOUR STATE PASS

and the sign-off command ended::

    PASS  bench        15 of 15 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  frozen       5 of 5 items passed, 580 s
    PASS  slack        45 of 45 items passed, 585 s
    PASS  gatesim      22 of 22 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  lvs          11 of 11 items passed, 1664 s
    PASS  drc          3 of 3 items passed, 2763 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfjd_fix: 31 passed; not applicable: levels, faults, record

The bench ran the eleven runs of the patched design file on the RTL, among
them ``stall_hang`` with ``+hold_weights``: ``sym_tready`` held across the
solve of slot 1's DF2 and raised at T_2 + 21,346, inside the window in which
the 1.0 RTL hangs, with ``wgt_tready`` held in slot 1 as well. The same runs
passed on the synthesized and the final netlists from three random starts
and from all ones (gatesim, 22 items). The frozen check found no change to
the clock tree, ports, pins or outline against the routed base. Equivalence
proved all 21,669 registers and 114 outputs of the final netlist equal to
the synthesized netlist of the patched RTL. The recorded figures are in
``runs/signoff.csv``. The picture of the change is that of run 34
(``runs/34_fix_cells.png``), whose layout this run rebuilt.

1 Figures
=========

The table gives the figures of this run beside those of the base (run 25),
the database that the fix was applied to.

=================================  ==================  ==================
Figure                             Base (run 25)       With fix (run 37)
=================================  ==================  ==================
Setup slack at ss, func            +1.056 ns           +0.448 ns
Setup slack at ss, shift           +1.326 ns           +1.326 ns
Hold slack at ff, func and shift   +0.076, +0.081 ns   +0.076, +0.077 ns
Port register offset, core_clk     0.131 ns            0.131 ns
Clock slew at tt                   110.86 ps           110.86 ps
IR drop, VDD                       0.492%              0.492%
Power on the workload              142.5 mW            142.5 mW
Cells added, removed               (start)             13, 3
Cells moved, resized               (start)             26, 48
Nets rerouted                      (start)             201
Coverage, lines and branches       98.68%, 97.52%      98.88%, 97.74%
Mutants, all and control logic     30 of 30, 17 of 20  30 of 30, 17 of 20
=================================  ==================  ==================

The setup slack falls by 0.61 ns because the result valid of each lane now
passes the flush gate before it fans out to the tasks (run 34, section 2).
The shift-mode figure is the recovery of ``core_rst_n``, timed by the reset
ports' functional-period bound. The control-logic mutants that survive are
the base's (94, 104 and 110), each with its own record.

2 Not run
=========

The release bars were not applied (``--record`` and ``--release`` do not
combine). The sweeps of the stall windows ran on the RTL only (run 33), not
on the netlists. The base's figures in the table are those of run 25; the
base was not signed off again here.
