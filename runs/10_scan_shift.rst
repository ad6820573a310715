.. -----------------------------------------------------------------------------
.. 10_scan_shift.rst      Shift simulation of the placed scan chains
.. -----------------------------------------------------------------------------

=============================================
Run 10: shift simulation of the placed chains
=============================================

``make scan-shift`` simulates the placed netlist in shift mode (``test_mode``
and ``scan_en`` at 1, both reset ports held high through the bypass, both
clocks at 20 MHz with rising edges together). Each chain gets 1,344 zeros, a
7-bit marker that carries the chain number, 1,344 bits of a 15-bit maximal
length sequence seeded by chain, and zeros again. ``scan_out`` is compared
with ``scan_in`` delayed by exactly the length that ``scan_chains.txt`` gives,
in every cycle from that length on. In the 8 cycles before the pattern's end
every listed flop is also read by name, so the order of the list is checked
as well as the length. The cells are zero-delay models written from the
functions of the typical Liberty by ``scripts/liberty_models.py`` (201 cell
types), and the SRAMs use the models in ``models/``. The simulator runs in
four states, so a flop that the pattern never reaches stays unknown and fails
the comparison.

The netlist was the placed one of the three-lane RTL, with 21,666 scan flops
(17,191 ``sdfxtp``, 4,439 ``sdfrtp``, 36 ``sdfstp``) and 7 ``sdlclkp`` clock
gates. The table gives the result of each chain.

==========  =======  ========  ==================  ==================
Chains      Clock    Length    scan_out bits       Flop reads
                               checked, wrong      wrong
==========  =======  ========  ==================  ==================
0 to 9      core     1,333     2,696 each, 0       0
10 to 15    core     1,332     2,697 each, 0       0
16          cfg      344       3,685, 0            0
==========  =======  ========  ==================  ==================

The run shifts 4,029 cycles (201 us of simulated time) and takes 7 s of wall
time at 2 threads. It ends::

    chain 16 length 344: scan_out 0 of 3685 bits wrong, flops 0 wrong
    FIGURE shift_cycles 4029
    SCAN SHIFT PASS

1 Bad input
===========

``make scan-shift-bad`` makes a copy of the same netlist in which the scan-data
nets of flops 100 and 700 of chain 3 are exchanged
(``tests/cases/scan_links_swapped.txt``). The path from ``scan_in[3]`` then
skips 600 flops, and those flops form a loop that the pattern never enters.
The run fails as it must::

    chain 3 length 1333: scan_out 1002 of 2696 bits wrong, flops 933 wrong
    ERROR: scripts/scan_shift_tb.sv:217: SCAN SHIFT FAIL: 1 of 17 chains

A chain list with two neighbouring entries of chain 0 exchanged, on the good
netlist, failed on the flop reads alone (8 wrong, ``scan_out`` clean). With
reads in 8 cycles, such an exchange escapes only when both flops see the same
8 bits, 1 case in 256.

2 Not checked
=============

Capture mode (``scan_en`` low in test mode) and the clock gates' behaviour
outside shift were not simulated. The models carry no delay, so shift timing
and hold stay with static timing in the shift mode. Only the placed netlist was
run, because no later stage writes a Verilog netlist yet. The target depends on
the placed database, so it places again when the layout's inputs have changed.
These runs were made with that database taken as current
(``make -o build/bfjd/place/bfjd.odb``), because design.json and the flow SDC
had changed since that netlist was synthesized.
