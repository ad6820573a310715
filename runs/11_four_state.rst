.. -----------------------------------------------------------------------------
.. 11_four_state.rst      Unknown control outputs in a four-state RTL run
.. -----------------------------------------------------------------------------

==============================================
Run 11: control outputs in a four-state run
==============================================

``make four-state`` runs the RTL of design.json in four states from an unknown
start, with the SRAM models of ``models/`` and a zero-delay model of the
``sdlclkp`` clock gate cell written from the typical Liberty. Both resets are
held low for the first 16 ``core_clk`` cycles. From cycle 8 on, while the
resets are still asserted, the testbench samples every control output in the
low phase of each ``core_clk`` cycle and counts the samples in which any bit is
X or Z. The outputs are ``chest_tready``, ``wgt_tvalid``, ``wgt_tlast``,
``sym_tvalid``, ``sym_tlast``, ``axil_awready``, ``axil_wready``,
``axil_bvalid``, ``axil_bresp``, ``axil_arready``, ``axil_rvalid``,
``axil_rresp`` and ``scan_out``.

The stream inputs stay idle with ``wgt_tready`` and ``sym_tready`` high. At
cycle 1,500 an AXI4-Lite burst writes ``USERS``, ``ITERATIONS``,
``BEAM_SHIFT``, ``CHANNEL_SHIFT`` and four ``CODE_k`` registers, an unmapped
address (SLVERR) and ``STATUS`` (read-only), reads back six registers and an
unmapped address, and sets ``COMMIT``. ``cfg_rst_n`` alone is then pulsed at
cycle 2,200, ``core_rst_n`` alone at cycle 2,600, each for 8 cycles and away
from a clock edge, and three more transfers follow at cycle 3,200. The run
lasts 4,000 cycles, 21 transfers, and takes under 2 s.

1 Result
========

The run fails. Both ``tlast`` outputs are unknown in every sample, and every
other control output is known from cycle 8 on::

    wgt_tlast unknown in 3992 of 3992 samples, first at cycle 8
    sym_tlast unknown in 3992 of 3992 samples, first at cycle 8
    ERROR: scripts/four_state_tb.sv:317: FOUR STATE FAIL: 2 control outputs unknown after reset

``wgt_tlast`` (``rtl/wgt_tx.sv``, line 108) and ``sym_tlast``
(``rtl/sym_tx.sv``, line 101) are loaded in the output data register, which
has no reset, so each holds X until the first beat leaves. The fix is to give
both the reset of their ``tvalid``, loading them on ``advance`` as now. A run
with copies of the two files changed in that way (kept under ``build/`` and not
committed) passed. The table compares the two runs.

==============================  ===================  ===================
Output                          RTL as committed     tlast with reset
==============================  ===================  ===================
``wgt_tlast``                   unknown, 3,992       known
``sym_tlast``                   unknown, 3,992       known
Other 11 control outputs        known                known
AXI4-Lite transfers             21, none timed out   21, none timed out
Verdict                         FOUR STATE FAIL      FOUR STATE PASS
==============================  ===================  ===================

The check stays failing until the RTL changes. The ``four-state`` target
therefore fails on the committed design.

2 Bad input
===========

``make four-state-bad`` replaces ``rtl/axil_regs.sv`` with
``tests/cases/four_state_bad/axil_regs.sv``, in which the write response
register (``axil_bvalid``, ``axil_bresp``) has lost its reset. The run fails
as it must, on more outputs than the committed RTL::

    axil_awready unknown in 130 of 3992 samples, first at cycle 1503
    axil_bvalid unknown in 1755 of 3992 samples, first at cycle 8
    axil_bresp unknown in 1761 of 3992 samples, first at cycle 8
    ERROR: scripts/four_state_tb.sv:315: FOUR STATE FAIL: 2 AXI4-Lite transfers timed out

``axil_bvalid`` becomes known in the end because the simulator takes the else
branch of an ``if`` on an unknown condition, and the next ``axil_bready``
clears the register. Such optimism can hide an unknown that a netlist would
show.

3 After the fix
===============

Commit f78239a gives ``wgt_tlast`` and ``sym_tlast`` the reset of their
``tvalid``. The same run then passes, with every control output known in all
3,992 samples::

    wgt_tlast unknown in 0 of 3992 samples
    sym_tlast unknown in 0 of 3992 samples
    FOUR STATE PASS

All ten runs of the top-level testbench still pass on that commit.

4 Not checked
=============

Data outputs (``tdata``, ``tuser``, ``axil_rdata``) were not judged, and no
stream traffic was offered. The run starts from unknown values only, without
the random two-state starts of the gate-level runs, and the netlists were not
run in four states.
