.. -----------------------------------------------------------------------------
.. 36_eco_fix_operand.rst Lane operand repair with both ECOs and the fix
.. -----------------------------------------------------------------------------

==========================================================================
Run 36: the lane operand of ECO 2 at 1.363 ns in ``bfjd_eco_fix``
==========================================================================

The specification (section 12.3) keeps at least 1.1 ns of setup slack at ss
at the 24 gates that ECO 2 puts into the lanes' accumulator operand
(``eco2_lane_operand_<lane>_<bit>``, ``base_re`` bits 7 to 14). In release
1.1 with both changes and the stall fix the worst of them had 0.486 ns, and
10 of the 24 were under 1.1 ns (run 34). This run repairs them in a stage of
its own, ``flow/operand_repair.tcl``, which ``make eco-fix`` runs after
``flow/fix.tcl``. The fix's layout is now written to ``build/eco_fix/fix``
and the repair writes ``build/eco_fix/final``. The base's fix
(``bfjd_fix``) and every input of its layout are unchanged. Every layout
session ran at 6 threads.

1 Cause
=======

The 24 operand pins' worst paths were read at ss on run 34's final layout,
which ``flow/fix.tcl`` rebuilt into ``build/eco_fix/fix`` with an identical
DEF. Every pin under 1.1 ns starts at a lane's ``acc`` flop
(``control_term[8]``) or ``first`` flop (``control_term[10]``). ECO 2 hung
each lane's select gate (``eco2_lane_select_<lane>``) on the Q of both flops.
The select gate stands among its lane's operand gates, 216 to 762 um from
the flops. Lane 1's worst path before the repair::

    g_lane[1].u_lane.control_term[8]$_DFF_P_/Q (sdfxtp_2)  cap 0.158  delay 1.542
    rebuffer3979/Y (inv_4)                                  cap 0.033  delay 0.427
    ...
    eco2_lane_operand_1_13/X (a21o_1)                       cap 0.005  delay 0.322
    slack (MET) 0.486

The long branch is almost all of the flop's load. It slows the flop's clock
to Q, and with it every path of the flop into the lane's own operand
multiplexers, which ECO 2 does not otherwise touch. The select gate itself
is not on these worst paths. Its own paths had 1.30 to 1.53 ns, because as
``and3b_1`` it took 0.95 to 1.15 ns to drive the eight operand gates of its
lane (0.04 pF, up to 0.66 ns of output slew). The copy flops' paths, at
1.51 ns and more, and the gates' places beside the operand multiplexers
(within 25 um) were not a cause.

2 Repair
========

For each lane and each of the two flops, the stage puts a ``buf_4`` beside
the flop and moves the select gate's input onto it
(``operand_branch_<lane>_<bit>``), wherever the flop stands more than 100 um
from the select gate. All six branches qualify (216 to 762 um). The three
select gates are sized to ``and3b_4``. Both edits are equivalent by
construction, and no register is copied. The new and resized cells alone
were legalized, the wires of their 18 nets were removed, and the nets were
routed again by the incremental global route and the detailed router. At
global route, with the parasitics of the global routes, the worst operand
pin read 1.334 ns, so the run went on to detailed routing. The table gives
each flop's load and clock to Q at ss, after extraction, before and after
the repair.

====================  =================  =================  =====================
Flop                  Load (pF)          Clock to Q (ns)    Worst slack at Q (ns)
====================  =================  =================  =====================
Lane 0, ``acc``       0.083 to 0.040     1.016 to 0.804     1.249 to 1.445
Lane 0, ``first``     0.054 to 0.015     0.994 to 0.697     1.148 to 1.390
Lane 1, ``acc``       0.158 to 0.016     1.542 to 0.763     0.317 to 1.470
Lane 1, ``first``     0.057 to 0.015     1.003 to 0.762     1.601 to 1.982
Lane 2, ``acc``       0.136 to 0.022     1.164 to 0.815     0.760 to 1.363
Lane 2, ``first``     0.148 to 0.015     1.493 to 0.688     0.492 to 1.444
====================  =================  =================  =====================

The select gates' worst paths went from 1.304, 1.525 and 1.336 ns to
1.512, 1.982 and 1.645 ns. The worst operand pin is now lane 2 bit 13, on
the lane's own multiplexer path from the ``acc`` flop through its buffer
tree, where the inserted gate takes 0.238 ns.

3 Operand slack
===============

``make eco-fix-checks`` ran ``flow/noise_start_slack.tcl`` on the final
layout. The table gives each operand pin's worst setup slack at ss in ns,
before (``build/eco_fix/fix``) and after (``build/eco_fix/final``).

=====  =============  =============  =============  =============  =============  =============
Bit    Lane 0 before  Lane 0 after   Lane 1 before  Lane 1 after   Lane 2 before  Lane 2 after
=====  =============  =============  =============  =============  =============  =============
7      1.332          1.542          1.560          2.441          0.682          1.720
8      1.304          1.512          1.261          2.300          0.492          1.536
9      1.325          1.535          1.272          2.343          0.670          1.710
10     1.332          1.530          0.878          1.951          0.608          1.648
11     2.115          2.328          1.896          2.898          1.490          2.469
12     1.866          2.078          0.917          1.922          1.513          2.115
13     1.489          1.700          0.486          1.597          0.760          1.363
14     1.227          1.439          0.580          1.586          0.793          1.395
=====  =============  =============  =============  =============  =============  =============

::

    PASS lane operand: worst setup slack 1.363 ns at ss over 24 pins (at least 1.100 ns), at eco2_lane_operand_2_13/X

The row ``bfjd_eco_fix/lane_operand`` is removed from ``signoff/pending``.
``bfjd_eco/lane_operand`` stays, because release 1.0 keeps its layout and
record.

4 Late-change figures
=====================

The stage counts the whole change of ``bfjd_eco_fix`` against ECO 2's final
layout (``build/eco/final``), as ``flow/fix.tcl`` did, and its own part
against the fix's layout. The timing figures are the stage's after
extraction.

=================================  ==============  ===============  ============
Figure                             Run 34          Run 36           Limit
=================================  ==============  ===============  ============
Cells added                        20              26               150
Cells moved                        29              31               500
Cells resized                      29              32
Cells removed                      3               3
Nets rerouted (sign-off)           240             260
Worst operand slack at ss (ns)     +0.486          +1.363           1.1
Setup WNS at ss, core_clk (ns)     +0.280          +0.280
Setup WNS at ss, cfg_clk (ns)      +3.217          +3.217
Hold WNS at ff, core_clk (ns)      +0.063          +0.063
Hold WNS at ff, cfg_clk (ns)       +0.077          +0.077
Router violations, antenna         0, 0            0, 0
=================================  ==============  ===============  ============

The repair added the six buffers, resized the three select gates and moved
two of them in legalization. The global route left no congestion marker of
its own (its report holds the 8 markers of the fix's route) and inserted 3
jumpers. The detailed router ended with no violation, and the antenna check
found none. No net is over 90% of the slew limit, and the worst hold through
the new cells is 0.636 ns. At global route the whole block read -0.054 ns
of core_clk setup, because every net then takes the parasitics of its global
route; after extraction it is +0.280 ns, ECO 1's path into
``u_combiner.word_data[24]`` as before.

5 Checks and sign-off
=====================

``make eco-fix-checks`` ran the layout comparison, the equivalence proof,
the clock slew at tt and the revision's checks on the new layout::

    eco layout: PASS (macros 6 compared, VDD 140429 and VSS 140280 shapes, 0 lost, 0 gained)
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0; the run starts from a reset
    worst clock pin slew at tt 108.55 ps on u_sym_tx.symbols[0][16]$_DFFE_PP_/CLK (core_clk), limit 150 ps, margin 41.45 ps
    PASS clock skew: core_clk at ss, 21336 registers, spread 0.270 ns (limit 0.700 ns)
    SCAN SHIFT PASS
    FOUR STATE PASS

``signoff run signoff/bfjd_eco_fix.toml --only
lock,design,frozen,slack,electrical,clocks -j 6`` passed all 101 of its
items (``SIGNOFF PARTIAL``, since the other checks were not run)::

    PASS  frozen       5 of 5 items passed, 190 s
    PASS  electrical   19 of 19 items passed, 358 s
    PASS  slack        45 of 45 items passed, 359 s
    PASS  clocks       16 of 16 items passed, 663 s
    figures: period_ns=12.82 setup_slack_ns=0.19572 hold_slack_ns=0.061224

The next table gives its figures beside run 34's.

=================================  ==============  ===============
Sign-off figure                    Run 34          Run 36
=================================  ==============  ===============
Setup slack at ss, func (ns)       +0.195          +0.196
Hold slack at ff, func (ns)        +0.061          +0.061
Recovery at ss, shift (ns)         +0.223          +0.223
Hold slack at ff, shift (ns)       +0.075          +0.075
Clock pin slew at tt (ps)          110.86          110.86
Cells added, removed               20, 3           26, 3
Cells moved, resized               29, 29          31, 32
=================================  ==============  ===============

The worst setup path is still ECO 1's, from ``u_combiner.stage3_shift[2]``
to ``u_combiner.word_data[24]``, and the worst hold at ff the
noise-variance register's input from ``axil_wdata[2]``. The frozen check
allows the same three clock tree changes (``flush_count*``). Its cell counts
equal the stage's.

The stage was run a second time after a change to its comments only, and
wrote the same DEF and netlist. ``make eco-fix-checks`` was then run again
with the same results.

The hand-off views of ``bfjd_eco_fix`` were written again from the new
layout (``make views-commit-fix``) and committed in ``views/eco_fix``.

6 Not run
=========

No whole sign-off of ``bfjd_eco_fix`` was run: of its checks only lock,
design, frozen, slack, electrical and clocks ran, with ``--only``. Not run:
the bench, gate simulation, coverage and mutants, sign-off's rtl and equiv,
placement, routing, grid, IR drop, DRC, LVS, goals, record and the rebuilt
views' comparison. The picture of the change (``make fix-picture``) was not
made again. SRAM paths rest on the typical view and are estimates.
