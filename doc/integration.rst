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

Three later records measure the same layouts. Run 40 plays every abandon
case of the specification, section 13.3, on the RTL of both revisions.
Run 41 traces the shift-mode recovery of ``bfjd_eco_fix`` to five buffers in
series on one reset branch, which a later layout should replace by a buffer
beside ``u_task_gram``. Run 42 breaks the workload power down: the clock
network takes about 104 of the 142.5 mW, and 58.7% of the ``core_clk`` flops
are behind a clock gate.

8 Release 1.2
=============

Release 1.2 hands over the same two revisions, ``bfjd_fix`` and
``bfjd_eco_fix``, with the slot timing of the interface description
(sections 2.1, 5 and 6) and of the specification (sections 7 and 13.4). A
chip that integrated a revision of release 1.1 takes the revision of the same
name in its place. The slot timing is a second late change on each routed 1.1
database (``flow/repair.tcl``), and ``make fix`` and ``make eco-fix`` now
write the layout with it. Release 1.1 is commit 8b3b4b6, where those targets
build it.

What changes at the ports:

* A matched filter is late when the next field's first beat comes before its
  start or less than 650 cycles after it, and at no other time, so
  ``LATE_FILTER`` and the symbol flag follow the real arrival of the next
  field for any slot length.
* A slot whose first beat is taken runs in full, so ``COMMIT`` cleared by a
  write or a cfg reset at T + 1 affects the next slot only.
* The first beat of every slot is taken on ``COMMIT`` alone, so after a DF2
  cut short a slot with ``COMMIT`` clear idles.

The ports, registers, pins, outline, power grid, macros and clock buffers are
those of release 1.1, and the committed abstracts are equal. The timing
models and the ``func`` constraints of ``bfjd_fix`` differ (the latter only
in the register that serves as reference pin of the port budgets). The
change adds the 11 flops of the lead counter to ``core_clk`` chains and
removes ``expect_slot`` from its chain, so the scan-chain lists differ.

The table gives sign-off's figures of each revision, from the whole sign-off
of a clean checkout (run 45). The release bars, run on a clean checkout of a
later commit with no RTL, constraint, layout script or sign-off
configuration changed, passed with the same figures (run 46).

================================  ==================  ==================
Figure                            ``bfjd_fix``        ``bfjd_eco_fix``
================================  ==================  ==================
Cells added, removed              85, 24              98, 24
Cells moved, resized              26, 48              31, 32
Setup at ss, func                 +0.448 ns           +0.198 ns
Hold at ff, func                  +0.076 ns           +0.061 ns
Hold at ff, shift                 +0.077 ns           +0.075 ns
Recovery at ss, shift             +1.326 ns           +0.223 ns
core_clk skew at ss (sign-off)    0.280 ns            0.288 ns
Port registers, core_clk at ss    0.131 ns            0.134 ns
Clock slew at tt                  110.86 ps           110.86 ps
Static IR drop, VDD and VSS       0.492%, 0.460%      0.492%, 0.460%
Power on the workload at tt       142.5 mW            142.6 mW
Sign-off                          runs 45, 46         runs 45, 46
================================  ==================  ==================

The cells count against the routed base and against ECO 2's final layout,
and take in the stall fix of release 1.1.

9 Build history
===============

This section keeps the detail of both releases that the README no longer
gives.

9.1 RTL freeze
--------------

The RTL is frozen at commit f78239a. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, and a
change to the routed design is made as a late change on its database. The
synthesized netlist of the frozen RTL has 93,534 standard cells of 991,811 um2
and six SRAM macros of 1,613,405 um2. At 45% starting utilization the core
needs 5,789,369 um2, or 4,501.4 x 1,286.1 um at 3.5:1. The core is 4,501.56 x
1,259.36 um (3.57:1, 46.0% at the start), because its height is rounded down
to the macros' routing grid, and the die is 4,521.80 x 1,282.24 um, or
5,798,033 um2. The die area is a goal of the specified limits (specification,
section 8), and the floorplan sizes the core from the cell area of the
freeze, so that a later netlist keeps the outline.

One RTL change followed the freeze. The register comparison of run 18 found
the filter's read pipeline (``u_task_filter.line_valid``, an unpacked array of
single bits) paired back to front, because the comparison numbers such an
array's elements from the other end, and 165 registers behind it unequal. The
bits are now a packed vector, and the comparison proves every register with
no entry for moved registers. The netlist has 93,675 cells. That count of
synthesis includes the six SRAM macros, while sign-off's ``synth_cells``
counts the 93,669 standard cells alone, and its size check counts 92,889
without the 778 buffers and 2 tie cells (run 35). No cell is removed between
the two.

9.2 Release 1.0
---------------

The late changes of the requirements are scripts on the routed base
(``flow/eco1.tcl`` and ``flow/eco2.tcl``), with their RTL, model and test
changes as patches in ``eco/``. ``make eco1`` applies the first to the base's
routed database, and ``make eco`` the second to the first's final database.
Each adds and connects its cells by query, places them beside their cones
with the other cells locked, hangs each new flop on the nearest clock leaf of
its clock and in the nearest scan chain, repairs the touched paths, routes
them incrementally and writes the database, DEF, netlist and GDS. Their
sign-off configurations are ``signoff/bfjd_eco1.toml`` and
``signoff/bfjd_eco.toml``, each frozen against its start with goals of at
most 150 cells added and 500 moved. ``make eco-picture`` (run 31) draws the
final layout with both changes, the first change's cells in green and the
second's in yellow (``runs/31_eco_cells.png``).

Release 1.0 is commit a2454a3. In a clean checkout of it, with nothing
pending, one ``make -k signoff THREADS=6 SIGNOFF_THREADS=12
RECORD=--release`` rebuilt the base and both revisions, ran the project's
checks on each and then the three whole sign-offs with ``--release`` (run 32).
The command took 2 hours 51 minutes on a machine with 15 cores and 47 GiB of
memory, and 4 hours 48 minutes on another 15-core machine with an empty home
folder. The verdicts were:

=====================  ==========================================================
Configuration          Verdict (run 32)
=====================  ==========================================================
``bfjd``               SIGNOFF PASS: 31 passed; not applicable: frozen, levels, faults
``bfjd_eco1``          SIGNOFF PASS: 32 passed; not applicable: levels, faults
``bfjd_eco``           SIGNOFF PASS: 32 passed; not applicable: levels, faults
=====================  ==========================================================

The table gives the state of each configuration.

=========================  ==============================================================
Revision                   State
=========================  ==============================================================
Base (``bfjd``)            signed off in run 25 (commit fdfa118, recorded) and run 32
                           (release); finding V7 open in the frozen RTL, fixed in
                           ``bfjd_fix``
Base with ECO 1            102 cells added, 4 moved; signed off in run 29 (commit d7e1b60,
(``bfjd_eco1``)            recorded) and run 32 (release)
Base with both             130 cells added, 1 moved; run 30 failed on four slews of the
(``bfjd_eco``)             change's repair buffers; signed off in run 31 (commit e4aa4f3,
                           recorded) and run 32 (release); the lanes' operand misses
                           its 1.1 ns (pending)
Base with the stall fix    13 cells added, 26 moved; signed off in run 37 (commit
(``bfjd_fix``)             74f1f8d, recorded) and run 39 (release)
Both changes with the      26 cells added, 31 moved against the layout with both
stall fix                  changes; signed off in run 38 (commit b524018, recorded)
(``bfjd_eco_fix``)         and run 39 (release)
=========================  ==============================================================

The next table gives the figures of the two release 1.0 configurations that
the README's targets table once carried beside those of section 6.

=====================================  ==========================  ==========================
Figure                                 ``bfjd`` (run 25)           ``bfjd_eco`` (run 31)
=====================================  ==========================  ==========================
Bench runs                             11 of 11                    12 of 12
Cells                                  93,669 standard cells       130 added to ECO 1, 1 moved
Shift at ss, setup and recovery        +6.495, +1.326 ns (run 35)  +6.471, +0.690 ns (run 35)
Diagonal load (own check)              4.044 ns                    0.289 ns at the operand
core_clk skew (sign-off)               0.280 ns                    0.321 ns
Global-route overflow                  43 tracks, 41 gcell edges   5 tracks after the
                                                                   incremental route
Coverage, lines and branches           98.68%, 97.52%              98.72%, 97.61%
Mutants caught                         30 of 30, 17 of 20          30 of 30, 17 of 20
=====================================  ==========================  ==========================

Three points stayed open in release 1.0, and release 1.1 closes them in its
revisions:

* Finding V7: the frozen RTL hangs in its per-user stage, until a core
  reset, when a stalled symbol stream is released shortly before the
  solve's deadline (66 of the 401 release times from T_2 + 21,200 to
  T_2 + 21,600, run 33). ``make bench-stall-hang`` plays that case on the
  base RTL and ``make bench-stall-hang-eco`` on the RTL with both changes,
  and both fail alike (the weights packet of slot 2, user 0, never leaves).
* The clock slew at tt with both changes is 148.68 ps, 1.3 ps inside the
  limit of 150 ps, at one of the noise-variance copy flops that hang on
  existing ``core_clk`` leaves.
* The lanes' accumulator operand, where the second change adds its term,
  keeps 0.289 ns of setup slack at ss against the specification's 1.1 ns
  (run 35). The gate takes 0.237 ns of that, and the rest is lost on the
  lane's ``acc`` flop, which also drives the lane's select gate 522 um away.
  The miss stands in ``signoff/pending``. In ``bfjd_eco_fix`` a buffer beside
  each lane's ``acc`` and ``first`` flops drives the long branch to the
  select gate, which is sized up, and the operand keeps 1.363 ns
  (``flow/operand_repair.tcl``, run 36).

9.3 Routing reserve
-------------------

Global routing of run 18 ended 3,902 tracks over the routing reserve under
the per-user task's result registers and the normalize logic that reads them,
while the detailed router ended clean. The flow now holds that cluster to a
density of 0.22 in placement and sets the reserve from the detailed router's
measured use (30, 25, 10 and 10% of the tracks of met1 to met4). The best of
three attempts, run 21, left 55 tracks over the reserve, and the base of run
25 leaves 43 on 41 gcell edges along the rim of the cluster, each one or two
tracks over with free tracks left, while the router ends with no violation.
The global router's rip-up rounds end there before the overflow is gone.

9.4 Shift mode
--------------

In shift mode the worst max-type item at ss is the recovery of ``core_rst_n``
at the flops' reset pins, which sign-off gives as
``setup_slack_shift_ss_100C_1v60_ns``. It is timed by the reset ports' bound
of one ``core_clk`` period (12.82 ns), which shift mode keeps, and so is the
worst setup item, from ``cfg_rst_n``. Run 35 read both with sign-off's slack
check on the layouts rebuilt at 6 threads, whose functional figures equal
those of runs 25, 29 and 31. In ``bfjd_eco_fix`` the recovery falls from
+1.607 to +0.223 ns at ``u_task_gram.job[0]``, because the repairs of the
second change and of the fix put five buffers in series on its reset branch
(run 41, ``make shift-recovery-eco-fix``).

9.5 CI and bench times
----------------------

``make ci`` took 20 minutes on 8 threads from a clean checkout of commit
e4aa4f3, beside a whole sign-off, and 19 minutes with ``THREADS=6`` from a
clean clone of commit c5928f6 once the stall benches joined it. ``.ci/run``
took 20 minutes 44 seconds on a clean clone of commit 01be63c beside a whole
sign-off, and 26 minutes 30 seconds on a clean clone of commit 6656214.
``make ci-eco`` took 3.0 minutes on 3 threads before the 3-lane unit runs and
the start-value and flag cases joined it, which took about 3.5 minutes more
on 2 threads, most of it the bench build of the flag case. ``make
bench-stall`` and ``make bench-stall-eco-fix`` took 109 s on 2 x 3 threads
with the stall runs alone, and 2 min 3 s once the short abandon runs joined
them (run 40).

Outside CI, ``make bench-stall-hang`` and ``bench-stall-hang-eco`` fail on the
RTL of release 1.0. The mutant checks of the testbench document, section 6
(``make mutant-sim-94``, ``mutant-prove-104``, ``mutant-sweep-110`` and their
failing cases), ``make bench-stall-sweep`` (run 33), ``bench-stall-sweep-base``,
``bench-abandon`` and ``bench-abandon-base`` (run 40), ``stall-assert-bad``
and ``mutant-fix`` run there too.
