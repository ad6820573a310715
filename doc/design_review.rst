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
plan later added cases R1 to R5. The plan and the specification carry every fix
below. The last column gives the test or run that covers each finding, and the
status column says whether it has passed.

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
     - bench run ``workload`` (model comparison at 8 users), lane operand tables in the unit documents
     - not run yet
   * - O2, L1
     - high
     - The data-field map sends L = 1,407 and L = 0 to the same word in every field
     - L = 1,407 stays at physical word 1,407
     - bench run ``fields`` (five or more fields, first and last symbol of every user)
     - not run yet
   * - O3, B2
     - medium
     - Gaps of 12 um leave no room for port-1 pins and get no taps
     - Port-0 gaps of about 45 um, tie gaps and ends of about 15 um with placement blockage, 10 um margin north of the macros
     - floorplan check in CI, routed layout with no open on a macro pin
     - not run yet
   * - O4
     - medium
     - Substitution at 9 to 11 cycles an unknown misses a 2,450-cycle window
     - Substitution is bound by its loop. The B part of each block row runs on all lanes, and the windows follow the measured loop
     - ``FIGURE slot_cycles`` of run ``workload``
     - not run yet
   * - O5
     - medium
     - Four leading block rows need 612 words of ``u_chol``
     - Three leading block rows, T0 half stored, pivots in the diagonal words, forward substitution in place: 512 words
     - model self-check of the word map, bench run ``workload``
     - not run yet
   * - L2
     - high
     - Random power-up contents of ``u_wgt`` decide the first slot, and zero is a fixed point of the iteration
     - A core reset writes unit beams into both weight sets. An all-zero vector restarts from the unit vector of the largest diagonal entry
     - bench runs ``core_reset`` and ``zero_user``, gate-level runs from random starts
     - not run yet
   * - L3
     - high
     - Missing estimates hang the per-user task, late ones pair with the wrong slot, and a stalled symbol consumer stops the lanes
     - Deadline at cycle 26,000, old effective channels used and the slot flagged, slot parity on both streams, held-back symbols dropped and counted
     - bench run ``late``
     - not run yet
   * - L4
     - medium
     - A cfg reset or a split update loads a mixed configuration, and 8 users overrun 3 lanes
     - COMMIT written last gates the shadow load, the configuration registers take the synchronized reset, the user count is clamped
     - bench run ``cfg_reset``
     - not run yet
   * - L5
     - medium
     - Full-scale beams round to +128 and wrap
     - The combiner saturates to [-127, 127]
     - bench run ``fullscale``
     - not run yet
   * - B1
     - high
     - No met4 strap reaches the SRAM rings
     - Met5 straps at the chip grid's positions, joined by via4 to the rings and the met4 straps
     - sign-off grid, macros and ir checks
     - not run yet
   * - B3
     - medium
     - Skew across the band leaves 10 ns, and port registers at the band's ends miss the port window
     - Stage budgets of 10.5 and 10 ns, port registers within 0.35 ns of their mean
     - own skew script, sign-off clocks check
     - not run yet
   * - B4
     - medium
     - The pivot far from the lanes puts wire into the 8-cycle loop
     - Pivot at the east end of the lane block, 7 of 8 cycles used including wire
     - pivot latency assertion in the detector unit bench, placed timing
     - not run yet
   * - B5
     - medium
     - Aligning the noise variance over an unbounded exponent does not fit the 3 ns kept
     - E spans 16 places and is held for the slot. The variance is aligned once a slot
     - ECO 2 cell count and the ECO revision's sign-off run
     - not run yet
   * - R1
     - high
     - The next DF1 overwrites DF2 chips that the matched filter still has to read (four passes a pair)
     - The filter works in groups of at most 8 symbols and finishes both beams and every user of a group before the next
     - bench run ``fields``, df_buffer unit bench
     - not run yet
   * - R2
     - high
     - The last symbol of a field has only 16 chips, but T0 assumes the full response, so it leaves at half gain
     - The matched filter of the last symbol uses the stored chips only, and its diagonal block T0L is factored separately as DL
     - model self-check (noiseless single path), bench run ``fields``
     - not run yet
   * - R3
     - high
     - A configuration change or cfg reset at a slot boundary corrupts or loses the previous DF2
     - The detector keeps its own copy of the configuration from the start of DF1's matched filter until that slot's DF2 is solved
     - bench run ``cfg_reset``
     - not run yet
   * - R4
     - medium
     - One parity bit lets stale estimates pass after an idle period of an even number of slots
     - After a reset or an idle slot the block discards estimates until cycle 26,000 of a complete slot
     - bench run ``idle_parity``
     - not run yet
   * - R5
     - medium
     - No rule for weights that the downlink beamformer does not accept
     - ``wgt_`` never stalls the sequencer. A vector that finds the holding buffer busy is dropped whole and counted
     - bench run ``wgt_stall``
     - not run yet

Findings that were checked and held: the macro area and the core at 45% and
3.5:1, the slot length, the word counts of ``u_wgt``, ``u_cov`` and the data
field, the lifetimes of the effective channels and the Cholesky rows, the SRAM
read path, one transport stage over the farthest fetch, the pin counts of every
edge, and the IR drop of the band.
