.. -----------------------------------------------------------------------------
.. 18_signoff_pass.rst    Whole sign-off run with the verdict PASS
.. -----------------------------------------------------------------------------

=====================================
Run 18: whole sign-off, SIGNOFF PASS
=====================================

``make signoff THREADS=6 RECORD=--record`` rebuilt the block from a clean
checkout of commit 552b64a, with an empty pending list, and ran every check.
Synthesis, layout and the hand-off views took 7 minutes and the checks 99,
most of it the KLayout DRC deck (5,935 s), which ran beside the others. The
project's checks in ``make signoff`` passed first::

    PASS power sources: signoff/bfjd.sources.toml matches VDD 45, VSS 46 met5 straps
    PASS clock skew: core_clk at ss, 21322 registers, spread 0.399 ns (limit 0.700 ns)
    PASS clock skew: core_clk at ff, 21322 registers, spread 0.181 ns (limit 0.700 ns)
    PASS diagonal load: worst setup slack 3.786 ns at ss over 48 pins (at least 3.000 ns) ...

and their failing cases failed. The sign-off command then gave::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        45 of 45 items passed, 973 s
    PASS  clocks       16 of 16 items passed, 2105 s
    PASS  rtl          6 of 6 items passed, 2641 s
    PASS  ir           2 of 2 items passed, 3112 s
    PASS  lvs          11 of 11 items passed, 3581 s
    PASS  drc          3 of 3 items passed, 5935 s
    SIGNOFF PASS bfjd: 30 passed; not applicable: frozen, levels, faults, record

The other 23 checks passed as well. ``--record`` wrote ``runs/signoff.csv``,
against which later runs are compared.

.. image:: 18_routed.png
   :width: 600

1 Figures
=========

The table gives the main figures against run 17.

=================================  ======================  ======================
Figure                             Run 17                  Run 18
=================================  ======================  ======================
Setup slack at ss, func and shift  +0.579, +1.201 ns       +0.416, +3.347 ns
Hold slack at ff, func and shift   +0.098, +0.098 ns       +0.080, +0.080 ns
Clock skew                         0.343 ns                0.364 ns
Port register offset               0.115 ns                0.114 ns
Clock slew at tt                   144.86 ps               136.42 ps
core_clk insertion at ss, tt, ff   5.06, 2.81, 1.87 ns     5.05, 2.80, 1.87 ns
IR drop, VDD and VSS               0.501%, 0.468%          0.501%, 0.468%
Power on the workload              145.9 mW                145.8 mW
DRC markers                        4 (npc.2)               0
Placed cells, utilization          110,595, 52.3%          110,569, 52.0%
Wire length on met1 to met4        6.88 m                  6.90 m
=================================  ======================  ======================

The padding that cleared npc.2 moved cells in the clock-tree legalization and
cost 0.16 ns of setup slack at ss. The worst setup path runs inside a lane's
multiplier (``re_partial_q`` to ``term_re``). Hold at ff is the tightest
margin of the run at 80 ps.

2 Not checked
=============

Density was not checked by the DRC deck, and the SRAM macros are black boxes
to DRC and LVS. The power and IR figures count the macros at 5 mW and 3 mW
each, as the specification does, because their Liberty has no power. The
register comparison rests on ``[[retimed]]`` for ``u_task_filter``, whose
registers are proved from reset by ``make equiv`` and not register by register.
