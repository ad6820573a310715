.. -----------------------------------------------------------------------------
.. 44_slot_timing_repair.rst  Slot-timing repair of both 1.1 revisions
.. -----------------------------------------------------------------------------

=================================================
Run 44: slot-timing repair of both 1.1 revisions
=================================================

Both revisions of release 1.1 misjudged three slot-timing cases at the ports,
on input that the interface description allows (design review, ST1 to ST3).
``eco/repair.patch`` mends the RTL after ``eco/fix.patch``, and
``flow/repair.tcl`` applies it as a late change to both routed 1.1 databases:
the stall fix's layout of the base (``build/fix/fix``) and the operand repair's
layout with both ECOs (``build/eco_fix/operand``). Every layout session ran
at 6 threads. This record gives the faults, the bench that shows them, the
layouts that were tried and the checks of the final ones.

1 Faults and bench
==================

The sequencer judged a matched filter late against the nominal chip-rate
places of the next field (slot cycles 29,575 and 52,000), a ``COMMIT``
cleared at T + 1 cut the slot's DF1 after its first beat while the slot ran,
and after a DF2 cut short the next slot's first beat was taken with
``COMMIT`` clear. The repair judges each filter start against the next
field's real first beat with a 10-bit lead counter, takes a slot's first beat
on ``COMMIT`` alone, and takes the slot's other beats from the cycle that
decides its mode. ``expect_slot`` goes.

``make unit-slot-timing`` runs ``tb/unit/slot_timing`` on both repaired
trees, and ``make unit-slot-timing-bad`` on the 1.1 tree::

    build/fix/src        CHECKS 111, FAILED 0   BENCH PASS
    build/eco_fix/src    CHECKS 111, FAILED 0   BENCH PASS
    1.1 (stall fix only) CHECKS 111, FAILED 23  BENCH FAIL

On 1.1 the failing lines are the late DF2s of cases a, c and d and DF1 of
case b (counted 0, flag 0), the DF2 of case e counted and flagged with a lead
of 7,405 cycles, both 649-cycle leads of case f, the clear at T + 1 (1 of 352
DF1 chips taken, DF1 flagged and counted), and every cut DF2 of case 3, after
which the next slot ran as served. ``make bench-abandon`` passed on both
repaired revisions, every abandon case and the late_last sweep, and
sign-off's bench check of ``bfjd_fix`` (11 runs) passed on its repaired RTL.

2 Layouts tried
===============

The select of the antenna port, first beat of DF1 ? ``COMMIT`` : running in
the next cycle, reads the port registers, which lie at x = 700 to 743 um by
the antenna pins, while the gate that takes the select into the port's
framing logic (``_109741_``) stands at x = 3,168 um. Its downstream, the
enable of 160 chip-data registers through a buffer tree, takes 5.9 ns. The
table gives the worst setup slack at ss of ``bfjd_fix`` after each routed
try, from the flow's extraction, with the start at +0.394 ns.

=========================================================  =========  ==================================
Form                                                       Setup, ss  Worst path or fault
=========================================================  =========  ==================================
select and decode in the synthesized part, built for area  +0.011 ns  ``in_field``, port_user[1] through
                                                                      ``a311oi`` and ``a21o``
select by hand, placed by its cone                         -0.249 ns  ``slot_first`` driving 0.39 pF
decode and select beside ``_109741_``                      -0.106 ns  the same, through ``running_next``
all four select cells beside ``_109741_``                  +0.194 ns  ``LATE_FILTER`` carry through the
                                                                      part's chain of ``or3`` cells
part built for a bound of 2.0 ns from input to output      +0.394 ns  slew 1.66 ns at the new gate's
                                                                      inputs, 2.4 mm branches
select inputs from the existing copies near ``_109741_``   +0.394 ns  none
=========================================================  =========  ==================================

The last form takes the first-beat term from the copies of the nand2 of the
port's valid and ``ant_tuser[0]``, which already run east to the framing
logic, and ``ant_tuser[1]``, ``chip_valid``, ``slot_start`` and the
sequencer's flags from their copies nearest the gate. It is what the script
now does, and both revisions met 90 % of the slew limit after one round.

3 The change
============

The table lists the cells of the repair stage, the same in both revisions.

============================================  =====  ==========================================
Part                                          Cells  Cells used
============================================  =====  ==========================================
``lead_count[0]`` to ``[9]``, ``lead_field``  11     ``sdfrtp_1``, synthesis names
Beat select beside the port's logic           4      ``and2``, ``mux2``, ``nor2``, ``mux2_4``
Next values and late event                    55     synthesized part, bound 2.0 ns
``LATE_FILTER`` enable                        1      ``nand2`` in place of a ``nand3``
Reset buffer of the new flops                 1      ``buf_4``
Removed                                       21     the old select, its nand2, the old enable,
                                                     ``expect_slot`` and 17 cells left unloaded
============================================  =====  ==========================================

The new flops take the leaf nearest to each and join the chain of their
nearest flop, and their reset pins hang on a buffer of their own fed from the
nearest copy of the core reset, so no branch of the start gains them. Counted
against the start of the whole late change:

===================  ===================================  ==========================================
Figure               ``bfjd_fix`` (against routed base)   ``bfjd_eco_fix`` (against ECO 2's layout)
===================  ===================================  ==========================================
Cells added          85 (13 stall fix, 72 repair)         98
Cells moved          26                                   31
Cells resized        48                                   32
Cells removed        24                                   24
Setup, ss, flow      +0.394 ns                            +0.280 ns
Hold, ff, flow       +0.066 ns                            +0.063 ns
===================  ===================================  ==========================================

4 Checks
========

``make fix-checks`` and ``make eco-fix-checks`` passed: both final netlists
equivalent to their patched RTL (eqcheck, exit 0), macros and supply shapes
unchanged, ``core_clk`` skew 0.269 and 0.270 ns at ss, the diagonal load
4.030 ns (``bfjd_fix``) and the lane operand 1.363 ns (``bfjd_eco_fix``),
scan shift through every chain, the four-state run, and the worst clock pin
slew at tt 108.55 ps with both changes. Sign-off's frozen check of
``bfjd_fix`` passed with 15 changes of the clock tree excepted. Shift-mode
recovery with the flow's parasitics (``make shift-recovery-fix`` and
``shift-recovery-eco-fix``)::

    bfjd_fix      u_task_gram.job[0] +1.785 ns, worst +1.429 ns (u_sequencer.busy_count[13])
    bfjd_eco_fix  u_task_gram.job[0] +0.373 ns, worst +0.373 ns

Run 45 is the sign-off of both revisions from a clean checkout.

5 Not run or left
=================

The locked sequencer unit bench connects no ``slot_enable`` and runs only on
the base RTL, so it gives the repair no cover. The locked model writes a DF2
after a mid-slot core reset into its buffer, as release 1.0 does, while the
repaired RTL ignores it; no port shows the difference. The beat spacings of
the interface description other than 60 or 61 cycles were not played.
