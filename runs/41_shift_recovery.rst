.. -----------------------------------------------------------------------------
.. 41_shift_recovery.rst  Shift-mode reset recovery traced in both revisions
.. -----------------------------------------------------------------------------

===========================================================================
Run 41: shift-mode recovery at ``u_task_gram.job[0]``, +1.608 to +0.224 ns
===========================================================================

In shift mode the reset ports keep their functional bound of one
``core_clk`` period (12.82 ns), and with ``test_mode`` set ``core_rst_n``
reaches every flop's reset pin through the synchronizer's bypass multiplexer.
Runs 38 and 39 read +0.223 ns of recovery slack at ss for ``bfjd_eco_fix``
at ``u_task_gram.job[0]``, against +1.326 ns for ``bfjd_fix``, and the cause
was not traced. This run traces it. No layout, layout script or constraint
was changed, and the layouts of release 1.1 stay as they are.

The new script ``flow/shift_recovery.tcl`` reads a revision's final database
with the ss Liberty, the shift constraints (with their 5% derate) and routed
parasitics, turns on recovery checks in on-chip-variation analysis, and writes
the path to ``u_task_gram.job[0]`` RESET_B, the worst reset pins and a table
of each driver on the path with its place in the DEF. ``make
shift-recovery-fix``, ``shift-recovery-eco-fix`` and ``shift-recovery-eco``
run it into ``build/<revision>/shift_recovery``. ``SHIFT_SPEF`` names
sign-off's ss parasitics in place of the revision's own. Each run took 4 to
7 s. They were run with ``LAYOUT_THREADS=4`` and with ``-o`` on the final
database, so that make did not revisit the layout. The sign-off figures come
from ``make timing-fix`` and ``make timing-eco-fix`` on the same layouts,
which gave the shift figures of run 39 again (+1.326 and +0.223 ns).

1 Agreement with sign-off
=========================

With sign-off's ss parasitics the script gives sign-off's slacks within
2 ps. With the flow's own parasitics it reads 0.10 to 0.18 ns more slack.
The corner, the derate and the analysis are the same in both, which leaves
the extraction. The flow extracts with the platform's rules, and sign-off
with the PDK's maximum deck and its own via resistances.

=====================================  ==========  ==============  ============
Recovery slack at ss (ns)              Sign-off    Script with     Script with
                                                   sign-off's      the flow's
                                                   parasitics      parasitics
=====================================  ==========  ==============  ============
``bfjd_fix``, worst pin                +1.326      +1.326          +1.429
``bfjd_fix``, ``u_task_gram.job[0]``   +1.607      +1.608          +1.785
``bfjd_eco_fix``, ``job[0]`` (worst)   +0.223      +0.224          +0.373
=====================================  ==========  ==============  ============

The two figures of run 39 are at different pins. In ``bfjd_fix`` the worst
pin is ``u_sequencer.busy_count[13]``, and ``u_task_gram.job[0]`` has
+1.607 ns. In ``bfjd_eco_fix`` the sequencer's pins keep +1.323 ns, so the
whole loss is at ``u_task_gram`` and at the second change's own flops
(``eco2_copy_flop_*`` +0.344 to +0.553 ns, ``eco2_lane_flag_2`` +0.643 ns).
The port bound ignores clock latency, so the reports show no clock path.

2 The path
==========

Both paths share their first 38 cells. The tree runs from the port at the
south edge (x = 2,271 um) about 985 um east and 270 um north to the bypass
multiplexer ``_081812_`` (3.105 ns), then about 1,920 um west across the band
to ``load_slew14380`` (x = 1,332 um), with 5.2 mm of routed wire on the whole
path. The flop stands at (1,613, 431) um, 406 um from that buffer. The end of the path in
``bfjd_fix``::

    Fanout   Cap    Slew   Delay    Time
         9  0.121  0.382   0.407  11.445 ^ load_slew14380/X (sky130_fd_sc_hd__buf_6)
                   0.388   0.038  11.484 ^ u_task_gram.job[0]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                           0.272  13.092   library recovery time
                                   1.608   slack (MET)

and in ``bfjd_eco_fix``::

         4  0.048  0.224   0.324  11.379 ^ load_slew14380/X (sky130_fd_sc_hd__buf_4)
         5  0.035  0.171   0.373  11.760 ^ load_slew18508/X (sky130_fd_sc_hd__buf_4)
         2  0.020  0.168   0.331  12.094 ^ load_slew18510/X (sky130_fd_sc_hd__buf_2)
         1  0.008  0.172   0.277  12.372 ^ load_slew18509/X (sky130_fd_sc_hd__clkbuf_1)
         4  0.044  0.129   0.278  12.651 ^ load_slew18544/X (sky130_fd_sc_hd__buf_8)
         2  0.030  0.148   0.308  12.967 ^ load_slew18540/X (sky130_fd_sc_hd__buf_4)
                   0.148   0.004  12.971 ^ u_task_gram.job[0]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                           0.375  13.195   library recovery time
                                   0.224   slack (MET)

The next table gives the stages that differ, with sign-off's parasitics. A
stage's delay runs from its driver's input to the next load on the path, and
the wire is the routed length of the net it drives.

==================  ===========================  ===========================
Stage               ``bfjd_fix``                 ``bfjd_eco_fix``
==================  ===========================  ===========================
``rebuffer8598``    buf_2, 2 loads, 0.512 ns     buf_2, 3 loads, 0.527 ns
``load_slew14380``  buf_6, 9 loads, 476 um,      buf_4, 4 loads, 178 um,
                    0.445 ns                     0.331 ns
``load_slew18508``                               buf_4, 5 loads, 101 um,
                                                 0.376 ns
``load_slew18510``                               buf_2, 2 loads, 74 um,
                                                 0.332 ns
``load_slew18509``                               clkbuf_1, 1 load, 5 um,
                                                 0.278 ns
``load_slew18544``                               buf_8, 4 loads, 151 um,
                                                 0.286 ns
``load_slew18540``                               buf_4, 2 loads, 129 um,
                                                 0.313 ns
Arrival at RESET_B  11.484 ns                    12.971 ns
Recovery time       0.272 ns                     0.375 ns
Slack               +1.608 ns                    +0.224 ns
==================  ===========================  ===========================

The arrival grows by 1.487 ns. The sharper edge at the pin (0.148 against
0.388 ns) gives back 0.103 ns of library recovery time, which leaves 1.384 ns.

3 Cause
=======

The script was also run on the layouts between the two, with their own
parasitics, since sign-off's were not extracted for them. ECO 1 and the
fix's first stage on ECO 2 have no make target and were run with the same
variables by hand. The arrival at
``job[0]`` and its slack were:

=====================================================  ==========  ==========
Layout                                                 Arrival     Slack
=====================================================  ==========  ==========
ECO 1 (``build/eco1/final``) and ``bfjd_fix``          11.312 ns   +1.786 ns,
                                                                   +1.785 ns
Both ECOs (``build/eco/final``)                        12.311 ns   +0.866 ns
Both ECOs and the fix (``build/eco_fix/fix``)          12.826 ns   +0.373 ns
``bfjd_eco_fix``, after the operand repair             12.826 ns   +0.373 ns
=====================================================  ==========  ==========

Sign-off read +0.690 ns at ``job[0]`` on the layout with both ECOs (run 35),
so the second change took 0.92 ns of the slack and the fix on its layout
0.47 to 0.49 ns. The operand repair of run 36 changed nothing on the path.

In the base, ``load_slew14380`` drives ``job[0]``, ``job[1]`` and
``peak[33]`` to ``peak[39]`` of ``u_task_gram``. ECO 2 connects each new
reset pin to the reset net whose driver lies nearest (``nearest_copy`` in
``flow/eco_edit.tcl``). Its eight copy flops (``sdfrtp_4``, placed at x =
1,521 to 1,563 um among the lanes' operand gates) and ``eco2_lane_flag_2``
end up below that same net, and ``eco2_lane_flag_1`` on a branch of
``rebuffer8598``, two stages earlier on the path. The ECO's repair then split the overloaded net
with buffers in series. ``load_slew14380`` became a buf_4, and ``job[0]``
now sits behind ``load_slew18508``, ``load_slew18510`` (buf_16) and
``load_slew18509`` (buf_6). The last two also drive the copy flops and
``eco2_lane_flag_2``. These are
measured in the databases. That the copy flops were first connected to the
net of ``load_slew14380`` follows from the repair, which buffers within a
net and moves no load between nets.

The fix then moved the copy flops 80 to 140 um east, beside their clock
leaves (``flow/fix.tcl``), without connecting their reset pins again. Its
repair of those reset nets added ``load_slew18539`` to ``load_slew18544``,
made ``load_slew18510`` a buf_2 and ``load_slew18509`` a clkbuf_1, and put
``load_slew18544`` and ``load_slew18540`` in front of ``job[0]``. The
flop had not moved, but two more stages and two weaker drivers lay ahead of
it.

None of these repairs could see the path. No layout script reads the shift
constraints or turns on recovery checks, and in functional mode the
multiplexer selects the synchronizer. The functional recovery from
``u_core_reset.stage[1]`` to ``job[0]`` fell in the same way in sign-off's
reports, from +3.055 to +1.674 ns.

4 What a later layout must do
=============================

The following is reasoning from the figures above. It was not tried on a
layout.

- A change that adds reset pins must give them a branch of their own, driven
  from a net ahead of the pins that it would otherwise share, and must never
  put existing reset pins behind its new buffers. The script that connects
  them must choose a net by its recovery slack as well as by distance, and
  must connect a flop's reset pin again whenever the flop is moved.
- Every layout script that repairs timing must time the shift constraints
  with recovery checks on, or the change must run this script before routing
  and stop on a loss of margin at any reset pin.
- In ``bfjd_eco_fix`` the quickest repair would be one buffer beside
  ``u_task_gram`` (near (1,610, 420) um), driven from ``net13556``, for
  ``job[0]`` and ``job[1]``. That replaces 1.9 ns of stages with about the
  0.45 ns that the base spends there. The copy flops (+0.343 ns) would then
  be the worst pins and would need the same treatment.
- The next base layout must build the core reset as a tree, and not as
  today's chain of 39 cells that uses 11.5 of the 12.82 ns, with the
  synchronizer and its bypass multiplexer placed near ``core_rst_n`` and a
  stated recovery margin kept for late changes.

5 Not checked
=============

Sign-off's parasitics were read only for ``bfjd_fix`` and ``bfjd_eco_fix``.
The two layouts in between were read with the flow's parasitics, which read
0.10 to 0.18 ns optimistic. Removal (the hold side of the reset) and the tt
and ff corners were not looked at. The script writes reports and has no
limit, so it has no failing case of its own. It stops when it finds no
recovery check at a reset pin or at ``u_task_gram.job[0]``. None of the
repairs in section 4 was tried.
