.. -----------------------------------------------------------------------------
.. 14_rebuilt_by_make.rst  Clean rebuild of the routed layout by make
.. -----------------------------------------------------------------------------

=====================================
Run 14: routed layout rebuilt by make
=====================================

This run rebuilds the block with ``make final`` from synthesis to GDS, with the
RTL in which ``wgt_tlast`` and ``sym_tlast`` reset with their ``tvalid``. The
new flow SDC changes the synthesis stamp, so every stage ran again. Synthesis
gave 93,540 cells. The whole build took about 12 minutes at 5 threads.

.. image:: 14_routed.png

The netlist differs from that of run 13 by the RTL change alone, but the tree
came out five levels deeper (19) and global routing less even. Overflow over
the reserve was 4,131 tracks after repair, again with free tracks on every
edge, and the tightest area read 111% of what the detailed router can fill::

    [INFO GRT-9010] 3173 gcell edges exceed the adjusted capacity by 4131 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1780.2, 676.2) (1807.8, 703.8) um: 111% of what detailed routing can fill; 0.9% of the die is above 100%.

The detailed router still ended with no violation in 20 s. The table gives
the figures of each stage, from the flow's reports (placement estimates,
global routes, then its own extraction) and from sign-off's subset.

==================================  ==========  ==========  ==========  ==========
Figure                              Tree        Global      Routed      Sign-off
==================================  ==========  ==========  ==========  ==========
Setup WNS at ss, TNS (ns)           +0.442, 0   +0.925, 0   +0.961, 0   +1.053
Hold WNS at ss (ns)                 +0.387      +0.447      +0.424      +0.429
Hold WNS at ff (ns)                 +0.100      +0.123      +0.094      +0.096
Hold WNS at ff, shift (ns)          in the SDC  in the SDC  in the SDC  +0.099
core_clk register spread, ss (ns)   0.14        0.50        0.46
core_clk register spread, ff (ns)   0.12        0.23        0.20
Port registers, worst offset (ns)   0.077       0.275       0.251
core_clk less cfg_clk mean, ss      +0.015      +0.224      +0.082
core_clk less cfg_clk mean, ff      +0.117      +0.205      +0.146
Hold buffers added                  1,801       3,661
Diodes, jumpers                                 99, 0       133, 1,374
Design area (um2)                   2,901,688   2,935,266
==================================  ==========  ==========  ==========  ==========

Sign-off's subset on this layout passed placement, grid, antenna, macros, slack
(45 items) and routing, with 109,773 placed cells, 1,255,186 um2 of cells
(51.8%), 6.87 m of wire and no router violation. Electrical failed to run on
the old SRAM pin names, as in run 13. Once the configuration named them as the
flat layout does, it passed 19 of 19 on this layout (run 15).

The tree's skew grows from 0.14 to about 0.46 ns at ss between placement
estimates and routed wires, and the port registers move to 0.25 ns from their
mean, inside the 0.35 ns that the plan allows. ``report_clock_skew`` gives
3.97 ns for core_clk because it pairs registers with the clock gates' pins.

The placed layout of this run fails the floorplan check in CI::

    FAIL scan: chain 7 g_lane[0].u_lane.operand_align[1][31]$_DFF_P_/SCD is driven by None, not ('g_lane[1].u_lane.result_re[7]$_DFFE_PP_', 'Q')

The chain is whole: placement's setup repair put a ``bufinv_8`` and an
``inv_2`` between ``result_re[7]`` and the next scan input. The check takes
every ``sky130_fd_sc_hd__buf*`` cell for a non-inverting buffer with output X,
so it loses the path at ``bufinv``, which inverts and drives Y. The check's
buffer and inverter patterns need ``bufinv`` among the inverters.

Not run: drc, lvs, power, ir, clocks, sdc and the rest of the whole sign-off.
SRAM paths rest on the typical view and are estimates.
