.. -----------------------------------------------------------------------------
.. 27_eco1_rebuilt_base.rst  ECO 1 on the rebuilt base, own checks
.. -----------------------------------------------------------------------------

==============================================
Run 27: ECO 1 on the rebuilt base, own checks
==============================================

``make final THREADS=6`` and ``make eco1-checks THREADS=6`` ran in a clean
checkout of commit d7e1b60. They applied ``flow/eco1.tcl`` to the routed
base of run 25 (the same layout, rebuilt at the same thread count) and ran
the revision's own checks. ECO 1 had passed sign-off's logic, timing and
layout checks on run 18's base (run 23), but the base has since been rebuilt
with the filter change, the result density and the SRAM-pin leaf buffers.
The whole sign-off of this revision was not run: a whole run took up to
23 GB and the one of run 25 held the machine.

The script added 102 cells, moved 4 and resized 29, and removed none. It adds
no flop, so the clock tree and the scan chains stay as they were. The checks
gave::

    eco layout: PASS
    Verdict: EQUIVALENT (exit 0) ...
    PASS clock skew: core_clk at ss, 21322 registers, spread 0.268 ns (limit 0.700 ns)
    PASS clock skew: core_clk at ff, 21322 registers, spread 0.130 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 4.033 ns at ss over 48 pins (at least 3.000 ns) ...
    SCAN SHIFT PASS
    FOUR STATE PASS

The layout check found the six macros and every supply shape of the start in
place. The equivalence check proved the final netlist equal to the sources
patched by ``eco/eco1.patch``, from reset. The scan shift used the base's
chain list on the revision's final netlist, and the four-state run the
patched RTL. ``make views-eco1`` wrote views equal to the committed ones in
``views/eco1/``, byte for byte.

The table compares the layout's own timing after extraction.

==================================  ============  ============
Figure                              Base route    ECO 1
==================================  ============  ============
Setup at ss, core_clk               +0.990 ns     +0.300 ns
Setup at ss, cfg_clk                +3.217 ns     +3.213 ns
Hold at ff, core_clk                +0.072 ns     +0.072 ns
Hold at ff, cfg_clk                 +0.095 ns     +0.095 ns
Cells added, moved, resized                       102, 4, 29
==================================  ============  ============

The worst path now runs through the correction itself, from
``u_combiner.stage3_shift[3]`` through the shift decode and the tie test to
``u_combiner.word_data[24]``, at +0.300 ns. In run 23 sign-off read ECO 1's
worst path 0.14 ns lower than the script did, so the revision keeps some
margin but less than the base.

Not run: the whole sign-off of the revision (DRC, LVS, IR drop, power, clock
slew, port skew, gate simulation and the rest), and global-route overflow.
