.. -----------------------------------------------------------------------------
.. 34_fix_layout.rst      Stall fix on the routed base and on both ECOs
.. -----------------------------------------------------------------------------

====================================================
Run 34: the stall fix on the base and on both ECOs
====================================================

``make fix`` and ``make eco-fix`` applied ``flow/fix.tcl`` to two databases,
every layout session at 6 threads. The base's fix starts where ECO 1 does,
from the routed database of the base and its parasitics
(``build/bfjd/route``), and wrote ``build/fix/final`` (revision
``bfjd_fix``). The fix with both ECOs starts from ECO 2's final database
(``build/eco/final``) and wrote ``build/eco_fix/final`` (revision
``bfjd_eco_fix``). Each run took about 80 seconds with its GDS. The change is
the lane flush of the specification, section 13: a 3-bit counter on
``core_clk`` loaded with 6 on ``solve_abort`` and counting down, whose state
other than 0 clears every lane's result valid.

1 The change
============

The script finds the sequencer's ``solve_abort`` register and the three
lanes' ``result_valid`` registers by name. The counter stands at the centre
of the box around the result registers (x = 1,938 um) and takes the copy of
the abort nearest to it. Each result valid drives exactly one cell, a
buffer or an inverter that fans out to every task. That cell is removed and
a ``nand2`` takes its place, with an inverter where the cell was a buffer,
so the valid itself gains no level. The next chain flop's scan link, which
had sat behind that cell, moves onto the register's own output.

The table lists the cells of the change, the same in both revisions.

======================================  =====  ===============================
Part                                    Cells  Cells used
======================================  =====  ===============================
Counter, ``flush_count[0]`` to ``[2]``  3      ``sdfrtp_2``
Next count and idle                     5      ``nor3``, ``nor3b``, ``a211o``, ``a221o``
Idle to the lanes                       1      ``buf_16``
Lane gates (lanes 0, 1, 2)              4      3 ``nand2``, 1 inverter
Cells of the start removed              3      ``rebuffer3920``, ``rebuffer10588``, ``rebuffer4441``
======================================  =====  ===============================

The counter's flops carry the names that synthesis gives the RTL's
``flush_count`` and sit on ``core_clk`` leaves 1626 and 1628, 9 to 10 um from
their leaf buffers. Each stands in the chain of its nearest flop, ahead of
it, so chains 6, 7 and 8 grow by one flop each. In both revisions the
synthesis of the patched RTL holds no trace of ``other_op_age``, which feeds
only an assertion: ``make fix-synth`` gave 94,308 cells and 21,669
registers (the base 93,675 and 21,666), the three more registers being
``flush_count``.

2 Timing of the lanes' result valid
===================================

The result valid met setup at ss by only 1.54 ns (lane 0, into
``u_task_gram.low_sum[0][63]``) and 1.65 ns (lane 1), and the counter's idle
reaches a lane gate about 1.4 ns after the valid does. These forms, among
others, were laid out on the base before the one above, with the script's
worst setup slack after routing::

    one counter amid the lanes, gate after the register   -0.290 ns at ss
    a counter beside each lane                            +0.381 ns at ss
    one counter, complemented outputs into and4 gates     +0.072 ns at ss

The copies of the counter gave the best slack, but ``make fix-equiv`` found
no partner for copied registers and gave no answer in its 900 s. The form
that was kept puts the gate in place of the first buffer and repairs the
paths through the change to 0.45 ns before routing, the start's own worst
slack capping that margin (0.289 ns with both ECOs). Repair resized 48
cells on those paths on the base and 29 with both ECOs.

The counter's flops first took names of the script's own. On the base the
equivalence check passed, but with both ECOs it gave no answer at 900 s and
named the three flops as registers without a partner. Under the names that
synthesis gives them it passed in about 2 minutes, so the script names them
so, and both configurations except ``flush_count*`` from the frozen clock
tree.

3 Clock slew with both ECOs
===========================

ECO 2 hung its flops on existing leaves among their loads, and the eight
copy flops stood 75 to 136 um from their leaf buffers, on leaves 5 and 13.
Sign-off read the worst clock pin slew at tt at 148.68 ps, against 150, on
``eco2_copy_flop_3/CLK`` (run 31). The script moves every flop of a late
change that stands farther from its leaf buffer than 95% of the block's
flops (40 um) next to that buffer: the eight copy flops, the three lane
flags and two noise-variance flops, 13 in all, now 4 to 28 um away. ``make
eco-fix-clock-slew`` (``flow/clock_slew.tcl``, typical Liberty and the kit's
nominal extraction rules) read::

    worst clock pin slew at tt 156.45 ps on eco2_copy_flop_3/CLK (core_clk), limit 150 ps, margin -6.45 ps
    worst clock pin slew at tt 108.55 ps on u_sym_tx.symbols[0][16]$_DFFE_PP_/CLK (core_clk), limit 150 ps, margin 41.45 ps

This report reads the layout of run 31 7.8 ps slower than sign-off did.
``signoff run signoff/bfjd_eco_fix.toml --only slack,electrical,clocks``
on the new layout read::

    pass slew/func/tt_025C_1v80: 110.86 ps (at most 150), u_sym_tx.symbols[4][3]$_DFFE_PP_/CLK; 0 of 21688 pins over

The worst pin is now on a leaf of the start that no change touches, and the
margin went from 1.32 ps to 39.14 ps by sign-off's reading. The reset nets
of the moved flops, which ECO 2 had buffered where the flops stood, took 7
repair buffers.

4 Figures
=========

The table gives the script's own figures after extraction, start against
result, and sign-off's count of the change from ``--only frozen``.

=================================  ===========  ===========  ===========  ===========
Figure                             Base         bfjd_fix     Both ECOs    bfjd_eco_fix
=================================  ===========  ===========  ===========  ===========
Setup WNS at ss, core_clk (ns)     +0.990       +0.394       +0.289       +0.280
Setup WNS at ss, cfg_clk (ns)      +3.217       +3.213       +3.216       +3.217
Setup TNS (ns)                     0.000        0.000        0.000        0.000
Hold WNS at ff, core_clk (ns)      +0.072       +0.066       +0.073       +0.063
Hold WNS at ff, cfg_clk (ns)       +0.095       +0.095       +0.070       +0.077
Clock pin slew at tt (ps)                       108.55       156.45       108.55
Cells added, removed                            13, 3                     20, 3
Cells moved, resized                            26, 48                    29, 29
Nets rerouted                                   201                       240
Router violations, antenna                      0, 0                      0, 0
=================================  ===========  ===========  ===========  ===========

``signoff run --only slack,electrical,clocks`` of each configuration passed
all its items (45 of slack, 19 of electrical, 16 of clocks). The next table
gives its figures beside those of the starts' whole sign-off runs (runs 25
and 31).

=================================  ===========  ===========  ===========  ===========
Sign-off figure                    Base         bfjd_fix     Both ECOs    bfjd_eco_fix
=================================  ===========  ===========  ===========  ===========
Setup slack at ss, func (ns)       +1.056       +0.448       +0.192       +0.195
Hold slack at ff, func (ns)        +0.076       +0.076       +0.061       +0.061
Hold slack at ff, shift (ns)                    +0.077                    +0.075
Clock pin slew at tt (ps)                       110.86       148.68       110.86
=================================  ===========  ===========  ===========  ===========

On the base the worst setup path is now the fix's, from
``flush_count[0]`` to ``u_task_gram.low_sum[0][63]``, which sign-off reads
0.05 ns better than the script. With both ECOs it is still ECO 1's
correction into ``u_combiner.word_data[24]``. The worst hold in shift mode
of both revisions is the scan link that moved onto lane 2's result register
(to ``g_lane[1].u_lane.result_tag[1]/SCD``). Electrical found no pin over
its limit, and its worst slew is on an SRAM address pin of the starts.

Added, removed, moved and resized are sign-off's figures and equal the
scripts' counts. Sign-off counts 201 and 240 nets rerouted, where the
scripts removed the wires of 170 and 164 nets. With both ECOs the 20 added cells are the 13
of the change and 7 repair buffers on the moved flops' reset nets, and the
29 moved cells are the 13 flops and 16 cells that the legalizer shifted
beside resized ones. After routing, one driver with both ECOs,
``load_slew18496`` of the noise-variance copy, read 1.36 ns against the 90%
slew margin that the ECO 2 script keeps, and was made a ``buf_8`` in one
round. The incremental global route left no overflow on the base and 6
tracks with both ECOs, which the router then rerouted with the nets around
them; no figure after that is reported. The detailed router ended with no
violation, and the antenna check with none, after 4 and 14 jumpers.

5 Checks
========

``make fix-checks`` and ``make eco-fix-checks`` ran the revisions' checks::

    fix-equiv      EQUIVALENT (exit 0), mode replace from reset, 6 macros at their pins
    eco-fix-equiv  EQUIVALENT (exit 0), mode replace from reset, 6 macros at their pins
    fix-layout     macros 6 compared, VDD 140429 and VSS 140280 shapes, 0 lost, 0 gained
    eco-fix-layout macros 6 compared, VDD 140429 and VSS 140280 shapes, 0 lost, 0 gained
    PASS clock skew: core_clk at ss, 21325 registers, spread 0.269 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 4.033 ns at ss over 48 pins (at least 3.000 ns)
    PASS clock skew: core_clk at ss, 21336 registers, spread 0.270 ns (limit 0.700 ns)
    OPEN lane operand: worst setup slack 0.486 ns at ss over 24 pins (at least 1.100 ns)
    SCAN SHIFT PASS, FOUR STATE PASS (each revision)

The lane-operand miss is ECO 2's, listed for the revision with both ECOs as
it is for ``bfjd_eco``. ``signoff run --only frozen`` passed for both
configurations, with ``flush_count*`` as the three allowed changes of the
clock tree, and ``--only lock,design`` passed with 11 and 12 bench runs.
The hand-off views were rebuilt into ``views/fix`` and ``views/eco_fix``.

The picture (``make fix-picture``) shows the layout with both ECOs and the
fix, the fix's added and resized cells highlighted, over the macros and rows
with the wiring left out. The base's fix places the same cells.

.. image:: 34_fix_cells.png
   :width: 600

6 Not run
=========

No whole sign-off of either revision was run here: of sign-off's checks only
lock, design, frozen, slack, electrical and clocks ran, each with ``--only``.
Not run: the bench, gate simulation, coverage and mutants of the patched
sources, sign-off's rtl and equiv, placement, routing, grid, IR drop, DRC,
LVS, goals, record and the rebuilt views' comparison. SRAM paths rest on the
typical view and are estimates.
