.. -----------------------------------------------------------------------------
.. 25_signoff_closed_base.rst  Whole sign-off of the closed base
.. -----------------------------------------------------------------------------

==================================================
Run 25: whole sign-off of the closed base, PASS
==================================================

``make signoff-base THREADS=6 SIGNOFF_THREADS=14 RECORD=--record`` rebuilt
the base from a clean checkout of commit fdfa118 and ran every check. The
base differs from run 18 in four ways: the filter's read-pipeline valid bits
are a packed vector (an RTL change after the freeze, for the register
comparison), the core is sized from the freeze's cell area, the per-user
result cluster is placed at density 0.22 with routing reserves taken from the
detailed router's use (runs 19 to 21), and a clock leaf that takes an SRAM
clock pin gets ``clkbuf_16``. The layout and the project's checks took 9
minutes and the sign-off 110, most of it the DRC deck (6,552 s), which began
after the layout checks. An earlier start of this run on the same layout was
stopped by the kernel for memory, while another sign-off ran beside it, and
one on the layout before the leaf-buffer change was stopped by hand once the
flow's own reading showed register clock slew of 260 ps at tt.

The project's checks passed first::

    PASS power sources: signoff/bfjd.sources.toml matches VDD 45, VSS 46 met5 straps
    PASS clock skew: core_clk at ss, 21322 registers, spread 0.268 ns (limit 0.700 ns)
    PASS clock skew: core_clk at ff, 21322 registers, spread 0.130 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 4.044 ns at ss over 48 pins (at least 3.000 ns) ...
    SCAN SHIFT PASS
    FOUR STATE PASS

and their failing cases failed. The sign-off command then gave::

    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  rtl          6 of 6 items passed, 1804 s
    PASS  clocks       16 of 16 items passed, 1844 s
    PASS  ir           2 of 2 items passed, 2028 s
    PASS  lvs          11 of 11 items passed, 3771 s
    PASS  drc          3 of 3 items passed, 6552 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfjd: 30 passed; not applicable: frozen, levels, faults, record

The register comparison proved all 21,671 registers' next states with no
entry for moved registers. ``runs/signoff.csv`` holds the run's figures.

.. image:: 25_routed.png
   :width: 600

1 Figures
=========

The table gives the main figures against run 18.

=================================  ======================  ======================
Figure                             Run 18                  Run 25
=================================  ======================  ======================
Cells after synthesis              93,534                  93,675 (93,669 counted by sign-off)
Setup slack at ss, func            +0.416 ns               +1.056 ns
Hold slack at ff, func and shift   +0.080, +0.080 ns       +0.076, +0.081 ns
Clock skew                         0.364 ns                0.280 ns
Port register offset               0.114 ns                0.131 ns
Clock slew at tt                   136.42 ps               110.86 ps
core_clk insertion at ss, tt, ff   5.05, 2.80, 1.87 ns     4.75, 2.64, 1.76 ns
IR drop, VDD and VSS               0.501%, 0.468%          0.492%, 0.460%
Power on the workload              145.8 mW                142.5 mW
DRC markers, LVS                   0, clean                0, clean
Placed cells, utilization          110,569, 52.0%          111,490, 51.9%
Wire length on met1 to met4        6.90 m                  6.86 m
Global-route overflow              3,902 tracks            43 tracks
Line and branch coverage           98.7%, 97.5%            98.68%, 97.52%
Mutants, all and control           29 of 30, 16 of 20      30 of 30, 17 of 20
=================================  ======================  ======================

The worst setup path at ss runs in the combiner's adder tree
(``u_combiner.stage2_imag_carry[0]`` to ``beam_im[23]``), and the tightest
hold is an input, ``chest_tdata[7]`` to ``u_chest_rx.sample[19]``, at 76 ps
at ff. The lower density over the result cluster left the lanes' multiplier
paths, which bound run 18, with more room.

2 Not checked
=============

Density was not checked by the DRC deck, and the SRAM macros are black boxes
to DRC and LVS. The power and IR figures count the macros at 5 mW and 3 mW
each, as the specification does, since their Liberty has no power, and
timing through them rests on their typical view. The stalled symbol stream
of finding V7 (``make bench-stall-hang``) is not one of the sign-off's bench
runs and fails on this RTL. The three mutant survivors are shown unreachable
outside the sign-off (run 22). Global routing still ends 43 tracks over its
reserve on 41 gcell edges.
