.. -----------------------------------------------------------------------------
.. design_review.rst      Review findings of the plan and their cover
.. -----------------------------------------------------------------------------

=========================
Aytosa-BFJD design review
=========================

1 Method
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show, each with a failing case. A second review of the
plan added cases R1 to R5, and the first runs of the design added C1 to C5,
which changed the plan and were reviewed the same way. The plan and the
specification carry every fix below. The covering column gives the test or
run that covers each finding, and the status column says whether it has
passed, and in which run.

2 Findings
==========

The table lists every finding with its fix and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - O1
     - high
     - No memory holds the 31-tap composite responses that the matched filter and the Gram need, and ``u_cov`` gives two taps a cycle where four lanes need four
     - A code unit in each lane forms them one tap a cycle from 16 resident effective-channel taps. The lanes take four users of one beam and share one chip word
     - bench run ``workload`` (model comparison at the full user count), lane operand tables in the unit documents
     - passed: bench ``workload`` at 6 users on 3 lanes (commit 5ab9435)
   * - O2, L1
     - high
     - The data-field map sends L = 1,407 and L = 0 to the same word in every field
     - L = 1,407 stays at physical word 1,407
     - bench run ``fields`` (five or more fields, first and last symbol of every user)
     - passed: bench ``fields`` over six fields (commit 5ab9435)
   * - O3, B2
     - medium
     - Gaps of 12 um leave no room for port-1 pins and get no taps
     - Port-0 gaps of about 45 um, tie gaps and ends of about 15 um with placement blockage, 10 um margin north of the macros
     - floorplan check in CI, routed layout with no open on a macro pin
     - floorplan check in CI passed, routed layout not run yet
   * - O4
     - medium
     - Substitution at 9 to 11 cycles an unknown misses a 2,450-cycle window
     - Substitution is bound by its loop. The B part of each block row runs on all lanes, and the windows follow the measured loop
     - ``FIGURE slot_cycles`` of run ``workload``
     - passed: ``slot_cycles`` 40,443 of 52,650 at 6 users on 3 lanes (commit acc3f98)
   * - O5
     - medium
     - Four leading block rows need 612 words of ``u_chol``
     - Three leading block rows, T0 half stored, pivots in the diagonal words, forward substitution in place: 512 words
     - model self-check of the word map, bench run ``workload``
     - passed: model word-map self-check and bench ``workload``
   * - L2
     - high
     - Random power-up contents of ``u_wgt`` decide the first slot, and zero is a fixed point of the iteration
     - A core reset writes unit beams into both weight sets. An all-zero vector restarts from the unit vector of the largest diagonal entry
     - bench runs ``core_reset`` and ``zero_user``, gate-level runs from random starts
     - passed: bench ``core_reset`` and ``zero_user``. Gate-level runs not run yet
   * - L3
     - high
     - Missing estimates hang the per-user task, late ones pair with the wrong slot, and a stalled symbol consumer stops the lanes
     - Deadline at cycle 26,000, old effective channels used and the slot flagged, slot parity on both streams, held-back symbols dropped and counted
     - bench run ``late``
     - passed: bench ``late`` (commit 5ab9435)
   * - L4
     - medium
     - A cfg reset or a split update loads a mixed configuration, and 8 users overrun 3 lanes
     - COMMIT written last gates the shadow load, the configuration registers take the synchronized reset, the user count is clamped
     - bench run ``cfg_reset``
     - passed: bench ``cfg_reset`` (commit 5ab9435)
   * - L5
     - medium
     - Full-scale beams round to +128 and wrap
     - The combiner saturates to [-127, 127]
     - bench run ``fullscale``
     - passed: bench ``fullscale`` (commit 5ab9435)
   * - B1
     - high
     - No met4 strap reaches the SRAM rings
     - Met5 straps at the chip grid's positions, joined by via4 to the rings and the met4 straps
     - sign-off grid, macros and ir checks
     - not run yet (needs the routed layout)
   * - B3
     - medium
     - Skew across the band leaves 10 ns, and port registers at the band's ends miss the port window
     - Stage budgets of 10.5 and 10 ns, port registers within 0.35 ns of their mean
     - own skew script, sign-off clocks check
     - not run yet (needs the clock tree)
   * - B4
     - medium
     - The pivot far from the lanes puts wire into the 8-cycle loop
     - Pivot at the east end of the lane block, 7 of 8 cycles used including wire
     - pivot latency assertion in the detector unit bench, placed timing
     - passed: 7 cycles on every column in the detector unit bench. Placed timing not read yet
   * - B5
     - medium
     - Aligning the noise variance over an unbounded exponent does not fit the 3 ns kept
     - E spans 16 places and is held for the slot. The variance is aligned once a slot
     - ECO 2 cell count and the ECO revision's sign-off run
     - not run yet (ECO 2)
   * - R1
     - high
     - The next DF1 overwrites DF2 chips that the matched filter still has to read (four passes a pair)
     - The filter works in groups of at most 8 symbols and finishes both beams and every user of a group before the next
     - bench run ``fields``, df_buffer unit bench
     - passed: bench ``fields`` and the data-field unit bench
   * - R2
     - high
     - The last symbol of a field has only 16 chips, but T0 assumes the full response, so it leaves at half gain
     - The matched filter of the last symbol uses the stored chips only, and its diagonal block T0L is factored separately as DL
     - model self-check (noiseless single path), bench run ``fields``
     - passed: model single-path self-check and bench ``fields``
   * - R3
     - high
     - A configuration change or cfg reset at a slot boundary corrupts or loses the previous DF2
     - The detector keeps its own copy of the configuration from the start of DF1's matched filter until that slot's DF2 is solved
     - bench run ``cfg_reset``
     - passed: bench ``cfg_reset``
   * - R4
     - medium
     - One parity bit lets stale estimates pass after an idle period of an even number of slots
     - After a reset or an idle slot the block discards estimates until cycle 26,000 of a complete slot
     - bench run ``idle_parity``
     - passed: bench ``idle_parity``
   * - R5
     - medium
     - No rule for weights that the downlink beamformer does not accept
     - ``wgt_`` never stalls the sequencer. A vector that finds the holding buffer busy is dropped whole and counted
     - bench run ``wgt_stall``
     - passed: bench ``wgt_stall``
   * - C1
     - high
     - The late-estimate deadline at cycle 27,000 leaves the DF1 chain of a late slot (25,300 cycles at 8 users) 300 cycles short of DF2's latest filter start, so 24 symbols are lost
     - Estimates are due by cycle 26,000
     - bench run ``late``
     - passed: bench ``late`` (commit 500a182)
   * - C2
     - high
     - The next field's first chip overwrites words that the matched filter reads about 560 cycles after its start, so a start just before that chip corrupts the field unflagged
     - The filter must start 650 cycles ahead of the next field's first chip, else the field is flagged and counted
     - data-field unit bench with a reader started 300 cycles ahead, which must fail
     - passed: the unit bench fails with the late reader and passes with the nominal start
   * - C3
     - medium
     - With unequal beam shifts the Gram weights beam b by 4^(s_b) while the matched filter weights every beam alike, so the equalizer is no longer zero-forcing
     - The effective channel takes the shift S_G + s_b, the same 2^(-s_b) as its chips
     - model zero-forcing self-check with unequal beam shifts
     - passed: worst error 0.024 of a symbol with shifts of 12 and 13, against 1.11 with the opposite weighting
   * - C4
     - medium
     - After a core reset ``u_cov`` holds no effective channels, so late estimates in the first served slot detect with undefined words and gate-level runs from random starts disagree
     - The weight initialization also clears ``u_cov`` (512 cycles)
     - bench run ``core_reset``, gate-level runs from random starts
     - passed: bench ``core_reset``, gate-level runs of the synthesized and final netlists from random starts (runs 16 and 17)
   * - C5
     - low
     - The plan registers every input in its first flop. A stream master must hold VALID until the handshake, so its READY input steers its output registers in the same cycle, and the AXI4-Lite slave decodes the address of a transfer in the cycle of its handshake
     - ``wgt_tready``, ``sym_tready`` and the AXI4-Lite inputs pass handshake and decode logic before their first flop. Every other input is registered first and every output leaves a flop. The port budgets are unchanged
     - sign-off timing of the port budgets at every corner
     - passed: slack check of run 17

Findings that were checked and held: the macro area and the core at 45% and
3.5:1, the slot length, the word counts of ``u_wgt``, ``u_cov`` and the data
field, the lifetimes of the effective channels and the Cholesky rows, the SRAM
read path, one transport stage over the farthest fetch, the pin counts of every
edge, and the IR drop of the band.
