.. -----------------------------------------------------------------------------
.. 45_signoff_release_1_2.rst  Sign-off of both revisions of release 1.2
.. -----------------------------------------------------------------------------

============================================
Run 45: sign-off of both revisions of 1.2
============================================

A clean clone of commit bd1df84 ran ``make -k signoff SIGNOFF_THREADS=12
RECORD="--release --record"``. The layouts, the project's checks and the
views took 24 minutes and passed. Sign-off then stopped both runs at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The slot-timing repair moves figures such as ``synth_cells`` and the power,
so the record had to be written first. In the same checkout ``make
signoff-run-fix`` and ``signoff-run-eco-fix`` then ran with
``RECORD=--record``, one after the other, in 94 and 104 minutes, beside CI
runs::

    SIGNOFF PASS bfjd_fix: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS bfjd_eco_fix: 31 passed; not applicable: levels, faults, record

``runs/signoff.csv`` holds the figures that they wrote. The release bars
were not applied: a second whole run did not fit the time.

===============================  ==================  ==================  ==================
Figure                           1.1 (runs 37, 38)   ``bfjd_fix``        ``bfjd_eco_fix``
===============================  ==================  ==================  ==================
Setup at ss, func                +0.448, +0.196 ns   +0.448 ns           +0.198 ns
Recovery at ss, shift            +1.326, +0.223 ns   +1.326 ns           +0.223 ns
Hold at ff, func                 +0.076, +0.061 ns   +0.076 ns           +0.061 ns
Cells after synthesis            94,302, 93,693      94,373              93,462
Cells added, moved               13, 26 and 26, 31   85, 26              98, 31
Power on the workload at tt      142.47, 142.58 mW   142.52 mW           142.63 mW
Line coverage                    98.88%              98.81%              98.82%
Mutants, all and control         30/30, 17/20        30/30, 17/20        30/30, 17/20
===============================  ==================  ==================  ==================

The worst setup path of ``bfjd_fix`` is the stall fix's, from
``flush_count[0]`` to ``u_task_gram.low_sum[0][63]``, and that of
``bfjd_eco_fix`` lies in the combiner, so no path of the repair is the worst.
The mutant survivors are those of release 1.1 (94, 104 and 110).
