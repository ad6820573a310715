.. -----------------------------------------------------------------------------
.. 01_floorplan_rows.rst  First floorplan of the full RTL
.. -----------------------------------------------------------------------------

=======================================
Run 01: first floorplan of the full RTL
=======================================

The first synthesis of the full RTL (four lanes) gave 103,631 cells and
1,098,814 um2 of standard cells beside 1,613,405 um2 of macros, twice the cell
area that the plan assumed. At 45% utilization and 3.5:1 the core came to about
4,590 x 1,312 um. The floorplan stopped::

    Error: floorplan.tcl, 116 floorplan: no row boundary near the core top meets the macro grid

The core top is a row boundary, and the macros' top edges sit on it, so the top
must lie 0.8 um above a multiple of 6.9 um. Row boundaries step by 2.72 um, and
their residue against 6.9 um drops by 0.2 um every five rows, so boundaries
within the tolerance come in clusters about 35 rows apart. The search looked only
8 rows either side of the target height.

The search now covers 30 rows either side, with a tolerance of 0.35 um. The width
keeps the value that area and aspect ratio give, so the height step is shared
between aspect ratio and utilization instead of falling on the aspect ratio
alone.

The table compares the outline before and after the change, on the netlist of
run 05.

=======================  ===================  ===================
Figure                   Width from area      Width from aspect
=======================  ===================  ===================
Core (um)                4,597.2 x 1,259.4    4,501.6 x 1,259.4
Width over height        3.650                3.574
Starting utilization     45.0%                46.0%
Macro top residue (um)   0.64                 0.64
=======================  ===================  ===================

Routing was not run, so whether 0.64 um routes as cleanly as 0.8 um is not yet
shown.
