.. -----------------------------------------------------------------------------
.. 16_first_signoff.rst   First whole sign-off run of the routed block
.. -----------------------------------------------------------------------------

==========================================
Run 16: first whole sign-off of the block
==========================================

``make signoff THREADS=6`` rebuilt the block from a clean checkout of commit
64e28f3 (with the SRAM pin names of commit 51d9218) to GDS and ran every check
of ``signoff run signoff/bfjd.toml``. The layout stages took about 10 minutes
and the sign-off checks 79 minutes, most of it the KLayout DRC deck. The
verdict was SIGNOFF FAIL, with 25 checks passed and five failed::

    FAIL  crossings    1 of 2 items passed
    FAIL  rtl          5 of 6 items passed
    FAIL  drc          3 of 4 items passed
    FAIL  clocks       14 of 16 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL bfjd (not signed off): 25 passed; failed: rtl, crossings, drc, clocks, record

1 Figures
=========

The table gives the main figures of the run's report.

===================================  ================================
Figure                               Value
===================================  ================================
Setup slack at ss, func              +1.053 ns
Setup slack at ss, shift             +2.152 ns
Hold slack at ff, func and shift     +0.096 ns, +0.099 ns
core_clk latency at ss               5.83 ns
Clock skew                           0.528 ns (limit 0.7 ns)
Port register offset                 0.256 ns
Clock slew at tt                     164.95 ps (limit 150 ps)
Router violations                    0
DRC markers                          6 (npc.2)
Power on the workload                136.0 mW (52.6 mW of macros)
IR drop                              0.036%, 0.65 mV
Die                                  4,521.8 x 1,282.2 um, 5.798 mm2
Utilization                          51.8%
Synthesized cells                    93,534
Wire length                          6.87 m on met1 to met4
Line and branch coverage             98.7%, 97.5%
Mutants caught                       96.7% of all, 80% of control
===================================  ================================

Passed: lock, design, size, bench, structure, coverage, mutants, gatesim
(every run on the synthesized and the final netlist, from three random
starts and from all ones), equiv, antenna, placement, grid, macros,
parasitics, electrical, slack, corners, power, ir, routing, lvs, sdc,
constrained, exceptions and goals. Paths through the SRAM macros rest on
their typical-only view and are estimates.

2 Misses, causes and fixes
==========================

Crossings listed 621 unlisted crossings: the configuration registers and
status counters between ``cfg_clk`` and ``core_clk``, and the two resets. The
clocks keep a fixed phase and are timed together, so commit fc39a0a declares
them related and gives each reset its scheme in each mode. ``--only
crossings`` on the same layout then passed, 5 of 5 items.

The register comparison with the RTL found 165 bits different, all of them
the matched filter's lane operations::

    fail registers: 165 of 21671 registers' next states differ from the RTL:
    u_task_filter.lane_op[0], u_task_filter.lane_op[100] ...
    note: 153 registers of the RTL have no partner: filter_ops[0] ...
    note: 153 registers of the final netlist have no partner: u_task_filter.lane_op[0] ...

The proof of the placed netlist against the RTL (``make equiv``) passes, so
the difference lies in how the comparison pairs these registers. Listed under
``[[retimed]]`` as ``u_task_filter.lane_op``, the check moved the failure to
the filter's read pipeline and reported the RTL's flops under the top's net
name ``filter_ops`` with no partner. Listed as ``filter_ops``, it failed as
before. The entry was taken out again, and the cause is open.

DRC found 6 markers of npc.2 beside tie cells, the trap that the closing notes
describe for ``conb_1``. The clock-tree stage now pads the tie cells before
each legalization (run 15). The clock slew at the typical corner reached
164.95 ps at 48 of 21,666 clock pins, and run 15 closes it with a tree that
aims at 120 ps at the slow corner. The record check has no row in
``runs/signoff.csv`` yet, which is written once a whole run passes.

3 Not checked
=============

The IR drop was fed over every met5 pin, because the configuration gives no
power sources yet. The specification places them at the two ends of each
met5 strap, so the 0.036% is optimistic. Density was not checked. The fixes
for DRC and clock slew and the two configuration changes have not been
through a whole run together.
