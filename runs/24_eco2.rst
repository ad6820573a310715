.. -----------------------------------------------------------------------------
.. 24_eco2.rst            ECO 2 on the ECO 1 layout, sign-off subset
.. -----------------------------------------------------------------------------

==================================================
Run 24: ECO 2 (noise variance) on the ECO 1 layout
==================================================

``make eco THREADS=6`` applied ``flow/eco2.tcl`` to the final database of run
23 and wrote ``build/eco/final``. This is the change as the patch now stands:
``NOISE_VARIANCE`` in the register block, the detector's copy taken with the
shadow registers, and v * 2^7 added to the peak before E is taken and to the
real word of each diagonal scratch write of T0 and T0L. The netlist is right,
and the layout misses setup, slew, clock slew and the cell goal.

An earlier form of the change, reviewed before this one (specification,
section 12, and the review table's rows EN1 to EN10), added the aligned term
on the Cholesky task's diagonal load, as a 16-bit add with saturation. Its
script, on the layout of run 23 before the base was rebuilt, added 304 cells
(156 of them the synthesized term, 75 repair buffers) and missed setup by
8.963 ns at ss on 48 ``a_re`` endpoints of ``u_task_cholesky.lane_op``, since
the term's cells stood scattered between the exponent, the read word and the
lanes. The review had also found that form wrong for the last diagonal block
and for the strongest user, which led to the form below.

The script adds 212 cells, moves 6 and resizes 14. 167 are its own, as the
table shows, and repair added 45 buffers. The 16 new flops hang on the
nearest clock leaf of their domain (the register on cfg_clk, the copy on
core_clk), and each stands in the chain of its nearest flop, ahead of it.

The table lists the cells of the change.

==========================================  =====  ==========================
Part                                        Cells  Built
==========================================  =====  ==========================
Register 5 with its decode and responses    38     script
Detector copy and its load                  17     script
Carry of bits 7 to 14 into the peak         8      script
Loaded peak bits 15 to 31                   17     script
Inverted loaded bits                        11     script
Term added to the write word, bits 7 to 31  25     script
Gate of the term (diagonal write)           51     synthesis, for area
Repair buffers                              45     repair
==========================================  =====  ==========================

The first two rows hold 55 cells together, 16 of them flops.

The exponent keeps its own bit-length logic (97 cells in its cone, 55 of
them its own). The 42 pins of that logic on copies of peak bits 15 to 31 were
moved to the loaded bits, 11 bits of them also inverted, because those pins
sat on inverted copies. Bits below 15 cannot change the clamped exponent and
bits 32 to 39 are not looked at, so the peak's own bits stay there and the
carry out of bit 31 is dropped. The scratch term is added behind the next
value of ``chol_req`` bits 7 to 31, gated by the exact condition under which
that value is the writer's low word of a diagonal entry. That condition
includes the fix-up write, which takes the port in the same cycle, and costs
19 of the gate's 51 cells. A synthesis of the whole term for area gave 152
cells against the 112 of the five rows above the repair
buffers.

``make eco-equiv`` proved the final netlist equal to the sources patched by
both ECOs (EQUIVALENT from reset, about 2 minutes with the synthesis). ``make
eco-layout`` found the six macros and all 280,709 supply shapes of run 23
unchanged. ``make eco-scan-shift`` shifted all 17 chains with no wrong bit
(chain 10 has 1 more flop, chain 11 has 7 more and the cfg_clk chain 16 has
8 more).

``signoff run signoff/bfjd_eco.toml --only logic,timing,layout -j 6 --out
build/signoff-eco`` took 2,281 s and ended SIGNOFF FAIL (18 passed, clocks
failed, slack and electrical open)::

    FAIL  clocks       14 of 16 items passed, 2129 s
            fail slew/func/tt_025C_1v80: 286.13 ps (at most 150), u_chol.wdata_q[15]$_DFF_P_/CLK; 29 of 21682 pins over
    OPEN  slack        43 of 45 items passed, 1348 s
            fail setup/func/ss_100C_1v60: -12.116 ns (at least 0), u_task_gram.job[2]$_DFFE_PP0P_/Q to u_task_gram.chol_req[31]$_DFF_PP0_/D; 29 of 42593 endpoints miss, by 224.9 ns in all
            fail setup/func/tt_025C_1v80: -0.031187 ns (at least 0), u_task_gram.job[2]$_DFFE_PP0P_/Q to u_task_gram.chol_req[31]$_DFF_PP0_/D; 1 of 42593 endpoints miss, by 0.03119 ns in all
    OPEN  electrical   15 of 19 items passed, 1338 s
            fail slew/func/ss_100C_1v60: 23 pins over; worst eco2_exponent_carry_14/B 1.766 ns (at most 1.5), eco2_gate_063/B 1.697 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 9 pins over; worst load_slew19710/X 218.5 fF (at most 198.7), load_slew19709/X 217.5 fF (at most 198.7)

Equiv (register by register against the patched sources), rtl, frozen (the
16 new flops excepted), crossings, structure, placement, macros, grid,
antenna, parasitics, corners, routing and the rest passed. Hold is met at
every corner, by +0.0015 ns at ff on ``eco2_noise_flop_2/D`` from
``axil_wdata[2]``. The clock slew fault is on leaf 138 of core_clk, which
carries no new flop and whose wires are those of run 23. With the flow's
parasitics and the typical library, ``u_chol.wdata_q[15]/CLK`` reads 0.247 ns
in both run 23 and run 24, so the fault comes from the start and not from
this change. Run 23 was not checked again with this sign-off.

The flow's own figures after extraction are in the next table.

==================================  ==========  ==========
Figure                              Run 23      Run 24
==================================  ==========  ==========
Setup WNS at ss, core_clk (ns)      +0.412      -12.343
Setup WNS at ss, cfg_clk (ns)       +3.156      +3.157
Setup TNS (ns)                      0.000       -230.9
Hold WNS at ff, core_clk (ns)       +0.079      +0.079
Hold WNS at ff, cfg_clk (ns)        +0.096      +0.009
Cells added                                     212
Cells moved                                     6
==================================  ==========  ==========

Both new paths miss. The worst runs from ``u_task_gram.job[2]`` through the
gate (11 ns with its wires) and the 25-bit ripple of the term (12 ns) to
``chol_req[31]``, at -12.343 ns. The next value of ``chol_req`` had 1.6 to
1.9 ns to spare before the change (bits 7 to 31 at ss), so no add after it
fits, and a faster adder would cost some 80 cells. The loaded exponent misses
by 7.294 ns: the copy reaches the carry chain through two buffers, and the
chain of 7 majority cells and 16 half adders takes 13 ns before the
bit-length logic. A carry select on bits 15 to 31 (not tried) would take the
16 half adders off the path for 17 more cells. The slew faults are on the
gate and the copy, whose cells lie along the wires between the sequencer and
the Gram task.

The cell goal is out of reach with this form of the change. Without the
repair buffers the change is still 167 cells, and the register block and the
copy alone take 55.

Not run: goals, the bench and gate simulation of the patched sources, drc,
lvs and the hand-off views of this revision. The equivalence of ``make
eco-equiv`` starts from reset. The gate logic is exact for every register
state by construction, which sign-off's register-by-register equiv checks.
