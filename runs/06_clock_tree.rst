.. -----------------------------------------------------------------------------
.. 06_clock_tree.rst      First clock trees and repair at two corners
.. -----------------------------------------------------------------------------

===================================================
Run 06: first clock trees and repair at two corners
===================================================

This run takes the placed layout of run 05 (placement density 0.55) through
``flow/cts.tcl``. The trees are built with clock buffers only and a skew bound
of 0.30 ns, and the SDC is then read again so that the port delays follow the
trees' mean arrival. Setup and hold are repaired with the ss and ff Liberty
loaded together, the SRAMs' typical view in both under its 10% derate. The
flow reads ``constraints/flow.sdc``, in which ``scan_en`` and the chain inputs
switch, so that the shift paths get hold repair.

The first build gave core_clk (21,322 sinks, 1,666 buffers) an insertion delay
of 4.6 ns and cfg_clk (344 sinks) one of 1.55 ns::

    [INFO CTS-0901]  Latency 4602.3 - 4642.7 ps, skew 40.5 ps, largest slew at a register 164.2 ps
    [INFO CTS-0901]  Latency 1539.3 - 1563.2 ps, skew 23.9 ps, largest slew at a register 148.6 ps

Paths between the two clocks would then have seen 3 ns of skew. The script now
puts clock buffers ahead of the cfg_clk tree until its mean register arrival,
averaged over both corners, is within 0.08 ns of core_clk's. Matching the
mid-point of the latency report instead left cfg_clk 0.2 ns late at ss,
because clock gates and macro pins widen that report. The stages are legalized
one by one, since 20 buffers at one spot spread out and gain delay.

The tree builder also gives the SRAMs a tree of their own. Their clock pins
are taken off the net for the build and joined to the nearest register leaf
afterwards (``macro_clocks.rpt``). Port 1 clock pins lie on the macros' north
edges, 455 to 846 um from the nearest leaf. Port 1 is held inactive, so only
their slew matters, and no limit was broken.

The table gives the figures after repair, with placement wire estimates.

=======================================  ===========  ===========
Figure                                   ss           ff
=======================================  ===========  ===========
Setup WNS, TNS (ns)                      +1.042, 0    +4.665, 0
Hold WNS (ns)                            +0.315       +0.100
core_clk register arrival (ns)           4.60 - 4.83  1.79 - 1.92
core_clk less cfg_clk mean arrival (ns)   -0.004       +0.098
Port registers, worst offset from mean   0.059        0.040
=======================================  ===========  ===========

The repair added 846 buffers for setup and 548 for hold, with 19 delay stages
on cfg_clk. Area was 2,881,654 um2 (51%). The worst setup path before repair
ran from ``scan_en`` into a scan enable (-1.63 ns), which the repair buffered.
``report_clock_skew`` reads 3.6 ns for core_clk because it pairs registers
with the clock gates' own clock pins, which the tree reaches 3 ns earlier.

Each of the four unread byte-offset address inputs was listed as an
unconstrained endpoint once its input delay named a reference pin, which the
flow's check stops at. ``flow.sdc`` gives them their clock alone.
