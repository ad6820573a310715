.. -----------------------------------------------------------------------------
.. 21_routing_reserve.rst  Routing reserve from the detailed router's use
.. -----------------------------------------------------------------------------

======================================================
Run 21: routing reserve from the detailed router's use
======================================================

Run 19 left 1,913 tracks over the reserve, and run 20 showed that the placer
cannot find them. The reserve itself (45, 35, 10 and 10% of the tracks of met1
to met4) was set in run 08 from another block, and never checked against what
the detailed router of this block adds to the global routes. This run measures
that and sets the reserve from it, with the density of run 19 kept.

1 Measurement
=============

The routed layout of run 18 and the guides of its global routes were read per
gcell of 6.9 um. For each layer, the detailed router's wire along the layer's
direction was set against the global routes crossing the gcell, and its via
pads (0.6 um of track each) were added. What the detailed router uses beyond
the global routes is what the reserve has to hold. The met1 tracks count
without the quarter under the rails, which global routing takes out before
the reserve.

The table gives that use as a share of each layer's tracks, under the
per-user results (x = 1,700 to 2,000 um, y = 400 to 840 um) and over the
whole band.

==========  ========  ==================  ==================
Layer       Reserve   Results, mean/p90   Band, mean/p90
==========  ========  ==================  ==================
met1        45%       17% / 28%           12% / 25%
met2        35%       13% / 24%           7% / 17%
met3        10%       7% / 15%            4% / 12%
met4        10%       7% / 20%            5% / 16%
==========  ========  ==================  ==================

Per gcell the wire of the detailed router stays close to the global routes
(met1 0.7 tracks more, met3 0.3 fewer under the results), and the pads on
met1 and met2 make up most of the rest. On met3 and met4 part of the excess
is wire that the detailed router moved off met1 and met2, so each direction
was also counted as a whole. Horizontally (met1 and met3) the reserve was 7.8
tracks a gcell against a use of 5.1 in nine gcells of ten under the results,
and vertically (met2 and met4) 6.0 against 4.1. The old reserve thus covered
about the 99th percentile of that use.

2 Change
========

The reserve in ``flow/settings/route.tcl`` is now 30, 25, 10 and 10%: 5.6
tracks a gcell horizontally and 4.5 vertically, each above the 90th
percentile of the use under the results, with met3 and met4 left as they
were. Placement, the density of run 19 and the clock tree are unchanged, and
the placed layout is the same as in run 19. The run was ``make grt
THREADS=4`` and then ``make route THREADS=4`` in a build folder of its own.

3 Results
=========

Global routing ended 55 tracks over the reserve on 54 gcell edges, 53 of them
one track over, all with free tracks::

    [INFO GRT-9010] 54 gcell edges exceed the adjusted capacity by 55 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1945.8, 496.8) (1973.4, 524.4) um: 105% of what detailed routing can fill; 0.4% of the die is above 100%.

The detailed router ended with no violation after eight rounds (3,893 at its
first, 3,792 in run 18), in 38 s against 18 s, with 0.0% of the wire off the
tracks (6.4% in run 18). Antenna repair added 85 diodes at global route and
91 diodes and 1,329 jumpers in detailed routing, and left none.

The table compares the stages with the base (run 18 at 8 threads, and routed
again at 4) and run 19. Slacks are the flow's own: setup at ss and hold at ff.

=====================================  ============  ============  ============  ============
Figure                                 Run 18        Run 18 at 4   Run 19        Run 21
=====================================  ============  ============  ============  ============
Overflow, first routes (tracks)        3,968         4,028         2,882         57
Overflow after repair (tracks)         3,902         3,836         1,913         55
Tightest area                          113%          113%          105%          105%
Global route, setup (ns)               +0.330        +0.284        +1.180        +0.287
Global route, hold (ns)                +0.109        +0.111        +0.102        +0.102
Routed and extracted, setup (ns)       +0.436                                    +0.938
Routed and extracted, hold (ns)        +0.100                                    +0.107
Router violations                      0                                         0
Wire on met1 to met4 (m)               6.88                                      6.97
core_clk registers at ss, routed (ns)  4.72 to 5.09                              4.37 to 4.82
=====================================  ============  ============  ============  ============

Setup at global route sat at +0.287 ns before repair, and the repair kept it,
since it repairs to a margin of 0. Against run 18 it is 0.043 ns lower there
and 0.50 ns higher once routed and extracted.

The layout was then taken to GDS with ``make final THREADS=4``, which rebuilt
the same global routes, and sign-off's subset ran on it with ``signoff run
signoff/bfjd.toml --only slack,electrical,routing -j 4 --out
build/signoff-grt``::

    PASS  electrical   19 of 19 items passed, 856 s
    PASS  slack        45 of 45 items passed, 857 s
    PASS  routing      5 of 5 items passed, 1350 s
    figures: wire_length_um=6.9662e+06 period_ns=12.82 setup_slack_ns=0.36793 hold_slack_ns=0.099115

Setup slack at ss is +0.787 ns in func (+0.416 in run 18) and +0.368 ns in
shift (+3.347), and hold +0.099 ns (+0.080). The worst path in shift runs from
``core_rst_n``, which shift mode passes around the synchronizer, through a
chain of 37 buffers and a mux to the reset pins of ``u_df_buffer.write_last``,
against its maximum delay of one period (12.71 ns of 13.08). The flow's
stage reports time func alone and do not show it. ``make clock-skew`` gave a core_clk spread of 0.453 ns at ss and
0.162 ns at ff, and ``make diagonal-slack`` 4.801 ns (3.786 in run 18). The
floorplan check passed on the placed layout.

.. image:: 21_congestion.png
   :width: 600

4 What is left
==============

The 55 tracks lie between x = 1,480 and 2,060 um, on the rim of the box held
to 0.22 (its west and south edges and the normalize outputs east of it), with
three edges elsewhere. Each earlier round of the router's rip-up had about
halved the overflow (819, 387, 202, 102, 57 tracks), and the router ended
after its sixth extra round of the hundred allowed, without a message that
says why. Run 19 showed that the rim takes the cells pushed out of the box at
the band's density, so the cluster still needs more room there than a single
box gives. Three attempts were spent, so none was made on that.

Not run on this layout: the rest of sign-off (DRC, LVS, clocks, power, IR,
antenna, placement and the function checks), the scan-shift and four-state
simulations and the equivalence check of the placed netlist. SRAM paths rest
on the typical view and are estimates.
