# Cases requested by the top-level testbench

The testbench `bfjd_tb` has one run per case below, named like the case. It
reads the case folder with `$readmemh` and plays the slots in the table. Each
case needs the stimulus for every slot listed and the expected weight packets
and soft symbols that the model gives for that sequence.

## Timing the testbench uses

Slot s starts at T_s = T_0 + 52,650 s. Chip i of a slot (0 to 863) is sent at
T_s + floor(975 i / 16), so DF1 holds chips 0 to 351 and DF2 chips 496 to 847.
The slot parity of slot s is s mod 2, on `ant_tuser[2]` and `chest_tuser[10]`.
The estimates of slot s are offered from T_s - 4,000 in user order, K users a
slot, and queue behind any estimates not yet taken. "Late" estimates are
offered from T_s + 28,000, after the deadline. Letters in the tables: S is a
synchronization slot, R a served slot, I an idle slot (COMMIT clear at T).

## Files wanted in each case folder

| file | one line per | content (hex, no prefix) |
|---|---|---|
| `config.hex` | register | sets of 16 words: USERS (as written, may exceed the clamp), ITERATIONS, BEAM_SHIFT, CHANNEL_SHIFT, CODE_0 to CODE_7, 4 words zero |
| `chips.hex` | beat | slot 0 DF1 (352 beats), slot 0 DF2 (352), slot 1 DF1, ... as the 160-bit `ant_tdata` |
| `estimates.hex` | beat | per slot, per user 0 to 7, 128 beats: `{tlast, tuser[10:0], tdata[23:0]}` (36 bits), user k's beats in the order they are to be sent |
| `weights.hex` | weight | every expected packet in output order: `{slot[7:0], tlast, tuser[5:0], tdata[19:0]}` |
| `symbols.hex` | symbol | every expected symbol in output order: `{slot[7:0], tlast, tuser[9:0], tdata[31:0]}` (slot that the field belongs to) |
| `sizes.hex` | count | slots, lines of `weights.hex`, lines of `symbols.hex` |

Slots that the testbench plays only in part still need their chips and
estimates. Estimates of all 8 users are wanted for every slot, whatever K is.

## Cases

| case | K | slots | what the sequence must hold |
|---|---|---|---|
| workload | 8 | S R R R, then slot 4 up to T_4 + 13,000 | distinct codes, ITERATIONS 8, default shifts, chips of realistic level (few beams saturate) |
| fields | 5 | S R R R, slot 4 in part | six consecutive fields detected, for the data-field address cycle |
| fullscale | 8 | S R R, slot 3 in part | chips at full scale on every antenna in slots 1 and 2 (both 511 and -512 in I and Q, mixed signs across antennas), so that beams saturate both ways |
| zero_user | 4 | S R R, slot 3 in part | all estimates of user 2 zero in slot 1 (the restart from the unit vector); normal in slot 2 |
| late | 8 | S R R R, slot 4 in part | slot 2: users 0 to 2 on time, users 3 and 4 late, users 5 to 7 never sent; slot 3: all on time (slot 2's late beats queue ahead and carry the wrong parity). The slot-2 DF1 symbols are held back by `sym_tready` and may be dropped, which the testbench allows for |
| cfg_reset | set 0: 6, set 1: 12 written (8 after the clamp) | S R I S R, slot 5 in part | cfg reset at T_1 + 52,000: slot 1 DF2 is still detected with set 0 during slot 2; slot 2 is idle; set 1 is written across T_2 (USERS and ITERATIONS before it, the rest after it) and COMMIT is set before T_3, so slot 3 synchronizes and slot 4 serves set 1. Set 1 differs from set 0 in every register |
| core_reset | 8 | S R, core reset at T_1 + 35,000; then S R, slot 4 in part | slot 1 gives its weights but no symbols (reset during its Gram and Cholesky); slot 2 synchronizes from unit beams and S = 1; slot 3 is served and flagged |
| first_cycle | 2 | S R, slot 2 in part | a lone DF1 first-chip beat (tuser 0b001) in the first cycle after the core reset, which must be ignored; T_0 is 600 cycles after the core reset ends; user 1 with a path on taps 12 to 15 (third round) |
| wgt_stall | 8 | S R R, slot 3 in part | `wgt_tready` low across several users of slot 1; the expected files list every packet, the testbench allows the dropped ones |
| idle_parity | 8 | S I I S R, slot 5 in part | estimates offered for every slot and pulled by none of the idle ones; slot 4's estimates differ from slot 2's, which have the same parity |

"In part" means that the testbench stops after the symbols of the last listed
served slot's DF2 have left; the chips of the partial slot are still wanted.

## Second round: corner values for coverage

The coverage check of sign-off (98.6% of lines, 96.9% of branches) leaves these
arithmetic corners of the design unreached, so a mutant in them would
survive. Each can go into an existing case, since the testbench reads
whatever the files hold; the run stays as it is.

| case | wanted in the files | corner reached |
|---|---|---|
| fullscale | in slot 2, estimates at or near full scale (±2047) for at least two users, so that some G_k[b][w] saturate at ±127 and some Z[k][m] saturate at ±32,767 | effective-channel and matched-filter saturation |
| zero_user | in slot 2, one user whose new weight saturates at 511 or -511 (v of 32,736 or more before the rounding to 10 bits) | weight saturation |
| zero_user | in slot 2, one pivot d_j between 1 and 3, so that r is limited to 32,767 | reciprocal limit |
| fields | in slot 3, every user's estimates small enough that the block exponent E is 0 (max T0[k][k].re below 2^15) | lower limit of E |
| fullscale | with the full-scale estimates above, E limited to 15 if the model reaches it | upper limit of E, Gram and Cholesky saturation |
| late | in slot 2, the last beat of user 2's set (the one with `chest_tlast`) tagged with user 6: it is discarded and ends nothing, so user 2 is never complete and slot 2 serves users 0 and 1 only | wrong-user discard |

The testbench also moved the held-back field of `late` from slot 2 DF1 to slot
3 DF1, because slot 2 DF1 starts late whatever the consumer does.
`DROPPED_SYMBOLS` stays out of `status.hex` as before.

Every row of this round is in the files. Three differ from the request:
`zero_user` reaches the reciprocal limit through pivots d below 2^22 (every
such d gives r = 32,767), `fullscale` reaches E = 15 through a user with
2047 on every estimate and a code of +1 chips, and the chips of `fullscale`
slot 2 come from its channels instead of random signs, because only chips
that match a user's composite response saturate the matched filter. No case
saturates a Cholesky row: with a Gram matrix of real composite responses the
Cauchy-Schwarz bound keeps every entry below the limit, so that corner stays
open.

## Third round: mutants

| case | wanted in the files | reached |
|---|---|---|
| first_cycle | USERS 2, user 1 with a path on taps 12 to 15 | the matched filter's first pass loads the taps of beams 0 and 1 back to back with user 1 (lane 1) last, so a tap word put into the wrong bank changes user 1's symbols |
