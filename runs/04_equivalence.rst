.. -----------------------------------------------------------------------------
.. 04_equivalence.rst     Equivalence of the placed netlist
.. -----------------------------------------------------------------------------

=========================================
Run 04: equivalence of the placed netlist
=========================================

The equivalence job that proved a small trial top in 26 s gave no answer on the
full RTL. The placed netlist ran for 19 minutes, and the synthesized netlist alone
for 15, both ending::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, which may be cfg_rst_n=0, core_rst_n=0

The reference's findings name x values: constants, a memory read and three
array reads that can pass the end of their arrays (``df_buffer.sv`` line 418,
``task_filter.sv`` line 693, ``task_solve.sv`` line 591). Synthesis gives those
any value, so the job must let an x of the RTL stand for any value
(``golden_x: dont_care``), and the registers without a reset need the design to
start from its resets. The job now names both resets, held for four clock ticks,
and sets ``golden_x`` from the findings.

==============================  =================  ============
Netlist against the RTL         Before             After
==============================  =================  ============
Synthesized                     no answer, 900 s   equal, 27 s
Placed (scan, buffers, repair)  no answer, 1200 s  equal, 35 s
==============================  =================  ============

A placed netlist with one ``and2`` turned into an ``or2`` was not found equal:
the job ended without an answer after 850 s and exit 2, which fails the make
target. The proof compares registers freely (``mode: replace``), so sign-off's
own register-by-register check is still to be run.
