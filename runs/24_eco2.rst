.. -----------------------------------------------------------------------------
.. 24_eco2.rst            ECO 2 on the ECO 1 layout, sign-off subset
.. -----------------------------------------------------------------------------

==================================================
Run 24: ECO 2 (noise variance) on the ECO 1 layout
==================================================

``make eco`` applied ``flow/eco2.tcl`` to the final database of run 23 and
wrote ``build/eco/final``. The netlist is right, and the layout misses setup,
slew and the cell goal.

The script adds 304 cells and moves none. 73 are written in the script: the
noise-variance register on cfg_clk with its write and read decode and the
two responses, the detector's copy and its pending flag on core_clk, and 14
inverters, because 14 of the 16 a_re mux pins take the read bit inverted.
156 come from synthesis of the changed expressions (``flow/eco2_diagonal.sv``),
timed so that the read word reaches the mux within its 3.2 ns. Repair added
75 buffers. The 17 new flops hang on the nearest clock leaf of their domain,
and each stands in the chain of its nearest flop, ahead of it.

The checks of the change itself pass. ``make eco-equiv`` proved the final
netlist equal to the sources patched by both ECOs (EQUIVALENT, about 4
minutes). ``make eco-scan-shift`` shifted all 17 chains with no wrong bit
(chain 13 has 9 more flops, chain 16 has 8 more). ``make eco-layout`` found the
macros and supply shapes of run 23 unchanged.

``signoff run signoff/bfjd_eco.toml --only logic,timing,layout -j 4`` failed
slack and electrical::

    FAIL  electrical   15 of 19 items passed, 1351 s
            fail slew/func/ss_100C_1v60: 30 pins over; worst eco2_diagonal_228/Y 1.953 ns (at most 1.473)
    FAIL  slack        44 of 45 items passed, 1365 s
            fail setup/func/ss_100C_1v60: -8.963 ns (at least 0), u_task_gram.exponent[0]$_DFFE_PP0P_/Q to u_task_cholesky.lane_op[144]$_DFF_PP0_/D; 48 of 42595 endpoints miss, by 385.3 ns in all

The run took 2,290 s and ended in SIGNOFF FAIL with 19 checks passed:
equiv, rtl, frozen (the new flops excepted), crossings, structure, size,
placement, macros, grid, antenna, routing, power, ir, parasitics, corners,
clocks, sdc, constrained and exceptions. Sign-off's figures are hold +0.057
ns at ff, 304 cells added, none moved, 832 nets rerouted and an IR drop of
0.50%.

The inputs of the diagonal term lie far apart: the exponent in the Gram
task, the read word at the capture registers of ``u_chol``, the copy in the
sequencer and the mux in the lanes. Each cell is placed at the mean of its
neighbours, so the term spreads along these wires, and its gates see 1 to 1.8
ns each. Two other placements were tried. All term cells at the mux did not
finish detailed routing in 30 minutes, and the copy registers at the mux gave
582 cells added and -11.3 ns.

The table gives the flow's own figures after extraction.

==================================  ==========  ==========
Figure                              Run 23      Run 24
==================================  ==========  ==========
Setup WNS at ss, core_clk (ns)      +0.231      -9.085
Setup TNS (ns)                      0.000       -396.2
Hold WNS at ff (ns)                 +0.083      +0.077
Cells added                         104         304
==================================  ==========  ==========

The cell goal is out of reach with this form of the change. The patch aligns
the register to the exponent and adds it in the diagonal stage as logic, so
synthesis gives 156 cells for the term in time, before the register and its
decode, and 93 when built for area alone, whose delay was not read. The
plan's form, the term aligned once per slot into a held value and added with
one carry-save row, would take the shifter off the path but changes the RTL.

Not run: goals, the bench and gate simulation on the patched sources, drc,
lvs and the hand-off views of this revision.
