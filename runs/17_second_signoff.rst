.. -----------------------------------------------------------------------------
.. 17_second_signoff.rst  Second whole sign-off run of the routed block
.. -----------------------------------------------------------------------------

==========================================
Run 17: second whole sign-off of the block
==========================================

``make signoff THREADS=6 RECORD=--record`` rebuilt the block from a clean
checkout of commit 715f3d2 to GDS and ran every check. Synthesis and the
layout stages took 4 minutes and the checks 86, most of it the KLayout DRC
deck (85 minutes), which ran beside the other checks. The run was the first with the power sources at the
strap ends, the module ``u_task_filter`` under ``[[retimed]]``, the clock tree
aimed at 120 ps and the tie-cell padding. The verdict was SIGNOFF FAIL, with
26 checks passed::

    FAIL  clocks       16 of 18 items passed
            fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row ...: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/registers: nothing fails under the pending row bfjd:rtl:registers: remove the row
    OPEN  drc          3 of 4 items passed
            fail rule/npc.2: 4 of 'npc.2 : min. npc spacing, ...' at (279.76, 727.34) ...
    SIGNOFF FAIL bfjd (not signed off): 26 passed; failed: rtl, clocks; open: drc

Both failures are pending rows under which nothing failed any more. The
register comparison proved all 21,892 registers' next states, and the clock
slew at the typical corner was 144.86 ps against 150.

1 Figures
=========

The table compares the main figures with run 16.

=================================  ======================  ======================
Figure                             Run 16                  Run 17
=================================  ======================  ======================
Setup slack at ss, func and shift  +1.053, +2.152 ns       +0.579, +1.201 ns
Hold slack at ff, func and shift   +0.096, +0.099 ns       +0.098, +0.098 ns
Clock skew                         0.528 ns                0.343 ns
Port register offset               0.256 ns                0.115 ns
Clock slew at tt                   164.95 ps (fail)        144.86 ps
core_clk insertion at ss, tt, ff   5.83, 3.23, 2.14 ns     5.06, 2.81, 1.87 ns
IR drop, VDD and VSS               0.036% (all met5 pins)  0.501%, 0.468% (strap ends)
Power on the workload              136.0 mW                145.9 mW
DRC markers                        6 (npc.2)               4 (npc.2)
Register comparison                165 registers differ    all proved
Utilization                        51.8%                   52.3%
=================================  ======================  ======================

The worst drop of both rails, 9.0 mV, lies at ``u_df2`` in the middle of the
macro row, the point farthest from the strap ends. The power rose with the
sharper clock tree. The project's own checks in ``make signoff`` passed:
power sources against the grid (45 VDD and 46 VSS straps), core_clk skew
(0.370 ns at ss, 0.166 ns at ff, limit 0.7 ns), and their failing cases.

2 Causes and fixes
==================

All four DRC markers lie where an ``o21ai_0`` abuts an ``and2_0`` on its left.
Merging the npc shapes of each pair of the 254 cells that the layout uses, in
both row orientations, gave 13 pairs with a notch under 0.27 um: every one has
``conb_1`` on one side or ``and2_0`` on the right. The padding list of the
clock-tree settings now keeps one site left of ``and2_0`` (196 instances) as
well as both sides of ``conb_1``. A scan of the rebuilt final DEF finds none of
the 13 pairs abutting, where the same scan of run 17's DEF finds exactly the
four marked places. The flow's routed timing of the rebuilt layout is +0.245
ns setup at ss and +0.082 ns hold at ff.

The pending rows of the register comparison and the clock slew were removed,
and the DRC row with them, ahead of run 18.

3 Not checked
=============

Density was not checked by the DRC deck. The SRAM macros are black boxes to
DRC and LVS. The power and IR figures rest on the macros' power as the
specification counts it (5 mW and 3 mW), since their Liberty has none.
