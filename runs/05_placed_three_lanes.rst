.. -----------------------------------------------------------------------------
.. 05_placed_three_lanes.rst  Placed layout with three lanes
.. -----------------------------------------------------------------------------

======================================
Run 05: placed layout with three lanes
======================================

This run takes the RTL with three lanes through synthesis, floorplan, power
grid, scan swap and placement, then the equivalence check and the floorplan
check. It took 68 s of wall time for the layout stages and 35 s for the proof,
at 8 threads.

.. image:: placed.png

The table lists its figures.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Synthesized cells                93,650 (21,666 registers)
Standard cell area               991,745 um2
Die                              4,521.8 x 1,282.2 um
Core                             4,501.6 x 1,259.4 um, 3.57:1
Starting utilization             46.0% (cells and macros over core)
Placed utilization               50.3% (taps, buffers and repair included)
Placed instances                 154,860, of them 53,627 taps
Scan chains                      16 on core_clk (1,332 or 1,333 flops), 1 on cfg_clk (344)
Setup WNS, TNS at ss             +0.778 ns, 0
Hold at ss                       +0.296 ns
Equivalence with the RTL         equal, 35 s
Floorplan check                  PASS
===============================  ==========================================

Slack is taken with ideal clocks, placement wire estimates and the slow Liberty
only. The worst path ends in a lane's product register::

    g_lane[1].u_lane.term_im[22]$_DFF_P_/D   11.96   11.18    0.78 (MET)

Not run yet: clock tree, routing, extraction, the fast corner and sign-off's
whole run. Early sign-off fails on its sdc check until the sign-off
configuration gives drivers and loads for the ports that the locked limits
leave out (run 03). The SRAM timing rests on their typical-only view and is an
estimate.
