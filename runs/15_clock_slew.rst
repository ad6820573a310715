.. -----------------------------------------------------------------------------
.. 15_clock_slew.rst      Clock pin slew at the typical corner
.. -----------------------------------------------------------------------------

============================================
Run 15: clock pin slew at the typical corner
============================================

Sign-off's clocks, sdc, constrained and exceptions checks ran on the layout of
run 14, and electrical ran again once the configuration named the SRAM pins as
the flat layout does. Electrical (19 items), sdc (23), constrained (19) and
exceptions (3) passed. Clocks passed the trees and every port register window
and failed clock pin slew at the typical corner::

    fail slew/func/tt_025C_1v80: 164.95 ps (at most 150), u_task_user.u_results.hold_re[6][32]$_DFFE_PP_/CLK; 48 of 21666 pins over

The tree builder had aimed its leaves at 163 ps at ss, the libraries' own
pace, which leaves little for the detours that the leaf nets take in the
crowded region of the per-user task (runs 07 to 09 and 12). The tree now aims at
120 ps at ss. It took 2,850 buffers for core_clk in place of 1,713, and
the whole build from the clock tree to GDS ran again by make.

The table compares the two layouts by sign-off's figures.

==================================  ==========  ==========
Figure                              Run 14      Run 15
==================================  ==========  ==========
Clock pin slew at tt (ps)           164.95      144.86
Pins over 150 ps                    48          0
core_clk skew (ns)                  0.528       0.343
Port skew, worst (ns)               0.256       0.115
core_clk mean arrival at ss (ns)    5.833       5.061
cfg_clk mean arrival at ss (ns)     5.517       4.890
Setup WNS at ss, func (ns)          +1.053      +0.579
Hold WNS at ff (ns)                 +0.096      +0.098
Clocks check                        14 of 16    16 of 16
==================================  ==========  ==========

Setup slack fell by 0.47 ns, and the worst path is now a lane's partial
product into its term register (``g_lane[0].u_lane.re_partial_q[2]`` to
``term_re[31]``). Whether the extra leaf buffers spread the lane's logic was
not read. Global routing read 3,902 tracks over the reserve,
all with free tracks, and the detailed router again ended with no violation.

The flow's own figures after extraction were setup +0.436 ns at ss with no
negative slack, hold +0.100 ns at ff, registers of core_clk between 4.72 and
5.09 ns at ss and port registers within 0.073 ns of their mean.

Placement, macros, grid, routing and antenna passed again on this layout, so
with slack, electrical and clocks every check of the layout subset passes. The
layout has 110,595 placed cells, 1,285,389 um2 of cells (52.3%), 6.88 m of
wire and no router violation.

Not run on this layout: drc, lvs, power, ir and the rest of the whole
sign-off. SRAM paths rest on the typical view and are estimates.
