.. -----------------------------------------------------------------------------
.. 23_eco1.rst            ECO 1 on the routed base, sign-off subset
.. -----------------------------------------------------------------------------

=====================================================
Run 23: ECO 1 (round half even) on the routed base
=====================================================

``make eco1`` applied ``flow/eco1.tcl`` to the routed database of run 18 and
wrote ``build/eco1/final``. The script adds 104 cells: 102 of the rounding
correction (30 for the shift thermometer shared by both rounders, 36 for each
rounder) and 2 repair buffers. It resized 20 cells, and 2 of these moved by
the legalizer. No register was added, so the clock tree and the scan chains
are those of the base.

The correction keeps the half-up rounders and clears bit 0 of each result on
a tie with an even quotient. Bits 1 to 7 of the half-up result are taken from
the next values of ``even_beam`` and ``word_data``, which arrive late, so a
first version with a multiplexer on them missed setup by 3.3 ns in the
flow's own timing. Computing the correction once per capture register took
two levels off that path. The first versions also tapped the shift register
at its own output, 2.6 mm east of the combiner, and needed 98 buffers; the
copies of the shift bits nearest to the beam registers needed two.

``make eco1-equiv`` proved the final netlist equal to the sources patched by
``eco/eco1.patch`` (EQUIVALENT, 55 s). The same proof of the base's netlist
against the patched sources found the difference at the rounders' bit 0, as
expected. ``make eco1-layout`` found the six macros and all 280,709 supply
shapes unchanged.

``signoff run signoff/bfjd_eco1.toml --only logic,timing,layout -j 4`` took
2,197 s and passed all 21 checks it ran (SIGNOFF PARTIAL)::

    PASS  equiv        6 of 6 items passed, 576 s
    PASS  frozen       4 of 4 items passed, 682 s
    PASS  slack        45 of 45 items passed, 1290 s
    PASS  rtl          6 of 6 items passed, 1472 s
    PASS  routing      5 of 5 items passed, 2197 s

The table compares the base of run 18 with the ECO 1 layout by sign-off's
figures.

==================================  ==========  ==========
Figure                              Run 18      Run 23
==================================  ==========  ==========
Setup WNS at ss, func (ns)          +0.416      +0.088
Hold WNS at ff (ns)                 +0.080      +0.081
core_clk skew (ns)                  0.364       0.364
Port skew, worst (ns)               0.114       0.114
cells_added                                     104
cells_moved                                     2
nets_rerouted                                   251
IR drop (%)                                     0.50
==================================  ==========  ==========

The worst setup path is now the correction itself, from the shift register
to ``word_data[16]``. The flow's own figures after extraction were +0.231 ns
at ss and +0.083 ns at ff, so sign-off reads this path 0.14 ns slower.

Not run: the goals check (the figures lie within 150 added and 500 moved),
the bench, gate simulation, coverage and mutants on the patched sources,
drc, lvs and the hand-off views of this revision. Routing is not bit for bit
repeatable across runs with four threads: one earlier run of the same script
ended at +0.024 ns in the flow's timing.
