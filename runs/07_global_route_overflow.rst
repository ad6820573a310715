.. -----------------------------------------------------------------------------
.. 07_global_route_overflow.rst  Overflow of the first global routes
.. -----------------------------------------------------------------------------

===========================================
Run 07: overflow of the first global routes
===========================================

Runs 07 and 08 route the clock tree layout of run 06 globally on met1 to met4.
Run 07 held back 60, 45, 20 and 15% of the tracks of met1 to met4 for the
detailed router. It ended with 13,060 tracks of overflow, most of them on the
two horizontal layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            463180        202126           43.64%             4 /  0 / 6900
    met2            606691        242972           40.05%             0 /  3 / 1747
    met3            590364        286838           48.59%             2 /  0 / 4305
    met4            625756        112854           18.03%             0 /  1 / 108
    [INFO GRT-9011] Tightest area (2056.2, 552.0) (2083.8, 579.6) um: 100% of what detailed routing can fill

Counted along the block, 10,600 of the 12,700 tracks in the congestion report
lie between x = 1,500 and 2,250 um, under ``u_df2`` and ``u_wgt``, where the
lanes and the per-user task stand. The nets named there are mostly the result
registers of ``u_task_user.u_results`` and the unnamed nets around them. The
block is 3.5 times wider than tall, and signals may use only met1 and met3
for horizontal wires, so this region runs short of horizontal tracks while
met4 is 18% used.

Run 08 held back 45, 35, 10 and 10%, the values that routed a flat block with
six SRAMs on this kit before. Overflow fell to 4,148 tracks. In both runs every
overflowing edge still had free tracks (GRT-9010), so the overflow is counted
against the reserve. The tightest area rose to 111% of what the detailed
router can fill, though, so a smaller reserve does not make room where the
lanes are packed, and the next step spreads the cells (run 09).

The table compares the two runs.

========================  ===========  ===========
Figure                    Run 07       Run 08
========================  ===========  ===========
Reserve met1 to met4 (%)  60/45/20/15  45/35/10/10
Overflow (tracks)         13,060       4,148
After repair (tracks)     12,661       3,331
Tightest area             100%         111%
Setup WNS after repair    +0.348 ns    +0.715 ns
Hold WNS at ff            +0.121 ns    +0.115 ns
core_clk spread at ss     0.67 ns      0.57 ns
========================  ===========  ===========

In run 07 the core_clk tree also came out 0.63 ns slower on global routes than
on placement estimates, and its registers spread over 0.67 ns at ss, against
0.23 ns after the tree was built. Detoured clock wires in the crowded region
account for part of it.
