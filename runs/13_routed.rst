.. -----------------------------------------------------------------------------
.. 13_routed.rst          First routed layout and its sign-off subset
.. -----------------------------------------------------------------------------

===============================================
Run 13: first routed layout and sign-off subset
===============================================

This run routes the global routes of run 12 (placement density 0.40) in
detail on met1 to met4, places fill and streams the GDS. The router ended with
no violation after six passes, 20 s of wall time at 8 threads. Its antenna
step then added 1,204 jumpers and 87 diodes, and ``check_antennas`` found
nothing::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 6608272 um.
    Total number of vias = 1020352.
    [INFO ANT-0002] Found 0 net violations.

The first timing report after extraction showed the slack of run 12 again,
because extracted parasitics reach the timer only through a SPEF file. The
stage now writes ``bfjd.spef`` and reads it back before it reports.

The sign-off subset (slack, electrical, placement, macros, grid, routing,
antenna) ran on this layout in 20 minutes. Six checks passed and one could not
run. The table gives its figures with the flow's own extraction beside them.

==================================  ==============  ==============
Figure                              Flow            Sign-off
==================================  ==============  ==============
Setup WNS at ss, func (ns)          +1.187          +1.138
Hold WNS at ff, func (ns)           +0.095          +0.081
Setup, hold at ss, shift (ns)       not reported    +2.525, +0.440
Hold WNS at ff, shift (ns)          not reported    +0.081
core_clk registers at ss (ns)       4.79 - 5.18     not reported
Port registers, worst offset (ns)   0.161 (ss)      not reported
Router violations                   0               0
Antenna violations                  0               0
Cell area, utilization              not reported    1,243,615 um2, 51.6%
==================================  ==============  ==============

Sign-off's electrical check stopped before it judged anything::

    ERROR electrical   0 of 1 items passed, 592 s
            error run: [[timing.macro_pin]] */u_sram/addr0* matches no macro or pad pin (INSTANCE/PIN)

The layout is flat, so an SRAM pin is named ``u_cov.u_sram/addr0[0]``, with no
hierarchy separator before ``u_sram``. The three patterns of that entry in the
sign-off configuration need ``*u_sram/...`` in place of ``*/u_sram/...``. A bare
check of a 400 um strip with the router's checker in OpenROAD listed 47
spacing markers on li1 and met1 beside pin vias. Sign-off's routing check,
which leaves out the checker's false markers, counted none.

Not run here: drc, lvs, power, ir, clocks, sdc and the other checks of the
whole sign-off. SRAM paths rest on the typical view and are estimates.
