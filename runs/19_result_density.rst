.. -----------------------------------------------------------------------------
.. 19_result_density.rst  Lower density over the per-user results
.. -----------------------------------------------------------------------------

=================================================
Run 19: lower density over the per-user results
=================================================

Global routing of run 18 ended 3,902 tracks over the reserve after repair,
all of it with free tracks, while the detailed router ended clean. For the
late changes, which are routed incrementally, the global router's picture of
the layout has to agree with the detailed router's, so the overflow has to go.

1 Cause
=======

Counted from the congestion report of run 18, 3,536 of the 3,902 tracks lie
between x = 1,750 and 2,000 um and y = 400 and 850 um, under ``u_df2``, and
3,236 of them are on horizontal edges. The nets named there are the 640
result registers ``u_task_user.u_results.hold_re`` and ``hold_im``, the
unnamed gates that follow them and the buffers of the repairs. Traced through
the netlist, the registers drive 4,787 gates up to the next registers, which
are ``u_normalize.v_re`` and ``v_im`` (256) and the first stage of the
rounding (``s1_re``, ``s1_im``). This is the normalize step, which shifts all
eight complex results in one cycle. Its gates sat between x = 1,600 and 2,000
um, between the lane result registers (x = 1,135 to 1,730 um) and the
normalize outputs (x = 2,013 to 2,178 um), so the whole 640-bit word crosses
the cluster from west to east.

The cells there were no denser than elsewhere (``runs/18_congestion.png``),
but they carry more wire. Read off the routed layout of run 18 per gcell of
6.9 um, the detailed router used these shares of the tracks:

==========================  ========  ========  ========  ========
Region                      met1      met2      met3      met4
==========================  ========  ========  ========  ========
x 1,700 to 2,000, y 400+    43.2%     50.7%     64.7%     49.7%
Band, x 300 to 4,400        20.1%     27.1%     34.0%     16.6%
==========================  ========  ========  ========  ========

In the same columns the horizontal wire came to 15.5 tracks a gcell above
y = 400 um and 10.5 below it, and about 10 in the columns on either side. The
cluster thus needs about 1.5 times the band's horizontal wiring per cell, and
most of its nets are local (half the overflow weight is on nets under 113 um
wide). Local wiring per gcell falls with the square root of the area it
spreads over, so the cluster needs about twice its area, or a density of
0.22 where the band has 0.40.

2 Change
========

After the first global placement the flow takes the bounding box of the
result registers (``RESULT_REGISTERS`` in ``flow/settings/place.tcl``) and
puts a placement blockage with a maximum density over it, so that the cells
there are held to ``RESULT_DENSITY`` = 0.22. Placement then goes on
incrementally, and the scan chains are stitched afterwards. In OpenROAD's
placer a blockage's maximum density is the share of the area open to cells,
which it then fills to its own target, so the blockage gets 55% (0.22 / 0.40).
A trial with 22% gave a density of 0.09 in the box. The legalizer takes such
a blockage for a hard one (DPL-0033 on the taps under it in the first run), so
the blockage is removed once global placement is done.

3 Results
=========

The run was ``make grt THREADS=4`` in a build folder of its own. Run 18 ran at
8 threads, and its flow gives other routes at 4, so the base was routed again
at 4 threads for a like comparison. Slacks are the global-route stage's
(``grt/slack.rpt``), setup at ss and hold at ff.

The table compares the two.

==================================  ============  ============  ============
Figure                              Run 18        Run 18 at 4   Run 19
==================================  ============  ============  ============
Box held to 0.22 (um)                                           x 1,698 to 2,049, y 440 to 905
Placed WNS (ns)                     +0.853        +0.853        +1.747
Overflow, first routes (tracks)     3,968         4,028         2,882
Overflow after repair (tracks)      3,902         3,836         1,913
Overflow over the tracks            0             0             0
Tightest area                       113%          113%          105%
core_clk setup before repair (ns)   -0.471        -0.754        +0.274
core_clk setup after repair (ns)    +0.330        +0.284        +1.180
core_clk hold at ff (ns)            +0.109        +0.111        +0.102
Hold buffers at global route        4,083         4,008         3,468
core_clk registers at ss (ns)       4.95 to 5.40  4.95 to 5.42  4.66 to 5.18
Design area (um2)                   2,965,527     2,947,886     2,943,429
==================================  ============  ============  ============

Overflow of the first routes by layer fell on met1 (2,395 to 1,190 tracks)
and stayed on met2 (664 to 719) and met3 (946 to 910). Setup slack rose by
0.9 ns, because the normalize paths, which were the worst before repair in
run 18, no longer run through a crowded region.

.. image:: 19_congestion.png
   :width: 600

The picture (``make congestion-picture``) shows each overflowing gcell edge
as a marker over the placement density. The remaining overflow lies on the
rim of the box, where the cells pushed out of it stand at 0.40, and to the
south-west of it towards the lane accumulators. The picture of run 18 is
``18_congestion.png``.

Not run: detailed routing, the final layout and sign-off, since overflow
remained. SRAM paths rest on the typical view and are estimates.
