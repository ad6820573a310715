.. -----------------------------------------------------------------------------
.. 26_eco2_start_slack.rst  Slack read for the third form of ECO 2
.. -----------------------------------------------------------------------------

========================================================
Run 26: slack of the lane operand that ECO 2 now extends
========================================================

Run 24 showed that the noise term cannot be added behind the scratch write
word or into the peak. The write word's next value had 1.6 to 1.9 ns to
spare, and the add with its gate missed by 12.1 ns. This run read the routed
base of run 18 at ss, with its own parasitics, to find a place with slack for
the term. No stage was run and no database was written.

Two places were read. The lanes' accumulator operand (``base_re``, the
multiplexer that gives zero on a sum's first term) is where a sum can start
from v * 2^7, which loads T0 and T0L together and also the peak, so no add
is needed anywhere else. The Gram's result registers are where the term
could join a cycle later, one add for T0, one for T0L and one for the peak.

``flow/noise_start_slack.tcl``, run by itself in the router's timing
session on ``build/bfjd/route``, wrote::

    lane 0  bit 14  _105873_     sky130_fd_sc_hd__a22o_1  slack 1.517 ns
    lane 1  bit 14  _105602_     sky130_fd_sc_hd__a22o_1  slack 1.729 ns
    lane 2  bit  8  _118339_     sky130_fd_sc_hd__a22oi_1 slack 1.820 ns
    operand bits 7 to 14  worst setup slack 1.517 ns at ss
    detector_cfg D  worst setup slack 5.085 ns at ss

The table compares the places. The Gram figures come from the same session,
read with ``slack_max`` on the D pins of each register group.

=======================================  ============  =========================  ======
Place of the term                        Worst slack   Adds needed                Cells
=======================================  ============  =========================  ======
Lane operand bits 7 to 14 (chosen)       1.517 ns      none, one AND-OR a bit     37
``full_out`` (T0 results)                5.833 ns      8-bit add and 17-bit carry about 25
``low_sum`` (T0L snapshots)              1.419 ns      as above                   about 25
``peak`` (largest diagonal)              1.833 ns      as above                   about 25
``chol_req`` and ``peak`` (run 24)       1.355 ns      two adds, a 51-cell gate   112
=======================================  ============  =========================  ======

An add fits neither ``low_sum`` nor ``peak``. The lane operand takes one
AND-OR gate of about 0.4 ns, which leaves at least 1.1 ns. The select of
that gate needs the sum's first term, acc 0 and a diagonal flag. The first
two are lane registers, and the flag is a new register that the Gram sets
from its pass order, so no condition is decoded on the path. The 37 cells are
a synthesis of the flags and the lanes' gates alone (24 AND-OR gates, 3
select gates, 3 flops and 7 gates of the flags). The register and the
detector's copy add the 55 cells that run 24 built.

The copy drives the eight gates of each of the three lanes, whose operand
cells lie between x = 1,266 and 2,115 um. The sequencer's shadow registers sit
near x = 4,100 um, so the copy's flops must be placed beside the lanes, where
its load has about 5 ns to spare. The operand of lane 0 bit 14 has 1.517 ns
for the gate and the copy's wire together.

Not run: the layout of this form, its equivalence and its timing sign-off.
The cell names above are those of run 18 and must be found again in the
database of the first change before the script is written.
