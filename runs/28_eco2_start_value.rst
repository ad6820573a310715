.. -----------------------------------------------------------------------------
.. 28_eco2_start_value.rst  ECO 2 layout of the start-value form
.. -----------------------------------------------------------------------------

=================================================================
Run 28: ECO 2 as a start value of the lanes' diagonal sums
=================================================================

``make eco THREADS=4`` applied ``flow/eco2.tcl`` to the final layout of ECO 1
(``build/eco1/final``, on the rebuilt base) and wrote ``build/eco/final``.
The script builds the form of the change in the specification, section 12.3:
the register at word index 5 with its decode and responses, the detector's
copy, three diagonal flags in the Gram task and one AND-OR gate on each of
bits 7 to 14 of each lane's accumulator operand. It adds 140 cells, moves 1
and resizes 2. The layout and its GDS took about 3 minutes.

1 Netlist edits
===============

The operand cells are found by query, as the one cell that reads bit i of
both ``accumulator_re`` registers of a lane through buffers, and the script
stops unless that cell lies in the D cone of ``accumulator_re[0][i]`` within
six levels (3 to 5 in this layout). They are the same 24 cells that run 26
named. Bit 8 of lanes 1 and 2 is an
``a22oi`` whose output is the operand's complement, so those two bits take
an ``a21boi`` in place of the ``a21o``. The flags' next value (8 cells) is a
synthesis of the decode alone, and the register and the copy are built as in
run 24.

The table lists the added cells by kind, from ``changes.rpt``.

==========================================  =====  ============================
Part                                        Cells  Cells used
==========================================  =====  ============================
Register 5, decode and responses            38     8 ``sdfxtp_1``, 30 gates
Detector copy and its load                  17     8 ``sdfrtp_4``, 8 mux2, and3
Diagonal flags and their decode             11     3 ``sdfrtp_1``, 8 gates
Lane select gates                           3      ``and3b_1``
Operand gates, bits 7 to 14 of 3 lanes      24     22 ``a21o_1``, 2 ``a21boi_1``
Repair buffers (slew and load)              28     ``buf_2`` to ``buf_16``
Hold buffers                                5      ``clkbuf_1``, ``clkbuf_2``
Antenna buffers and diodes                  14     4 buffers, 10 ``diode_2``
Total added                                 140
==========================================  =====  ============================

The change itself is 93 cells, 19 of them flops. Repair resized
``rebuffer847`` and ``load_slew14380`` of the start, and the legalizer moved
the first.

2 Placement, clock leaves and scan
==================================

Each copy flop and its load multiplexer stand at the mean place of the three
operand gates of its bit (x = 1,522 to 1,563 um). The flag and select of each
lane stand at the mean of that lane's eight gates. The flags hang on
``gram_clk`` leaves 147, 172 and 249, the copy on ``core_clk`` leaves 5 and
13, and the register on ``cfg_clk`` leaves 23 and 24. Every new flop
stands in the chain of its nearest flop of the same clock root, ahead of it:
chain 4 has 8 flops more, chains 1, 2 and 11 one more each, and the
``cfg_clk`` chain 16 has 8 more (352). The script writes
``build/eco/final/scan_chains.txt``.

3 Slew on the copy's wires
==========================

The copy's eight inputs and its load cross about 2.9 mm from the register
and the sequencer to the lanes. The first layout left 13 pins over the
1.5 ns slew limit by up to 0.16 ns after extraction, because routed slew came
out up to 11 % above the estimate that repair had used. A slew margin of 10 %
with a wire length limit in the repair also cut 219 routed nets of the
start and added 394 cells, so it was dropped. The script now extracts the routed
layout once, makes every driver of a net over its limit at least twice as
strong (7 repair buffers to ``buf_8``, no cell added), and routes those nets
again. After that, the final extraction shows no pin over its slew or
capacitance limit at ss. The new ``cfg_clk`` flops met hold at ff by 9 ps in
the first layout, so hold is repaired to a 50 ps margin, which no end of the
start lies under.

4 Timing
========

The table gives the script's own figures after extraction (``slack.rpt``
against ``slack_start.rpt``), with the start's parasitics for the start.

==================================  ==========  ==========
Figure                              ECO 1       Run 28
==================================  ==========  ==========
Setup WNS at ss, core_clk (ns)      +0.300      +0.289
Setup WNS at ss, cfg_clk (ns)       +3.213      +3.213
Setup WNS at ss, recovery (ns)      +2.665      +2.207
Setup TNS (ns)                      0.000       0.000
Hold WNS at ss, core_clk (ns)       +0.196      +0.198
Hold WNS at ff, core_clk (ns)       +0.072      +0.073
Hold WNS at ff, cfg_clk (ns)        +0.095      +0.068
Hold WNS at ff, removal (ns)        +0.241      +0.262
Cells added                                     140
Cells moved                                     1
==================================  ==========  ==========

The worst setup path of the layout now runs through an operand gate, from
``g_lane[2].u_lane.control_term[8]`` (acc) through the operand multiplexer
of bit 13 and the accumulator's adder to ``accumulator_re[0][37]``, at
+0.289 ns at ss. The new gate takes 0.237 ns of it (``operand_path.rpt``)::

    0.486    8.784 ^ _118350_/X (sky130_fd_sc_hd__a22o_1)
    0.237    9.021 ^ eco2_lane_operand_2_13/X (sky130_fd_sc_hd__a21o_1)
    0.192    9.213 v _118359_/Y (sky130_fd_sc_hd__nand2_1)

In the first layout the complemented bit 8 of lane 2 took an ``a21boi_0``
of 0.607 ns and set the worst path at +0.259 ns, so the script now uses
``a21boi_1`` there. The flags' decode reaches the flags with +4.731 ns, and
the register reaches the copy with +5.785 ns (``flag_path.rpt``,
``copy_path.rpt``). The worst new hold path is ``axil_wdata[2]`` to
``eco2_noise_flop_2/D`` at +0.068 ns at ff, behind a hold buffer. The worst
new ``core_clk`` hold path is the flag of lane 2 into the scan input of
``u_task_gram.low_sum[2][37]``, +0.247 ns at ff. The worst recovery
slack is now that of the copy's own reset pins (+2.207 ns), which take the
core reset from the nearest buffer of its tree.

5 Checks
========

``make eco-equiv`` proved the final netlist equal to the sources patched by
both changes (EQUIVALENT from reset with ``scan_en`` held at 0, about 4
minutes with the synthesis of the patched tree). ``make eco-layout`` found
the six macros and all 280,709 supply shapes of ECO 1's layout unchanged.
``make eco-scan-shift`` shifted all 17 chains through the final netlist with
no wrong bit (4,037 shift cycles). No cell of the clock tree was added,
moved or resized by the change report. The six ``clkbuf`` cells added are
hold and antenna buffers on data nets.

Not run: the sign-off of this revision (no ``signoff run`` of any kind), so
the tt corner, clock slew, DRC, LVS, IR drop and the goals check are not
known for it. Sign-off read ECO 1's worst path 0.14 ns slower than the
script did (run 23), so the +0.289 ns here may read near +0.15 ns there. The
bench and gate simulations of the patched sources and the hand-off views of
this revision were not run either.
