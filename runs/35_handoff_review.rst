.. -----------------------------------------------------------------------------
.. 35_handoff_review.rst  Findings of the hand-off review of release 1.0
.. -----------------------------------------------------------------------------

=====================================================================
Run 35: findings of the hand-off review of release 1.0 (H1 to H8)
=====================================================================

The hand-off review of release 1.0 ran one ``make -k signoff THREADS=6
SIGNOFF_THREADS=12 RECORD=--release`` of a clean checkout on another machine
and passed, and listed seven smaller faults (design review, H1 to H7). This
run closes them on the layouts in ``build/`` and records what was measured.
Work on the bench command found an eighth (H8). All layout sessions ran at 6
threads, and the sign-off runs used ``--only``, so no verdict of a whole
sign-off comes from this run.

1 Layout thread count (H2)
==========================

The Makefile defaulted to ``THREADS = 8``, which also set the layout's
threads, while the committed views and runs 25 to 32 were made at 6. The
layout now takes ``LAYOUT_THREADS`` (6), set once in the Makefile, and
``PNR`` passes it to every session as ``THREADS`` as well, so a command-line
``THREADS`` reaches only simulations, synthesis and sign-off jobs. Neither
file is an input of a content stamp, and a recomputation of every stamp in
``build/`` gave the stored ones.

Synthesis of the base RTL at 2 and at 8 threads gave a netlist equal, byte
for byte, to the one in ``build/bfjd/synth``. The comment added to
``constraints/shift.sdc`` (section 4) changes the stamp of every stage,
because each stamp hashes all constraint files, so the base to its final
layout, ECO 1 and ECO 2 were rebuilt with ``make final eco THREADS=8``
(4 minutes). Every layout session logged ``Using 6 thread(s)``. The DEF of
each base stage from floorplan to route and the final DEFs and netlists of
both changes were equal to those before the rebuild, and ``make views
views-eco1 views-eco THREADS=8`` wrote all 18 committed views of the three
revisions unchanged (LEF, three Liberty corners and two SDC each). The GDS,
which holds its write date, was not compared. The stamp of the stall fix's
layout with both changes, which hashes the constraints too, changed, so that
layout is redone on its next make.

2 Bench simulator command and make unit (H6, H8)
================================================

The simulator's command with its shared options is now ``BENCH_SIM`` in the
tool settings. The Makefile exports it. The six unit scripts stop with
``BENCH_SIM: not set, run through make or take it from tools/tools.mk`` when
run without it, and the three unit makefiles read the tool settings when it
is not set. ECO 1's patch builds its ``ties-bad`` copy with it too.

``make unit`` had built neither the detector nor the matched-filter benches.
The four targets were phony pattern rules, for which make looks up no rule,
so ``make -n unit-detector-4`` printed ``Nothing to be done`` and CI passed
them without a run. They are static patterns now. ``make -j 2 unit
THREADS=4`` then took 1 minute 31 seconds: 44 detector runs passed at 4 and
3 lanes, each of the 8 swept runs with every corrupted check seen to fail
(0 missed), the 14 filter runs passed and each lane count's corrupted case
failed, and the field buffer and sequencer benches passed as before. ``make
bench-load-bad`` passed. Each other unit script (``run_datapath.sh``,
``wgt_tx``, ``chest_rx``, ``task_user``, the integration benches) and the
combiner bench passed with their failing cases failing, ECO 1's ``ties-bad``
failed as it must in a patched copy, and ``make mutant-sweep-110-bad`` and
``mutant-sim-94-bad`` gave their expected failures.

3 Cell count of the base (H5)
=============================

``signoff run signoff/bfjd.toml --only design,size`` on the synthesized
netlist gave::

    PASS  cells    92889 cells (at most 1.2e+05), buffers and ties aside; 80000 planned
    figures: synth_cells=93669

The netlist has 93,675 instances. Six are the SRAM macros (``u_df_buffer.u_df0``
to ``u_df2``, ``u_wgt``, ``u_cov``, ``u_chol``), which synthesis counts and
``synth_cells`` does not. The size check leaves out a further 778 buffers
and 2 tie cells. No cell is removed between synthesis and sign-off.

4 Shift-mode slack (H7)
=======================

Sign-off's slack check (``--only slack -j 6``) was run on each rebuilt
revision, before the shift constraints were commented. Each functional figure
equals the record of runs 25, 29 and 31. The worst shift items at ss were::

    recovery/shift/ss_100C_1v60  1.3261 ns, core_rst_n to u_sequencer.busy_count[13]$_DFFE_PP0P_/RESET_B
    setup/shift/ss_100C_1v60     6.495 ns, cfg_rst_n to u_regs.codes_q[44]$_DFFE_PP_/D

The table gives the figures of each revision.

==================================  ============  ============  ============
Figure at ss (ns)                   Base          With ECO 1    With both
==================================  ============  ============  ============
Setup, func                         +1.056        +0.203        +0.192
Setup, shift                        +6.495        +6.495        +6.471
Recovery, shift (``core_rst_n``)    +1.326        +1.326        +0.690
``setup_slack_shift_ss_100C_1v60``  1.326         1.326         0.690
Hold at ff, func                    +0.076        +0.076        +0.061
==================================  ============  ============  ============

With both changes the shift recovery ends at ``u_task_gram.job[0]``. Both
worst shift items start at a reset port and are timed by the ports' bound of
one ``core_clk`` period, which ``shift.sdc`` keeps from the functional
constraints. The constraint is kept and its reason is now written beside it:
with ``test_mode`` set the reset ports drive every flop's reset past the
synchronizers, and the bound lets the tester release a reset 12.82 ns ahead
of a shift edge rather than a whole 50 ns period. The comment leaves the
written constraints unchanged, so the committed views were not regenerated
(section 1 shows them equal).

5 Assertions of the second change (H4)
======================================

The three assertions that ``eco/eco2.patch`` adds now act only while the core
reset is released (``core_rst_sync_n`` in ``bfjd``, ``rst_n`` in the
sequencer). The patch still applies with no fuzz after ECO 1's (``make
eco-src``), and the stall fix's patch after both (``make eco-fix-src``, into
a folder of its own). Both failing cases still fail as designed::

    %Error: bfjd.sv:392: Assertion failed in bfjd_tb.dut: Gram done with diagonal flags 111 set
    %Error: bfjd.sv:397: Assertion failed in bfjd_tb.dut.unnamedblk1: lane 1 takes another task's operation while it holds a Gram diagonal
    %Error: sequencer.sv:336: Assertion failed in sequencer_tb.dut: noise variance copied while the Gram of the slot before runs

The RTL with both changes gave the same netlist before and after the guard
(93,474 instances), and ``make eco-equiv THREADS=6`` proved the final
layout's netlist equal to the patched RTL (EQUIVALENT, 1 minute 51 seconds
with the synthesis).

6 Lane operand of the second change (H3)
========================================

The project's diagonal-load check timed the Cholesky task's load of the
diagonal, while the second change puts v * 2^7 into the start value of lane
accumulator 0 at bits 7 to 14 of ``base_re``. For the revisions with that
change, ``revision_checks`` now reads the output of each of the 24 inserted
gates with ``flow/noise_start_slack.tcl`` and holds it to 1.1 ns
(``make eco-operand-slack``). The base revisions keep the 3 ns check of the
Cholesky task's load. On ``build/eco/final`` the check gave::

    lane 1  bit 13  eco2_lane_operand_1_13   sky130_fd_sc_hd__a21o_1  slack 0.480 ns
    lane 2  bit  8  eco2_lane_operand_2_8    sky130_fd_sc_hd__a21boi_1 slack 0.486 ns
    lane 2  bit 13  eco2_lane_operand_2_13   sky130_fd_sc_hd__a21o_1  slack 0.289 ns
    lane 2  bit 14  eco2_lane_operand_2_14   sky130_fd_sc_hd__a21o_1  slack 0.322 ns
    FAIL lane operand: worst setup slack 0.289 ns at ss over 24 pins (at least 1.100 ns), at eco2_lane_operand_2_13/X

Eleven of the 24 gates are under 1.1 ns, four on lane 1 and seven on lane 2.
The same script on the layout of the first change, where the operand is the
multiplexer's output, read 1.549 ns at lane 2 bit 13. The worst path through
that bit runs from the lane's ``acc`` flop (``control_term[8]``) through the
multiplexer's control input, and the table compares it on the two layouts.

=======================================  =============  =============
Lane 2, bit 13 (ns, pF at ss)            First change   Both changes
=======================================  =============  =============
Load on ``control_term[8]``              0.017          0.140
``control_term[8]`` clock to Q           0.776          1.457
Inverter behind it                       0.203          0.563
Operand gate                                            0.237
Slack at the operand                     1.549          0.289
=======================================  =============  =============

The change's select gate of lane 2 (``eco2_lane_select_2``) reads that flop
from 522 um away, at the mean place of the lane's eight gates, and its wire
costs about 1 ns. The specification expected about 0.4 ns for the gate
alone. A select gate beside the ``acc`` flop, or a buffer there, would give
the time back, but that is a change of the ECO script and was not made here.
The miss stands in ``signoff/pending`` as ``bfjd_eco/lane_operand``, and the
check reports it as open, so ``make eco-checks`` goes on. A pending key
whose check passes fails. ``make operand-slack-bad``, a report of 1.05 ns,
fails as it must::

    FAIL lane operand: worst setup slack 1.050 ns at ss over 24 pins (at least 1.100 ns), at eco2_lane_operand_1_13/X

Sign-off's setup slack of the revision stays +0.192 ns at ss.

7 Run time of the release command (H1)
======================================

Run 32 ran on this machine, which has 15 cores (``nproc``) and 47 GiB of
memory (``free -g``). The review's run on another 15-core machine, with an
empty home folder, took 4 hours 48 minutes against 2 hours 51 minutes. The
README now gives both and asks for about 5 hours.

8 Not run
=========

No whole ``make signoff`` or ``signoff run`` was made, so the verdicts of
run 32 are not renewed. Whether ``--release`` refuses a pending row of the
project's own checks was not tried. ``make ci`` was not run as a whole, and
its time with the detector and filter benches, which it now runs, was not
measured. The top-level bench runs of the revision with both changes were
not run again with the guarded assertions, which can fire less often but not
more. The lane-operand miss has no fix.
