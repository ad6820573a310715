.. -----------------------------------------------------------------------------
.. 02_row_ends.rst        Where the core's extra width goes
.. -----------------------------------------------------------------------------

==================================
Run 02: where the extra width goes
==================================

With the larger netlist the core is about 420 um wider than the macro row with
its nominal gaps (45 um port-0 gaps, 15 um tie gaps and ends). The first placed
run put the whole difference into the three port-0 gaps::

    port_gap_um     185.93
    placed: wns worst slack max 1.041 tns tns max 0.000 hold worst slack min 0.343

Each port-0 gap carries a soft blockage from the core top down into the band, so
three channels of 186 x 437 um were kept free of cells in global placement. The
extra width now goes to the two ends of the row, where it makes full-height room
beside the band for the antenna front end in the west and the register and
symbol ports in the east. Port-0 gaps stay at 45 um and tie gaps at 15 um. Ends
wider than 20 um carry no blockage.

The table gives the row before and after the change.

====================  ==========  ==========
Figure                Before      After
====================  ==========  ==========
Port-0 gaps (um)      185.93      45.0
Tie gaps (um)         15.0        15.0
Row ends (um)         15.0        226.4
Placed WNS (ns)       1.041       1.351
====================  ==========  ==========

Slack is taken with ideal clocks at the slow corner, before the clock tree.
