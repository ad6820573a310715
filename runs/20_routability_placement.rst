.. -----------------------------------------------------------------------------
.. 20_routability_placement.rst  Placement aware of the routing reserve
.. -----------------------------------------------------------------------------

===============================================
Run 20: placement aware of the routing reserve
===============================================

Run 19 left 1,913 tracks over the reserve, 1,800 of them within about 350 um
of the box held to a density of 0.22, along its rim and south-west of it.
The placer's own routing estimate had ended run 19 with its worst 1% of gcells
at 1.14 of its target, while global routing found edges up to 1.4 times their
capacity. The placer was not given the reserve that global routing holds back
(45, 35, 10 and 10% of met1 to met4), so this run gave it the same reserve and
let the timing-driven placement swell the cells where its global routes
overflow, with the density elsewhere capped at 0.50. The box of run 19 stayed.

The change, since taken back, set ``set_global_routing_layer_adjustment`` from
``flow/settings/route.tcl`` before the first placement and added
``-routability_driven -routability_max_density 0.50`` to the timing-driven
placement. The run was ``make grt THREADS=4`` in a build folder of its own.

1 Results
=========

The placer's estimate hardly moved with the reserve: its worst 1% of gcells
read 1.06 of the target, so it swelled no cell and kept the density at 0.40
(GPL-0079), and the cell area grew by the repairs alone (+3.6%). The reserve
did change the first placement, though, and the box of the result registers
came out 40% smaller in y (x 1,675 to 2,016, y 525 to 849 um), so more of the
cluster stood outside it at 0.40.

The table compares the run with run 19 (global-route stage, setup at ss,
hold at ff).

==================================  ============  ============
Figure                              Run 19        Run 20
==================================  ============  ============
Placed WNS (ns)                     +1.747        +0.659
Overflow, first routes (tracks)     2,882         3,025
Overflow after repair (tracks)      1,913         2,975
Tightest area                       105%          110%
core_clk setup after repair (ns)    +1.180        +0.329
core_clk hold at ff (ns)            +0.102        +0.121
core_clk registers at ss (ns)       4.66 to 5.18  5.55 to 6.15
Port registers, worst offset (ns)   0.108         0.202
==================================  ============  ============

.. image:: 20_congestion.png
   :width: 600

The attempt failed. The placer's routing estimate does not see what the
global router sees in this region, so routability-driven placement cannot
cure it, and a box taken from the first placement is only as good as that
placement. The change was taken back.

Not run: detailed routing, the final layout and sign-off. SRAM paths rest on
the typical view and are estimates.
