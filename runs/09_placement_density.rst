.. -----------------------------------------------------------------------------
.. 09_placement_density.rst  Placement density for global routing
.. -----------------------------------------------------------------------------

============================================
Run 09: placement density for global routing
============================================

The placed layout (``runs/placed.png`` of run 05) left large parts of the band
empty while the lane block under ``u_df2`` and ``u_wgt`` was packed to the
placer's density target of 0.55. Cells take about 30% of the band, so runs 09
and 12 lowered the target to 0.45 and then 0.40 and took each layout through
placement, clock tree and global routing with the reserve of run 08.

.. image:: 09_placed_density_045.png

At 0.45 the cells fill the band from end to end, and the hot region under the
lanes is no longer denser than the rest. Overflow after repair fell to 1,667
and then 1,468 tracks, all of it over the reserve and none over the tracks::

    [INFO GRT-9010] 1357 gcell edges exceed the adjusted capacity by 1468 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1876.8, 496.8) (1904.4, 524.4) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

Placed slack improved with the spread, because the crowded region had forced
detours. The table compares the three densities (global-route figures after
repair, hold at ff, setup at ss).

=========================  ==========  ==========  ==========
Figure                     0.55        0.45        0.40
=========================  ==========  ==========  ==========
Placed WNS (ns)            +0.778      +0.843      +1.002
Overflow over reserve      3,331       1,667       1,468
Overflow over tracks       0           0           0
Tightest area              111%        103%        104%
Setup WNS, TNS (ns)        +0.715, 0   +0.995, 0   +1.108, 0
Hold WNS (ns)              +0.115      +0.116      +0.108
core_clk spread at ss      0.57 ns     0.41 ns     0.53 ns
Area (um2)                 not kept    2,914,009   2,923,850
=========================  ==========  ==========  ==========

Run 12 (0.40) went on to detailed routing, since it had no overflow over the
tracks and timing met with margin. Repair on the global routes added 4,033
hold buffers, most of them on scan paths between neighbouring flops, and
antenna repair 76 diodes. The 1,468 tracks over the reserve stayed in the
region of the per-user task. A later run should read whether the detailed
router's time and violations come from there before the reserve or the
density moves again.
