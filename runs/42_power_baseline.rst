.. -----------------------------------------------------------------------------
.. 42_power_baseline.rst  Power baseline of both 1.1 revisions
.. -----------------------------------------------------------------------------

=====================================================
Run 42: power baseline of both 1.1 revisions
=====================================================

The power of ``bfjd_fix`` and ``bfjd_eco_fix`` on the workload was broken
down by group, unit and clock gate, and the measures that the figures point
to were estimated. Nothing in the design, constraints or layouts changed.
``make power-fix`` and ``make power-eco-fix`` ran sign-off's power check
alone (``signoff run signoff/bfjd_fix.toml --only power -j 4`` and the same
for ``bfjd_eco_fix``) on the final layouts of release 1.1. ``make
power-baseline`` then ran ``scripts/power_baseline.py`` on the two folders
and wrote ``build/power_baseline.txt``. The power runs were made on the
working tree of commit 6656214, with testbench additions not yet committed.
The workload run itself was unchanged, and the figures may be made again on
the final commit.

The script reads sign-off's per-instance power at tt (``instances.tsv``),
its grouping of instances (``clocks.log``), the workload's activity
annotation and the final netlist. Its totals must equal every group figure
of ``report.json`` within 0.5%. A copy of the ``bfjd_fix`` run with one line
of ``instances.tsv`` cut short makes it fail (``make power-baseline-bad``),
and so do a missing folder and a ``report.json`` whose total was raised by
2 mW::

    FAIL power baseline: unparsed line 1000 of build/power_baseline_bad/power/instances.tsv: FILLER_0_5941 ...
    FAIL power baseline: cannot read build/no-such-run/report.json: No such file or directory
    FAIL power baseline: /tmp/pb/bad2: power_mw sums to 142.473 mW, report.json gives 144.473 mW
    PASS power baseline: bfjd_fix sums to 142.473 mW, report.json 142.473 mW
    PASS power baseline: bfjd_eco_fix sums to 142.576 mW, report.json 142.576 mW

1 Workload
==========

The workload is the testbench's sustained run at 6 users on the 3 lanes. It
lasts 2,889.5 us, which is 225,391 core_clk cycles or 4.28 slot lengths, and
it carries three slots of symbols (792 symbols, and a busiest slot of
40,443 cycles). Every figure below is an average over the whole run, start-up
included. The lanes' enable is high for 121,621 cycles, which equals three
busy slots of 40,443 cycles, so the duties below are about 0.7 times their
values in a steady stream of slots. Sign-off's activity comes from a
simulation without cell delays, so glitch power is left out.

2 Power by group
================

The table gives sign-off's groups for both revisions. The macro group is the
SRAMs' Liberty power plus the fixed figure of the specification (5 mW for
each 512x32 and 3 mW for the 256x32, 28 mW in all), so it is an estimate.

=======================  ============  ================
Group, mW                ``bfjd_fix``  ``bfjd_eco_fix``
=======================  ============  ================
Clock (buffers, gates)   36.07         36.11
Sequential               45.67         45.72
Combinational            8.09          8.11
Macro, Liberty           24.64         24.64
Macro, fixed figure      28.00         28.00
Total                    142.47        142.58
Internal                 87.94         87.99
Switching                26.44         26.49
Leakage                  0.10          0.10
=======================  ============  ================

The script separates the flops' clock pin power from the rest of their
internal power. Per cell, the internal energy per clock transition of the
flops whose output is quiet (19.9 fJ for ``sdfxtp``, 23.6 fJ for ``sdfrtp``)
is applied to every flop's clock rate. For ``bfjd_fix``::

    clock network, with the clock pins' internal power moved out of the other groups:
      buffers, inverters, gates     36.075
      flop clock pins               43.730   of sequential internal 44.579
      macro clock pins (Liberty)    24.534   clk0 and clk1, whatever the enables
      clock network                104.339

The clock network therefore takes about 104 mW of the 142 mW. Only 0.85 mW
of the flops' power is data, and the logic between them takes 8.1 mW.

3 Power by unit
===============

The next table sums the power by top-level unit for ``bfjd_fix``. A cell
without a unit in its name (buffers, clock cells, cells renamed by
synthesis) goes to the one unit that its output reaches. The clock trunk
and the few cells that reach several units stand in the shared row. The
``bfjd_eco_fix`` figures differ by less than 0.2 mW a unit.

==================  =======  ======  ======  =====  =======  ========  ==============
Unit                Clock    Seq.    Comb.   Macro  Total    Flops     Ungated pins
==================  =======  ======  ======  =====  =======  ========  ==============
``u_df_buffer``     2.10     3.23    0.32    27.98  33.64    939       3.02
``u_task_user``     8.30     15.00   0.23    0      23.52    4,639     14.84
``u_combiner``      4.42     5.43    0.57    0      10.42    2,568     0 (gated)
``u_chol``          0.07     0.27    0.06    9.33   9.72     80        0.25
``u_cov``           0.02     0.25    0.01    9.33   9.61     80        0.25
shared              8.46     0.01    1.11    0      9.58     3         0.01
``g_lane[0..2]``    6.85     9.39    5.33    0      21.56    4,863     0 (gated)
``u_wgt``           0.01     0.25    0.01    6.00   6.27     79        0.25
``u_task_filter``   1.32     3.87    0.17    0      5.36     1,115     3.79
``u_sequencer``     1.71     3.32    0.02    0      5.05     896       3.30
``u_ant_rx``        0.69     1.12    0.02    0      1.82     349       1.10
port units          0.84     1.97    0.01    0      2.82     630       1.97
detector tasks      0.91     1.03    0.24    0      2.17     5,082     0 (gated)
other               0.39     0.55    0.00    0      0.95     2         0.01
==================  =======  ======  ======  =====  =======  ========  ==============

Port units are ``u_sym_tx``, ``u_wgt_tx`` and ``u_chest_rx``. Detector tasks
are ``u_task_gram``, ``u_task_cholesky`` and ``u_task_solve``. Other is
``u_regs``, the reset synchronizers and the clock gate wrappers. The last
column is the clock pin power of the unit's core_clk flops with no gate
above them, in mW.

4 Clock gates
=============

Of the 21,325 core_clk flops of ``bfjd_fix``, 12,513 (58.7%) are behind one
of the seven gates, and 8,812 are clocked every cycle (21,336, 12,516 and
8,820 on ``bfjd_eco_fix``). The duty is the fraction of the workload's time
that the gate's GATE pin is high, as the activity annotation gives it. The
ratio of GCLK to CLK transitions, which is the fraction of cycles that pass
the gate, gives the same figure to four places.

==========================  ======  ======  =============  ==============
Gate                        Flops   Duty    Tree below mW  Clock pins mW
==========================  ======  ======  =============  ==============
``g_lane[0..2].u_gate``     4,863   0.5396  6.85           8.15
``u_combiner_gate``         2,568   0.6585  4.42           5.28
``u_gram_gate``             2,162   0.0641  0.43           0.46
``u_solve_gate``            1,703   0.0739  0.39           0.42
``u_cholesky_gate``         1,217   0.0240  0.10           0.10
(no gate)                   8,812   1                      28.79
==========================  ======  ======  =============  ==============

The core_clk tree of ``bfjd_fix`` has 3,895 cells. The flops sit 13 to 18
cells below the port, the gated ones 12 to 15 and the others 14 to 18.
Of the tree's power, 23.76 mW is in the 3,275 cells that drive flops (6.5
flops each) and 11.84 mW in the 620 cells above them::

    core_clk: 21325 flops, 13 to 18 cells deep; level:cells/mW
      ... 12:79/1.34 13:287/3.95 14:986/7.60 15:1099/7.55 16:267/3.72 17:748/7.06 18:270/2.43
      cells driving flops 3275 (23.762 mW), the others 620 (11.840 mW)

The SRAMs' chip selects are asserted for 6.9 to 12.3% of the workload and
their write enables for 1.2 to 2.2%. Port 1 is deselected, but its clock
``clk1`` runs at 78 MHz on all six macros. The Liberty power of the macros
is the same on every clock edge of either port, whatever the enables.

5 Measures and their savings
============================

Each saving below is worked from the figures of ``bfjd_fix`` on this
workload. The duties that they use are read from the activity annotation::

    set "::so::activity(remap10980.Y)" {2422.55 0.908213}
    set "::so::activity(u_task_filter.busy\$_DFFE_PP0P_.Q)" {4152.94 0.285419}
    set "::so::activity(g_lane\[0\].u_lane.valid_in\$_DFF_PP0_.Q)" {3.85012e+06 0.410495}
    set "::so::activity(u_combiner.stage1_valid\$_DFF_PP0_.Q)" {2.09377e+06 0.107369}

``remap10980`` is the NOR of the per-user task's state bits, so that task is
busy for 9.2% of the workload.

The gating of the ungated flops is the largest measure. These flops are
clocked every cycle, yet their outputs change on 0.5% of cycles or fewer.
Each saving is the unit's clock cells and ungated clock pins, times one
minus the duty of an enable that the unit already has:

* ``u_task_user``: 23.14 mW at a busy duty of 0.092, 21.0 mW.
* ``u_task_filter``: 5.11 mW at its busy duty of 0.285, 3.7 mW.
* ``u_df_buffer``: 5.12 mW at an assumed duty of 0.15, near its macros' chip select, 4.4 mW.
* ``u_ant_rx``: 1.79 mW at the chip valid's duty of about 0.02, 1.8 mW.
* Port units: 2.81 mW at an assumed duty of 0.2, 2.3 mW.
* Macro wrappers: 0.84 mW at an assumed duty of 0.15, 0.7 mW.

In total that is about 34 mW. The ``u_sequencer`` counters run in every
cycle and are not counted.

The lanes have one enable for all three, high 54.0% of the time, while each
lane holds an operation for 40.2 to 41.4% of cycles. A gate for each lane,
driven by the lane's own operation valid with a drain of about 0.01 of the
time, would save the lane's clock (4.9 to 5.2 mW) times one minus 0.42/0.54.
That is about 1.1 mW a lane, or 3.4 mW in all.

The combiner's gate holds the clock for 48 cycles after each chip
(``COMBINER_CHIP``), so it is open 65.9% of the time. Its three stages hold
a beam for only 10.7% of cycles. A hold that covers just the pipeline's
drain, at a duty of about 0.16, would save 9.70 mW x (1 - 0.16/0.66), or
about 7.3 mW.

The SRAM enables give nothing more to gain, because the chip selects are
already deasserted for 88 to 93% of the workload. The macro figure does not
follow them. The fixed 28 mW is counted in every cycle, and if it were
scaled by the chip-select duty it would be about 3 mW. That would change
the estimate, not the power. In the Liberty model, half of the macros'
24.5 mW is the ``clk1`` pin of the port that is never selected. Tying
``clk1`` low would take 12.3 mW out of the figure.

The clock tree is 13 to 18 cells deep, and its cells drive 6.5 flops each on
average. A tree with fewer levels and larger leaf fanout would reduce the
11.8 mW above the leaves and part of the leaf cells' internal power. If a
third of the 11.8 mW goes, the saving is about 4 mW.

The table collects the savings. The total is not the sum of the rows,
because gating reaches the same tree cells that a shallower tree removes.

================================================  ==========  ========
Measure                                           Saving mW   Estimate
================================================  ==========  ========
Gates for the ungated units                       34          rough
One gate a lane, enabled by the lane's valid      3.4         fair
Combiner hold cut to its pipeline                 7.3         rough
``clk1`` of the unused SRAM port tied low         12.3        rough
SRAM chip selects                                 0           fair
Shallower clock tree                              4           rough
================================================  ==========  ========

The three estimates that rest on measured duties are the lanes, the
per-user task and ``u_task_filter``. Those for ``u_df_buffer``, the port
units and the macro wrappers use assumed duties, so they are rough. The
combiner's hold of 48 cycles may serve the weight load or the word handover
to the data-field buffer, and that was not read, so its estimate is also
rough. The ``clk1`` saving is certain in sign-off's figure. It is uncertain
in silicon, because the macros' Liberty gives one flat energy per edge,
whether the port is selected or not. The clock-tree saving depends on what
the tree builder does with a different target, and no such tree was built.
New gates and a different tree both change the clock tree, which the
frozen layouts of release 1.1 keep unchanged, so every measure belongs to a
later stepping. On a steady stream of slots the duties are higher (section
1), so each gating saving is somewhat smaller there. For the per-user task,
a duty of 0.131 instead of 0.092 gives 20.1 mW instead of 21.0 mW.

6 Not checked
=============

The macro power is an estimate, from the specification's fixed figures and
the OpenRAM typical Liberty. Glitch power and the slow and fast corners
were not run. The script's split of flop internal power into clock pin and
data assumes that a flop's clock energy does not depend on its data rate.
The unit figures put a shared cell into the shared row and do not split it.
No measure was tried in the RTL or the layout. The power runs were not
repeated on a clean checkout.
