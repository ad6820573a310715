.. -----------------------------------------------------------------------------
.. integration.rst        Chip integration notes of the bfjd macro
.. -----------------------------------------------------------------------------

==============================
Aytosa-BFJD integration notes
==============================

1 Macro
=======

``bfjd`` is delivered as one hard macro in sky130hd. The chip places three
copies, one per carrier, each with its own clocks, resets and AXI4-Lite slave.
The die is 4,521.80 x 1,282.24 um (5.798 mm2) with its origin at the lower
left corner. The six SRAM macros stand in a row along the north edge, and the
logic fills the band below them.

The block uses met1 to met4 for its signals and met5 only for its supply
straps. The abstract blocks met1 to met4 over the whole die, so the chip routes
nothing across the block. Met5 over the block is the chip's own grid, which
the block's straps continue.

2 Views
=======

``make views`` writes the hand-off views from the final layout. The table
lists them. The abstract, the timing models and the constraints are also
committed in ``views/``, and the sign-off run compares them with the ones it
builds.

=========================  ======================================================
File                       Content
=========================  ======================================================
``bfjd.gds``               layout, cells and SRAM macros merged
``bfjd.lef``               abstract with pins, antenna data and the met5 straps
``bfjd.v``                 final netlist, without tap and fill cells
``bfjd.spef``              parasitics of the routed signal nets
``bfjd_ss_100C_1v60.lib``  timing model at ss, 1.60 V, 100 C
``bfjd_tt_025C_1v80.lib``  timing model at tt, 1.80 V, 25 C
``bfjd_ff_n40C_1v95.lib``  timing model at ff, 1.95 V, -40 C
``bfjd_func.sdc``          functional mode constraints, written out whole
``bfjd_shift.sdc``         scan shift constraints, written out whole
=========================  ======================================================

Each timing model comes from a session that loads only its own corner, with
propagated clocks and the routed parasitics. The models include the clock
insertion delay of section 4 in every arc, and carry no port driver, because
their tables take the input slew. They are written with the block's on-chip
variation derates (5% on cells and nets, 10% on the SRAM macros, which have a
typical view only), so a chip run must not derate the models' arcs again.

3 Power
=======

The block has one supply pair, ``VDD`` (1.8 V nominal) and ``VSS``. Its supply
pins are horizontal met5 straps, 3.2 um wide, across the whole die width.
``VSS`` straps are centred at y = 17.78 + 27.6 k um (k = 0 to 45) and ``VDD``
straps at y = 31.58 + 27.6 k um (k = 0 to 44). The chip's met5 grid is assumed
to have the same widths and positions, so that it continues the straps at the
west and east die edges. The block's grid below them has met1 rails and
vertical met4 straps (1.6 um at 27.6 um pitch). The SRAM rings are reached
only from the met5 straps above them.

Sign-off feeds each strap at both of its ends (``signoff/bfjd.sources.toml``,
written by ``scripts/power_sources.py`` from the grid). The block's static
drop is held to 3% of the supply on each rail, counting 5 mW for each 512 x 32
macro and 3 mW for the 256 x 32 macro. The chip's grid budget must leave the
block that 3%. The table gives the figures of the latest whole sign-off run.

=====================================  ==========================================
Figure (run 25)                        Value
=====================================  ==========================================
Power on the workload at tt            142.5 mW, 52.6 mW of it the SRAM macros
Clock tree power                       36.1 mW
Leakage                                0.10 mW
Static drop, VDD                       0.492% (8.86 mV) at ``u_df2``
Static drop, VSS                       0.460% (8.28 mV) at ``u_df2``
=====================================  ==========================================

The workload is the testbench run ``workload`` at 12.82 ns and 25.64 ns. The
worst drop of both rails lies at ``u_df2`` in the middle of the macro row,
the point farthest from the strap ends.

4 Clocks, resets and test
=========================

``core_clk`` runs at 78 MHz (12.82 ns). ``cfg_clk`` is ``core_clk`` divided by
two at the chip level with rising edges aligned, and the block times every
path between them as synchronous. Each input and output budget counts from the
mean clock arrival at the block's port registers, so the chip must see the
same arrival at the clock pins. The table gives the mean insertion delay of
each clock at the block's registers.

========  ==========  ==========  ==========
Clock     ss          tt          ff
========  ==========  ==========  ==========
core_clk  4.752 ns    2.643 ns    1.757 ns
cfg_clk   4.721 ns    2.580 ns    1.713 ns
========  ==========  ==========  ==========

The figures are sign-off's mean arrivals at the port registers in run 25.
The port registers of each clock lie within 0.131 ns of their mean at every
corner.

Each reset is asserted asynchronously and released by a two-flop synchronizer
in the block, so the chip may release it at any time. The interface
description, section 4, gives the outcome of each reset alone.

For test, ``test_mode`` opens the clock gates and bypasses both reset
synchronizers to their ports, and ``scan_en`` selects the chains. There are 17
chains (``scan_in[16:0]`` to ``scan_out[16:0]``), 16 on ``core_clk`` and one on
``cfg_clk``, shifted with both clocks at 20 MHz with rising edges aligned. In
functional operation ``scan_en``, ``test_mode`` and ``scan_in`` must be held
low.

5 Pins
======

Pins follow the data flow. The table gives each group's edge and layer.

================================================  =====  =====
Pins                                              Edge   Layer
================================================  =====  =====
``ant_``                                          west   met3
``chest_``, over the gap west of ``u_wgt``        north  met2
``wgt_``, under ``u_wgt``                         south  met2
``core_clk``, ``core_rst_n``, at the centre       south  met2
``sym_``, ``axil_``, ``scan_``, ``cfg_clk``,      east   met3
``cfg_rst_n``, ``test_mode``
================================================  =====  =====

The port budgets of the specification, section 11, assume a ``buf_2`` driver
and 20 fF of load at each pin.

6 Revisions
===========

The block is handed over in the revisions of the specification, section 12:
the frozen base, the base with the first late change and the base with both.
Each is built by its own make target from the base's routed database and has
its own sign-off configuration (``signoff/bfjd.toml``, ``bfjd_eco1.toml`` and
``bfjd_eco.toml``). The interface description, section 7, gives what differs
at the ports and registers: the first change rounds the beam chips half to
even, and the second adds ``NOISE_VARIANCE`` at AXI4-Lite address 0x014.

The outline, the pins, the power grid, the macros and the clock buffers are
the same in all three, so the abstract LEF is equal. The timing models
differ, and with both changes the constraints name another ``cfg_clk``
register as the reference pin of the AXI4-Lite port budgets, whose values
are unchanged. ``make
views-eco1`` and ``make views-eco`` write each revision's views into its
``handoff`` folder, and ``views/eco1/`` and ``views/eco/`` hold the committed
copies. The second change adds 8 flops to the ``cfg_clk`` chain (352 flops)
and 11 to ``core_clk`` chains 1, 2, 4 and 11, so its scan-chain list differs.

The table gives sign-off's figures of each revision, each from a whole
sign-off run from a clean checkout (runs 25, 29 and 31), and the core_clk
skew of the project's own check. Run 32, the release sign-off of all three
from one clean checkout, gave the same figures.

================================  ==============  ==============  ==============
Figure                            Base            With ECO 1      With both
================================  ==============  ==============  ==============
Cells added to the base                           102             232
Setup at ss, func                 +1.056 ns       +0.203 ns       +0.192 ns
Hold at ff, func                  +0.076 ns       +0.076 ns       +0.061 ns
Hold at ff, shift                 +0.081 ns       +0.081 ns       +0.082 ns
core_clk skew at ss (own check)   0.268 ns        0.268 ns        0.287 ns
Port registers, core_clk at ss    0.131 ns        0.130 ns        0.133 ns
Clock slew at tt                  110.86 ps       110.86 ps       148.68 ps
Power on the workload at tt       142.5 mW        142.5 mW        142.6 mW
Sign-off                          run 25          run 29          run 31
================================  ==============  ==============  ==============

With both changes the worst hold at ff is on an AXI4-Lite input path, from
``axil_wdata[2]`` to the noise-variance register, at +0.061 ns with the port
budgets of the base. The clock slew at tt is that of one of the
noise-variance copy flops, which hang on existing ``core_clk`` leaves, 1.3 ps
inside the limit of 150 ps.

7 Release 1.1
=============

Release 1.1 hands over two revisions: the base with the stall fix
(``bfjd_fix``) and the base with both late changes and the stall fix
(``bfjd_eco_fix``). A chip that integrated the base of release 1.0 takes
``bfjd_fix`` in its place, and one that integrated the base with both changes
takes ``bfjd_eco_fix``. Release 1.1 has no revision with the first change
alone. Each is built from the layout of the release 1.0 revision that it
replaces (``make fix``, ``make eco-fix``) and has its own sign-off
configuration (``signoff/bfjd_fix.toml``, ``bfjd_eco_fix.toml``).

The stall outcome is now specified, and a stalled symbol stream no longer
hangs the block. When ``sym_tready`` holds a field's substitution past its
deadline, the beat presented on ``sym_`` stays until it is taken, every later
symbol of the field is dropped and counted in ``DROPPED_SYMBOLS``, and the
field ends without ``sym_tlast``. The consumer may hold ``sym_tready`` low for
any time, which release 1.0 did not allow, and the block returns to full
service at the first slot start after the stall ends (interface description,
section 2.4, and specification, section 13.3).

The ports, registers, pins, outline, power grid, macros and clock buffers are
those of the release 1.0 revision that each replaces. The committed abstract
and constraints are equal to those of release 1.0 (``views/fix/`` against
``views/``, ``views/eco_fix/`` against ``views/eco/``), and the timing models
differ. The fix adds 3 flops to ``core_clk`` chains 6, 7 and 8, one each, so
the scan-chain lists differ. ``make views-fix`` and ``make views-eco-fix``
write each revision's views into its ``handoff`` folder.

The table gives sign-off's figures of each revision of release 1.1, each from
a whole sign-off run from a clean checkout.

================================  ==================  ==================
Figure                            ``bfjd_fix``        ``bfjd_eco_fix``
================================  ==================  ==================
Cells added, removed              13, 3               26, 3
Cells moved, resized              26, 48              31, 32
Setup at ss, func                 +0.448 ns           +0.196 ns
Hold at ff, func                  +0.076 ns           +0.061 ns
Hold at ff, shift                 +0.077 ns           +0.075 ns
core_clk skew at ss (sign-off)    0.280 ns            0.288 ns
Port registers, core_clk at ss    0.131 ns            0.133 ns
Clock slew at tt                  110.86 ps           110.86 ps
Static IR drop, VDD and VSS       0.492%, 0.460%      0.492%, 0.460%
Power on the workload at tt       142.5 mW            142.6 mW
Sign-off                          run 37              run 38
================================  ==================  ==================

The release run of commit 8b3b4b6 (run 39) signed off both revisions again
with the release bars and gave the same figures. That commit is release
1.1.
