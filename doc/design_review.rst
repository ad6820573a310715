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
plan added cases R1 to R5, and the runs of the design added C1 to C9,
which changed the plan and were reviewed the same way. V1 to V8 are cases of
the interface and the testbench found after the RTL freeze. The second late
change was reviewed the same way from its specification, which added EN1 to
EN10 (numbers and timing) and ER1 to ER15 (registers, clocking, reset and
testability). Its third form, in which the term is the start value of the
lanes' diagonal sums, was reviewed the same way and added ES1 to ES7. The
hand-off review of release 1.0, one ``make signoff`` of a clean checkout run
as a new user would, added H1 to H7, and the work on them found H8. The
plan and the specification carry every fix below, except for V7, which found
a fault of the 1.0 RTL that the stall fix of release 1.1 removes, and H3,
whose margin the layout with both changes misses. The design of the stall fix
was reviewed the same way from the requirements and the specification alone,
which added SF1 to SF7, and specifying its outcomes added SF8 and SF9. Runs
of the 1.1 revisions at the ports found ST1 to ST4, which release 1.2 mends
in the RTL (ST1 to ST3) and in the interface description (ST4). The
covering column gives the test or run that covers each finding, and the status
column says whether it has passed, and in which run.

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
     - floorplan check in CI (``make check-floorplan``), sign-off routing, DRC and LVS checks of the routed layout
     - passed: floorplan check in CI, and the routed layout of run 18 with no router violation, no DRC marker and clean LVS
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
     - model self-check of the word map (``python3 -m pytest model``), bench run ``workload``
     - passed: model word-map self-check and bench ``workload``
   * - L2
     - high
     - Random power-up contents of ``u_wgt`` decide the first slot, and zero is a fixed point of the iteration
     - A core reset writes unit beams into both weight sets. An all-zero vector restarts from the unit vector of the largest diagonal entry
     - bench runs ``core_reset`` and ``zero_user``, gate-level runs from random starts
     - passed: bench ``core_reset`` and ``zero_user``, and every bench run on the synthesized and final netlists from three random starts and from all ones (run 18)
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
     - passed: run 18, static IR drop 0.501% (VDD) and 0.468% (VSS)
   * - B3
     - medium
     - Skew across the band leaves 10 ns, and port registers at the band's ends miss the port window
     - Stage budgets of 10.5 and 10 ns, port registers within 0.35 ns of their mean
     - own skew script (``make clock-skew``), sign-off clocks check
     - passed: run 18, skew 0.399 ns at ss and 0.181 ns at ff, port registers within 0.114 ns of their mean
   * - B4
     - medium
     - The pivot far from the lanes puts wire into the 8-cycle loop
     - Pivot at the east end of the lane block, 7 of 8 cycles used including wire
     - pivot latency assertion in the detector unit bench (``make unit``), sign-off slack check
     - passed: 7 cycles on every column in the detector unit bench at 4 and 3 lanes. The routed layout of run 18 meets one cycle on every stage of the loop (setup slack +0.416 ns worst at ss), with no multicycle path
   * - B5
     - medium
     - Aligning the noise variance over an unbounded exponent does not fit the 3 ns kept
     - E spans 16 places and is held for the slot. The variance is aligned once a slot
     - ECO 2 cell count and the ECO revision's sign-off run
     - failed in run 24 with the term added to the peak and the scratch write word: 212 cells against 150, and setup missed by 12.1 ns at ss, because the add sat behind the word's next value. The patch now starts the lanes' diagonal sums from the term (EN3, EN4). Run 28 built it in the layout: 140 cells added and setup +0.289 ns at ss in the flow's own timing after extraction. The revision's sign-off has not been run on it
   * - R1
     - high
     - The next DF1 overwrites DF2 chips that the matched filter still has to read (four passes a pair)
     - The filter works in groups of at most 8 symbols and finishes both beams and every user of a group before the next
     - bench run ``fields``, df_buffer unit bench (``make unit``)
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
     - data-field unit bench with a reader started 300 cycles ahead, which must fail (``make unit``, target ``late`` of ``tb/unit/df_buffer``)
     - passed: the unit bench fails with the late reader and passes with the nominal start
   * - C3
     - medium
     - With unequal beam shifts the Gram weights beam b by 4^(s_b) while the matched filter weights every beam alike, so the equalizer is no longer zero-forcing
     - The effective channel takes the shift S_G + s_b, the same 2^(-s_b) as its chips
     - model zero-forcing self-check with unequal beam shifts (``python3 -m pytest model``)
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
   * - C6
     - medium
     - The register comparison of run 18 found 165 of 21,671 registers unequal behind ``u_task_filter.line_valid``, an unpacked array of single bits that the comparison numbers from the other end, so the read pipeline was paired back to front
     - ``line_valid`` is a packed vector, and the entry for moved registers is gone (an RTL change after the freeze, for this report)
     - sign-off's register comparison with no ``[[retimed]]`` entry
     - passed: 340 s on the placed netlist, every register proved, and run 25
   * - C7
     - medium
     - The core was sized from each netlist's own cell area, so the netlist after C6 (852 um2 smaller) narrowed the die by 0.46 um and moved every met5 strap away from the power sources
     - The core is sized from the cell area of the RTL freeze, so the outline stays that of the freeze
     - ``make power-sources`` and the outline goal of the specified limits
     - passed: run 25
   * - C8
     - medium
     - Global routing ended 3,902 tracks over the reserve under the per-user result registers and the normalize step that reads them, while the detailed router ended clean, so an incremental route of a late change would start from a wrong picture
     - The result cluster is placed at a density of 0.22, and the routing reserve is set from the detailed router's measured use
     - global-route overflow in the run table
     - open in part: 43 tracks on 41 gcell edges at the rim of the cluster after three attempts (runs 19 to 21, and the base of run 25)
   * - C9
     - high
     - After C8 the SRAM clock pins on the macros' north edge joined leaves driven by ``clkbuf_4`` with five to seven registers, and those registers' clock slew at tt rose to 260 ps against 150
     - A leaf that takes an SRAM clock pin gets ``clkbuf_16``
     - sign-off clock slew at tt
     - passed: run 25
   * - EN1
     - high
     - The saturation of M[j][j].re + N at 16 bits removes the term from the strongest user, whose stored diagonal lies at 16,384 to 32,767: E = 0, diagonals 30,000 and 5,000, v = 255 give 32,767 for both
     - v * 2^7 is added to the unscaled diagonal of T0 and T0L before E is taken, so the largest loaded diagonal is stored as in the base and no saturation acts
     - model self-check of the loaded Gram (E taken after the term, every diagonal of T0 and T0L); Gram unit bench cases ``k8n`` (4 lanes), ``k6n`` (3 lanes, diagonals in both column groups), ``k3n`` and ``weak`` (E moves from 0 to 1) against the model; bench run ``noise`` (cases ``noise_zf`` and ``noise``)
     - passed with the start value in the lanes: ``make eco-detector`` at 4 and 3 lanes, the model self-checks and all 12 bench runs on the RTL (Verilator, outside the sign-off command); ``make noise-start-bad`` fails as it must
   * - EN2, ER6
     - high
     - DL is factored from T0L in the spare words, which the adder on the ``u_chol`` read path never sees, so symbol 21 and through back substitution every symbol differ from the model
     - The lane that sums a diagonal entry of T0 starts its accumulator 0 from the term. T0L[k][k] is the sum of that accumulator's eight snapshots after n = 15 less its seven sums after n = 30 of beams 0 to 6, so it carries the term once and DL has it. An RTL assertion stops a run in which another task issues to a lane whose diagonal flag is set
     - generator check that the term changes symbol 21 of both fields of slot 3 in ``noise``; bench run ``noise`` against every symbol of the model; Gram unit bench checks every T0L word
     - passed with the start value in the lanes: ``make eco-detector``, bench run ``noise`` (cases ``noise_zf`` and ``noise``) on the RTL with no assertion fired, and ``make noise-flag-bad`` (a flag that stays set) stops the bench on the assertion
   * - EN3
     - medium
     - The planned 110 cells do not add up: a 4-level shifter, a 16-bit add with saturation, gating, 17 flops and their enables come to 149 to 228 cells against the limit of 150
     - No shifter and no add. The term is the start value of the lanes' diagonal sums: 8 gates on bits 7 to 14 of each lane's accumulator operand, a select gate a lane, and three flags in the Gram task. 19 flops and about 91 cells with the register and copy as built in run 24 (specification, section 12.3). The adds of the second form on the peak and the scratch write took 212 cells in run 24
     - cell count of the gate-level patch of the second change
     - run 28: the change is 93 cells (19 flops), and 140 are added with 28 repair buffers, 5 hold buffers and 14 antenna cells, 1 moved, by the script's change report. The sign-off goals have not been run on it
   * - EN4
     - medium
     - The 3 ns of the diagonal-load stage cannot hold a 16-bit ripple add with saturation, and the path from the exponent and the copy through the shifter has no budget
     - The only timed path of the base that the change lengthens is the lanes' accumulator operand, bits 7 to 14, with 1.52 to 2.93 ns of setup slack at ss in the routed base of run 18. One more gate leaves at least 1.1 ns. The copy's flops are placed beside the lanes, and the flags come from flops, so no add and no long wire sits on the path. No timing exception
     - timing sign-off of the revision with both changes, and the project's check of the inserted gates at 1.1 ns (``make eco-operand-slack``, in ``make eco-checks``)
     - failing, a known miss (H3): 0.289 ns at the gate of lane 2, bit 13, with 11 of the 24 gates under 1.1 ns (run 35). The same operand has 1.549 ns on the layout of the first change. The gate takes 0.237 ns, and lane 2's ``acc`` flop, which now also drives the select gate 522 um away, is about 1 ns slower with its inverter. Sign-off's setup slack of the revision is +0.192 ns at ss (runs 31 and 35), hold +0.061 ns at ff
   * - EN5, ER1, ER2
     - high
     - The deferred load of the copy can never happen by the schedule's own cycle counts, so it is untestable, and if it did it would take a value never committed
     - The deferral and its flop are removed. The copy loads with the shadow registers, and an assertion in the sequencer fails if it loads while a Gram runs
     - the assertion in every bench run; the sequencer unit bench, whose stub tasks run a Gram across a slot start, must make it fail (``make noise-copy-bad``)
     - passed: no bench run fires it, and the unit bench does. It acts only while the core reset is released (H4), and ``make noise-copy-bad`` still fires it (run 35)
   * - EN6
     - medium
     - The sign of v is not given, and two's complement would make v = 0x80 a negative load that zeroes a user's symbols
     - v is unsigned, 0 to 255, in the specification and the register table
     - first half of bench run ``noise`` (case ``noise_zf``, v = 255 in slot 1) against the model
     - passed: ``make ci-eco``
   * - EN7
     - medium
     - No rule maps a noise variance to v, and the scalar load is MMSE only under conditions not stated
     - The conversion from the beam-chip noise variance, the weights and the shifts is given, with the conditions under which it is exact
     - the noise cases derive v = 99 by it, and the bench measures the fall of the mean squared symbol error from 0.2512 to 0.2286
     - passed: ``make eco-bench``
   * - EN8, ER12
     - low
     - A nonzero v can leave every stored word unchanged at a large E, so a test that changes v can pass without the copy ever loading
     - The condition is stated (E of 8 or more and v below 2^(E - 7), corrected by ES2). The noise cases run at E = 5, and the generator checks that v changes every symbol of slot 3
     - generator check in ``tests/cases/generate.py``
     - passed
   * - EN9, ER7
     - low
     - With v = 0 the AXI4-Lite responses at 0x014 differ from the first revision (OKAY against SLVERR), so not every output is equal
     - The interface says every stream output and every response except those at 0x014
     - integration unit bench of the registers (OKAY at 0x014 with both changes, SLVERR in the base)
     - passed
   * - EN10, ER10
     - low
     - The scan chain lengths of the revision with both changes are not given
     - 8 flops join chain 16 on ``cfg_clk`` (352) and 11 join the ``core_clk`` chains (the copy's 8 and the Gram's 3 flags)
     - scan-shift simulation of the revision's placed netlist
     - open: not run
   * - ER3
     - medium
     - The edge that loads the copy and the outcome of a write at that edge are not given
     - The copy loads at T + 2. A write whose handshake edge is T + 1 or earlier is used by that slot, one at T + 2 or later by the next served slot
     - bench run ``noise``: 0x40 accepted at T_2 + 1 is used by slot 2, and 0x11 accepted at T_3 + 3, the next ``cfg_clk`` edge, is not used by slot 3. With the bench's slot timing T + 2 is never a ``cfg_clk`` edge
     - passed: ``make ci-eco``
   * - ER4
     - medium
     - An asynchronous cfg reset could clear the register inside the setup window of the copy
     - No change: the configuration registers take the synchronized reset as a synchronous reset at a ``cfg_clk`` edge, and the copy samples them at a later ``core_clk`` edge. The specification now says so
     - sign-off crossing check of the revision
     - open: passed on the base (run 18), not run on this revision
   * - ER5
     - medium
     - The copy's clock leaf is not given, and a gated leaf would never load it
     - The copy is in the sequencer on the ungated ``core_clk`` tree, placed beside the lanes, and the register on ``cfg_clk``. The three diagonal flags are on ``gram_clk``, which runs while the Gram is busy, and return to zero before it stops
     - the gate-level patch and the revision's sign-off
     - open
   * - ER8
     - low
     - The decode of 0x015 to 0x017 is not given
     - Address bits 1 and 0 are ignored, as the base does
     - none: the base behaviour, not tested at these addresses
     - open
   * - ER9
     - low
     - No register tells the base from the first revision
     - None: the first change is the rounding alone, and a revision field would add read-back cells to it. The interface says that only the tie outputs tell them apart
     - combiner unit bench tie vectors (``make eco1-ties``)
     - passed
   * - ER11
     - low
     - The core reset's clear of the copy cannot be seen at any port
     - Kept, as every core flop is reset. The interface says that no port shows it, so no test expects it
     - four-state simulation of the revision
     - open: not run on this revision
   * - ER13
     - medium
     - A cfg reset in mid-slot is described as finishing only the fields in progress in one place and the whole slot in another
     - The slot in progress finishes in full with its loaded configuration, and the next slot is idle
     - bench run ``cfg_reset`` (slot 1 DF2 detected after the reset, slot 2 idle)
     - passed
   * - ER14
     - low
     - ``axil_arready`` after a cfg reset reads as high at once in one place and as rising at the third edge in another
     - It comes from a flop that is low in reset and rises at the first edge after the slave's release
     - first-cycle access checks of the bench runs ``cfg_reset``, ``first_cycle`` and ``noise`` (accepted by edge 4)
     - passed
   * - ER15
     - low
     - The next slot that runs may be a synchronization slot, which has no Gram
     - The interface says the next served slot
     - bench run ``noise`` (the write during slot 2 is used from slot 3)
     - passed
   * - ES1
     - medium
     - Nothing was said to clear ``diagonal_lane`` when the Gram ends, and the last step of every Gram holds a diagonal (lane 2 at K = 6). If ``gram_clk`` stopped first, the flag would stay set, the next task's acc 0 sums on that lane would take v * 2^7 (a zero covariance entry stored as 8 at v = 255) and the weights would change
     - The rule is stated: the flag clears on the edge after the last step, when the pass order names no valid pass. The Gram is then still busy with its drain, fix-up and finish, and ``gram_clk`` is enabled by its start, busy and done, so that edge comes. A second assertion checks that every flag is clear when the Gram reports done
     - both assertions in every bench run; ``make noise-flag-bad`` (a flag that stays set) must fire both
     - passed: 12 bench runs on the RTL with no assertion fired, and both fire in the bad copy. Both act only while the core reset is released (H4), and ``make noise-flag-bad`` still fires both (run 35)
   * - ES2
     - low
     - The stored diagonal can stay unchanged for any term below one stored bit, not only below half of one (E = 8, v = 1: rnd(1,000,320, 8) = rnd(1,000,448, 8) = 3,908), and at E = 7 the largest user can lose its whole term to saturation
     - The specification states the condition as E of 8 or more and v below 2^(E - 7), and that the largest diagonal may lose up to one stored bit of the term to saturation. The bit-true formulas and the model are unchanged
     - none: a statement about rounding, whose formulas the model self-checks cover
     - fixed in the text
   * - ES3
     - low
     - The test section said 8 flops join the ``core_clk`` chains, the netlist table 11
     - The test section says 11
     - scan-shift simulation of the revision's layout
     - open: not run on this form
   * - ES4
     - low
     - The interface said a write during slot s is first used by the next served slot, against the T + 1 rule of the same documents (a write at T is used by slot s)
     - The interface gives the T + 1 and T + 2 rule in both places
     - bench run ``noise`` (0x40 accepted at T_2 + 1 is used by slot 2)
     - passed
   * - ES5
     - low
     - The netlist table listed ``accumulator_re[1]`` as changed in function, which it is not, because an acc 1 sum never takes the term
     - The table lists ``accumulator_re[0]`` and ``result_re`` only
     - equivalence of the revision's layout with the patched sources
     - open: not run on this form
   * - ES6
     - low
     - The register's decode and read multiplexer on ``cfg_clk`` also lengthen a base path, and hold at ff on the new flop-to-lane paths was not stated
     - The specification names the ``cfg_clk`` slack of run 24 (+3.157 ns at ss), whose register logic is the same, and the hold slack of the operand nets at ff in run 18 (0.53 to 0.56 ns) with the clock arrivals of the leaves involved within 0.05 ns, so no hold buffer is expected
     - timing sign-off of the revision
     - open: read on the base layout only (run 26 and a hold read at ff)
   * - ES7
     - low
     - The interface did not bound the spacing of slot starts, so a legal early DF1 (first beat at cycle 40,000) would reload the copy during a Gram and fire the assertion
     - The interface requires the first beats of consecutive DF1s to be at least 48,000 cycles apart (52,650 at the chip rate)
     - the copy's assertion in every bench run, ``make noise-copy-bad``
     - passed: every bench run keeps 52,650 cycles. The bench does not check the new rule as a stimulus rule
   * - V1
     - low
     - A field of 351 beats leaves ``ant_rx`` counting at 351, and the interface gave no outcome for it, so two mutants of the last-chip term (29 and 107 of the sign-off draw) survived
     - The interface states the outcome: in a synchronization slot nothing shows and the next slot is served as usual. In a served slot the field is flagged and counted late but its symbols are undefined, and a short DF2 moves the weight-file load into the next DF1 (12 wrong symbols without a flag in a trial run). In the revisions of release 1.0 a short DF2 also lets the next slot start with ``COMMIT`` clear, while those of release 1.1 judge the next slot's first beat against ``COMMIT`` alone. No RTL change for the short field: the front end must send whole fields
     - bench run ``short_field``, sign-off mutant check
     - passed: bench ``short_field``, mutants 29 and 107 caught (run 22). The served-slot outcomes were seen only in trial runs, and the start with ``COMMIT`` clear of release 1.0 is read from the RTL, not run
   * - V2
     - medium
     - A core reset in mid-slot that ends before the slot's DF2, with ``COMMIT`` set: the interface did not say whether ``ant_rx`` takes the DF2, which opens a field outside any slot
     - Stated: the DF2 is never detected. The revisions of release 1.0 take it when its first beat follows the weight initialization, combine it with unit beams and write it with S = 1, and those of release 1.1 ignore it. The next DF1 synchronizes and the slot after it is flagged
     - bench run ``short_field`` (slot 2), model self-checks of the reset slot (``python3 -m pytest model``)
     - passed: bench ``short_field`` and the model self-checks
   * - V3
     - medium
     - The combiner reloads its weight file in 69 cycles, 517 to 585 cycles after a core reset and 36 to 104 after a served DF2. A field begun inside it is combined with two weight sets, and the interface gave no rule. A field 600 cycles after a core reset clears the load by 14 cycles
     - Interface rule: no first beat 500 to 595 cycles after ``core_rst_n`` rises or within 112 cycles after the last beat of a DF2. The testbench holds every run to it
     - testbench rule in every bench run, ``make bench-load-bad`` in CI (first field 560 cycles after the reset, must fail)
     - passed: every bench run, and the bad case fails on the rule
   * - V4
     - low
     - Three reads can index past their array for values said never to occur: the ``df_buffer`` read-data macro (3 of 3), the ``task_filter`` lane of a matched-filter word (3 of 3 lanes) and the ``task_solve`` pivot slot (6 or 7 of 6 at 3 lanes). Synthesis warns, and the equivalence check takes the x as free
     - No RTL change (frozen). Checks bound into the unit benches stop a run at such an index
     - ``make unit`` (checks silent), ``make unit-index-bad`` in CI (a copy of the RTL with each index forced past the end, which each bench must stop on)
     - passed: no check fired in the unit benches at 4 and 3 lanes, and each bad copy was stopped by its check
   * - V5
     - medium
     - The detector and matched-filter unit benches ran only at 4 lanes, while the block is built at ``LANES`` = 3, so the lane-count paths of the shipped design were covered only by the top-level bench
     - Both benches run at 4 and at 3 lanes, with six users as the largest case at 3
     - ``make unit`` in CI
     - passed: every run at 3 and 4 lanes, each corrupted check seen to fail
   * - V6
     - low
     - Mutants 94, 104 and 110 of the sign-off draw were called redundant by reasoning alone
     - Each is to be shown equal to the design for every input, or caught by a test
     - ``make mutant-sweep-110`` and ``mutant-sweep-110-bad``, ``make mutant-sim-94``, ``mutant-sim-104`` and their bad cases, ``make mutant-proof-94``, ``mutant-proof-104`` and ``mutant-proof-bad``, ``make mutant-prove-104`` and ``mutant-prove-104-bad``, ``make mutant-witness-94``, all outside CI
     - passed in part (run 22): 110 shown equal by comparing every input that it acts on. 104 proved unreachable by induction of ``task_solve`` inside lanes that answer only the chains issued (``make mutant-prove-104``). 94 shown unreachable by argument and by side-by-side simulation on those lanes, with no output apart, but not proved: the equivalence check gave no answer and the induction did not finish. The module-level witness of 94 needs 198 lane results that were never issued and is not reachable from the ports (Aytosa-BFJD top-level testbench, section 6)
   * - V7
     - high
     - ``sym_tready`` holds the solve of a DF2 until DF1 is ready and is raised just before, so the solve is abandoned with chains in the lanes. The per-user task starts 3 cycles later and takes their results, ``outstanding`` in ``task_user`` wraps to 63, and the block waits in its per-user stage until a core reset
     - None in the 1.0 revisions. The 1.1 revisions drop the results of an abandoned solve for the 6 cycles after the abort (specification, section 13.2)
     - ``make bench-stall`` and ``make bench-stall-eco-fix`` (in CI and, as ``stall_hang``, in the bench runs of both 1.1 configurations), ``make bench-stall-sweep`` over every release time from T_2 + 21,200 to T_2 + 21,600. ``make bench-stall-hang`` and ``make bench-stall-hang-eco`` keep the case on the 1.0 RTL and fail
     - passed on both 1.1 revisions, 0 of 401 release times failing on each (run 33). Failing on the 1.0 revisions, a known miss: 66 of the 401 release times hang the block (run 33)
   * - V8
     - medium
     - In the patch of the second change, case ``k6`` of the detector unit benches had lost its codes, so case generation failed and ``make eco-detector`` ran no unit run at all. The noise cases ran only at 4 lanes: at the block's 3 lanes the bench turned ``k8n`` into a case ``k6n`` that did not exist, so the second column group of the diagonal was never checked there. ``make pivot-bound-bad`` looked for its message outside the folder that the unit runs write, so it failed with the bound broken
     - Case ``k6`` has its codes again, ``k6n`` (v = 255, six users) is generated, ``make eco-detector`` runs at 4 and at 3 lanes, and ``make noise-start-bad`` (lanes that start every sum from zero) must fail on ``k6n``. The message is looked for in the 4-lane folder
     - ``make eco-detector``, ``make noise-start-bad`` and ``make pivot-bound-bad`` in ``make ci-eco``
     - passed
   * - V9
     - medium
     - From a random start a reset synchronizer can begin with its output low, so the bench's first reset gives it no falling edge. The lanes, whose clocks are gated off in reset, then keep random pipeline valid bits in event-driven simulation, their first results wrap ``outstanding`` in ``task_user`` and no weight or symbol leaves. Seeds 5, 7 and 9 of the RTL bench with random initial values failed every run; seeds 1 to 3 and all ones, which the sign-off gate-level runs use, passed. In silicon the asynchronous reset acts on its level, so the block is not affected
     - The testbench releases both resets for six ``core_clk`` cycles at power-on and asserts them again, so both synchronizer outputs fall (Aytosa-BFJD top-level testbench, section 2)
     - every bench run. A copy of the RTL with the reset taken off ``lane.valid_term`` still fails ``workload`` from 9 of 22 random starts with the pulse in place
     - passed: the 11 runs from seeds 1 to 9, zeros and ones (121 of 121), ``workload`` from seeds 1 to 20, and the 12 runs of the revision with both changes from 8 starts (96 of 96), in Verilator outside the sign-off command; the sign-off gate-level check of the base on its synthesized and final netlists, 22 of 22
   * - V10
     - low
     - The sequencer's unit bench still expected the plan's estimate deadline of 27,000 cycles in four checks after the specification and the RTL moved it to 26,000, so 4 of its 420 checks failed and the bench stayed outside ``make unit``. Slot 7's filter start at 29,004 was on time, so the late-filter path had no test
     - The four expectations follow the specification (section 7): abort and synchronization at cycle 26,000, and slot 7's DF1 filter started at 29,577, one cycle past its latest start of 29,575
     - ``make unit-sequencer`` in ``make unit``; copies of the sequencer with the estimate deadline one cycle earlier or later, or the filter's latest start one cycle later, fail the bench
     - passed: 420 of 420, and each of the 420 checks fails when corrupted (``tb/unit/integration/run.sh sequencer_tb``, outside CI). A latest start moved one cycle earlier is not seen (Aytosa-BFJD top-level testbench, section 7)
   * - H1
     - low
     - The README gave the release command's 2 hours 51 minutes without the machine, and the same command took 4 hours 48 minutes on another 15-core machine with an empty home folder
     - The README gives the time with the machine it was measured on (15 cores, 47 GiB) and asks for about 5 hours elsewhere
     - README, section 4
     - fixed in the text (run 35)
   * - H2
     - medium
     - ``THREADS`` defaulted to 8, while the committed views and runs 25 to 32 were made at 6, and the layout repeats exactly only at a fixed thread count, so ``make signoff`` as typed could build other views than the committed ones
     - The layout's thread count is set once (``LAYOUT_THREADS``, 6) and every layout session takes it, whatever ``THREADS`` is. ``THREADS`` sets the simulations, synthesis and sign-off jobs
     - a rebuild of the three layouts with ``THREADS=8``, compared with the former DEFs and with the committed views
     - passed: the same DEF at every stage and all 18 committed views equal (run 35)
   * - H3
     - medium
     - The project's diagonal-load check timed the Cholesky task's load of the diagonal, but the second change adds v * 2^7 at the lanes' accumulator operand (``base_re`` bits 7 to 14), where the specification (section 12.3) keeps at least 1.1 ns
     - The revisions with the second change check the output of each of the 24 inserted gates against 1.1 ns, and the other revisions keep the Cholesky task's load at 3 ns. A miss stands in ``signoff/pending`` and is reported as open
     - ``make eco-operand-slack`` (in ``make eco-checks``); ``make operand-slack-bad`` in CI, a report with 1.05 ns that must fail
     - failing, a known miss: 0.289 ns on the layout with both changes (run 35, EN4). The failing case fails as it must
   * - H4
     - low
     - The three assertions of the second change were judged in every cycle, those of a core reset included, while the flags, the copy and the stage are still being cleared
     - Each assertion acts only while the core reset is released. Assertions carry no logic, so the netlist is unchanged
     - ``make noise-flag-bad`` and ``make noise-copy-bad``, a synthesis of the patched RTL
     - passed: both cases fire their assertions, and the patched RTL gives the same netlist as before (run 35)
   * - H5
     - low
     - The base's cell count was 93,669 in sign-off and 93,675 in the synthesis log, with the six cells unexplained
     - The six are the SRAM macros, which synthesis counts and sign-off's ``synth_cells`` does not. No cell is removed
     - sign-off's size check of the synthesized netlist and a count of its instances
     - explained in the README (run 35)
   * - H6
     - low
     - The bench simulator's command line and options were repeated in the Makefile and in nine unit scripts and makefiles
     - One make variable, ``BENCH_SIM`` in the tool settings, exported by the Makefile. A unit script run by hand without it stops with a message
     - ``make unit``, ``make bench-load-bad`` and each unit script
     - passed (run 35)
   * - H7
     - low
     - The README's shift slack (+6.495 ns) was the setup item, while sign-off's figure ``setup_slack_shift_ss_100C_1v60_ns`` is the recovery of ``core_rst_n`` at +1.326 ns, timed by the reset ports' bound of 12.82 ns
     - The README table gives both. The shift constraints say why the reset ports keep the functional period's bound
     - sign-off's slack check of each revision
     - passed: recovery +1.326, +1.326 and +0.690 ns, setup +6.495, +6.495 and +6.471 ns at ss (run 35)
   * - H8
     - medium
     - ``make unit``, and so CI, ran neither the detector nor the matched-filter unit benches. Their targets were phony pattern rules, for which make looks up no rule, so each did nothing and passed
     - The lane counts are static patterns of the two targets
     - ``make unit``
     - passed: the detector benches at 4 and 3 lanes with every corrupted check seen to fail, and the filter benches at 4 and 3 lanes with their failing case (run 35)
   * - SF1
     - high
     - The field of a held solve is abandoned while a beat is on ``sym_`` with ``sym_tready`` low. Counting that beat as dropped and withdrawing it would break the stream protocol, and keeping it would make the count one lower than the interface said. Neither the end of the field (``sym_tlast``) nor the unit of ``DROPPED_SYMBOLS`` was stated
     - The beat presented stays until it is taken, every later symbol of the field is dropped and counted, one count a user-symbol beat, and the field ends without ``sym_tlast`` (specification, section 13.3)
     - The stall bench runs check ``DROPPED_SYMBOLS`` against the held field's symbols less those that left at the port, at every release time, and the stream monitor checks that a stalled beat neither falls nor changes
     - passed: 4,606 sweep runs of both 1.1 revisions (run 33)
   * - SF2
     - medium
     - The interface description gave only the hang of the 1.0 revisions for a stalled ``sym_`` stream and did not list the 1.1 revisions
     - Section 2.4, the table of section 6 and the revisions of section 7 give the stall outcome of the 1.1 revisions for any release time, and keep the 1.0 hang as a note
     - ``make bench-stall-sweep``
     - passed (run 33)
   * - SF3
     - medium
     - The abort of a held DF2 was given as "DF1 ready", which no port shows, and nothing was said for a next slot that is idle or synchronizing
     - Deadlines in cycles from the slot time: a held DF2 at T + 21,424 of the next served slot, 35 cycles after its DF1's last beat, and no deadline in idle and synchronization slots (specification, section 13.3)
     - ``stall_hang`` sweep over the deadline, and ``held_idle`` with slot 1 DF2 held while slot 2 is idle and slot 3 synchronizes, released in slot 3 and in slot 2 (``make bench-held-idle`` and ``bench-abandon``, short form in ``make bench-stall``)
     - passed for the sweep (run 33). ``held_idle`` passed on both 1.1 revisions: the field leaves whole within 1,160 cycles of the release and slot 4 is served in full (run 40)
   * - SF4
     - medium
     - At 6 users on 3 lanes, estimates of the last user completed just before cycle 26,000 make the per-user stage end about 850 cycles later, so the DF1 chain can pass its substitution deadline at T + 51,994 with ``sym_tready`` high, and the solve is abandoned while it issues
     - None in the RTL. In the 1.1 revisions the flush covers that abort, and the rest of the field is dropped and counted as for a stall. The estimate cutoff is not moved, because that changes the interface of both releases
     - ``df1_stall`` sweep covers a DF1 solve abandoned while it issues. The ``late_last`` sweep completes the last user's set at every 100th cycle from 24,000 and at each of cycles 25,936 to 25,999 (84 runs a revision, ``make bench-late-last`` and ``bench-abandon``)
     - passed on both 1.1 revisions: every user served, nothing dropped or flagged, and the last DF1 symbol leaves at T + 47,145 at the latest, 4,849 cycles before T + 51,994 (run 40). The hazard does not arise at 6 users with the workload's settings
   * - SF5
     - low
     - The specification called a slot late when not every user was served by cycle 26,000, the interface description when some user's estimates were not complete then, and a user whose estimates complete before the cutoff is finished after it
     - One rule, that of the interface description, section 5: a slot is late when some user's estimates are not complete by cycle 26,000. Section 4 of the specification refers to it
     - bench run ``late``
     - passed (run 33)
   * - SF6
     - low
     - The flush's first and last cycles and the pulse width of ``solve_abort`` were not stated, and a flush that covered cycles A to A + 5 would let the result of an operation issued in the abort cycle reach the next task
     - The flush covers cycles A + 1 to A + 6 after the abort cycle A, ``solve_abort`` is a one-cycle pulse of a running substitution, and every lane operation returns after LANE_LATENCY cycles (specification, section 13.2)
     - ``stall_hang`` at T_2 + 21,347, whose last stale result falls in the flush's last cycle, kills the mutant with a flush one cycle short, and the RTL assertion checks every abort (``make stall-assert-bad``)
     - passed (run 33)
   * - SF7
     - low
     - The chain lengths of the 1.1 revisions were not given
     - The 3 counter flops join ``core_clk`` chains 6, 7 and 8 (specification, section 10)
     - scan shift through every chain of both 1.1 layouts
     - passed (run 34)
   * - SF8
     - medium
     - A data field of which not even the first beat arrives leaves the sequencer one field out of step, and the block drops a whole field and counts one late filter in every slot until a core reset
     - None. A missing field is outside the interface, and section 13.3 of the specification states the outcome, so that software can apply a core reset when ``LATE_FILTER`` rises in every slot
     - ``missing_field``: no beat of slot 2 DF1 at 3 users, slots 3 and 4 out of step, and the core reset of section 13.3 in slot 4 (``make bench-missing-field`` and ``bench-abandon``, short form in ``make bench-stall``)
     - passed on both 1.1 revisions: each DF1 of slots 3 and 4 abandoned as its solve starts and dropped whole, ``LATE_FILTER`` 2 and ``DROPPED_SYMBOLS`` 132 before the reset, slot 5 synchronizes and slot 6 is served in full (run 40)
   * - SF9
     - high
     - A DF1 solve abandoned with operations in the lanes gives one of their results to the DF2's matched filter, whose symbols are then wrong and not flagged (1.0 revisions)
     - The flush of the 1.1 revisions
     - ``df1_stall`` in ``make bench-stall`` and ``make bench-stall-eco-fix``, and its sweep from T_1 + 50,600 to T_1 + 52,100 in ``make bench-stall-sweep``
     - passed on both 1.1 revisions, 0 of 1,501 (run 33). Failing on the 1.0 RTL at 114 of 1,501 release times (``make bench-stall-sweep-base``, run 33)

   * - ST1
     - high
     - A matched filter was judged late against the nominal chip-rate places of the next field (slot cycles 29,575 and 52,000). A next field whose first beat came in the 650 cycles after the start went unflagged and uncounted, with up to 40 of 132 symbols wrong (slots of 51,726 or 51,914 cycles, a DF2 from T + 21,689, DF2 ending at T + 47,793 in slots 48,000 apart), and a DF2 ending at T + 52,560 in a slot of 60,000 cycles was flagged although its filter led by 7,405 cycles
     - Each start is judged against the next field's real first beat, taken or not: late when it comes before the start or less than 650 cycles after it (specification, section 7). A lead counter of 10 bits replaces the nominal comparisons, and an assertion checks that no substitution starts before the lead has ended
     - ``slot_timing_tb`` cases a to f, with leads of 649 and 650 cycles for both fields (``make unit-slot-timing``, and ``unit-slot-timing-bad`` on the 1.1 RTL)
     - passed on both 1.2 revisions, failing on the 1.1 RTL in every case (run 44)
   * - ST2
     - high
     - ``COMMIT`` cleared by a write or a cfg reset whose edge is T + 1: the slot was counted and served, but ``ant_rx`` abandoned its DF1 after the first beat, and all 132 DF1 symbols were wrong and flagged
     - Once a slot's first beat is taken, its other beats are taken from the cycle that decides the slot's mode, whatever ``COMMIT`` does (interface description, sections 5 and 6)
     - ``slot_timing_tb`` case 2: clears at T - 1 and T idle the slot, at T + 1 and T + 2 serve it in full
     - passed on both 1.2 revisions, failing on the 1.1 RTL at T + 1 (run 44)
   * - ST3
     - medium
     - After a DF2 cut short in a running slot the next slot's first beat was taken with ``COMMIT`` clear, and that slot ran as served on whatever the registers held
     - The first beat of every slot is judged against ``COMMIT`` alone (interface description, section 5). A DF2 after a mid-slot core reset is then ignored, which shows at no port
     - ``slot_timing_tb`` case 3: DF2s of 1, 176 and 351 beats in a synchronization slot with ``COMMIT`` cleared
     - passed on both 1.2 revisions, failing on the 1.1 RTL (run 44)
   * - ST4
     - low
     - The interface description gave ``chest_tready`` around a set and after a core reset, the edges of the estimate cutoff, the beat spacing served, ``STATUS`` bit 1, the range of ``CODE_k``, ``SLOT_BUSY`` and the order of the estimates otherwise than the block behaves, or not at all
     - Stated as the block behaves (interface description, sections 2.1 to 6). Beats of a field are 60 or 61 cycles apart, since one field of buffer and no ``ant_tready`` serve no other spacing
     - reading of the RTL
     - stated. The edges were read from the RTL and not played by a bench

Findings that were checked and held: the macro area and the core at 45% and
3.5:1, the slot length, the word counts of ``u_wgt``, ``u_cov`` and the data
field, the lifetimes of the effective channels and the Cholesky rows, the SRAM
read path, one transport stage over the farthest fetch, the pin counts of every
edge, and the IR drop of the band.
