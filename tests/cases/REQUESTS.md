<!-- ---------------------------------------------------------------------------
  REQUESTS.md            Case plan of the top-level testbench
---------------------------------------------------------------------------- -->

# Case plan of the top-level testbench

The top-level testbench `bfjd_tb` has one run for each case below, named like
the case. It reads the case folder with `$readmemh` and plays the slots in the
table. Each case holds the stimulus of every slot listed and the weight packets
and soft symbols that the reference model gives for that sequence. The file
formats are those of Aytosa-BFJD testbench cases, section 2.

## 1 Timing

Slot s starts at T_s = T_0 + 52,650 s. Chip i of a slot (0 to 863) is sent at
T_s + floor(975 i / 16), so DF1 holds chips 0 to 351 and DF2 chips 496 to 847.
The slot parity of slot s is s mod 2, on `ant_tuser[2]` and `chest_tuser[10]`.
The estimates of slot s are offered from T_s - 4,000 in user order, K users a
slot, and queue behind any estimates not yet taken. Late estimates are offered
from T_s + 28,000, after the deadline at cycle 26,000. In the tables, S is a
synchronization slot, R a served slot and I an idle slot (COMMIT clear at T).

## 2 Files

Each case folder holds the files in the table.

| file | one line per | content (hex, no prefix) |
|---|---|---|
| `config.hex` | register | sets of 16 words: USERS (as written, which may exceed the clamp), ITERATIONS, BEAM_SHIFT, CHANNEL_SHIFT, CODE_0 to CODE_7, 4 zero words |
| `chips.hex` | beat | slot 0 DF1 (352 beats), slot 0 DF2 (352), slot 1 DF1 and so on, as the 160-bit `ant_tdata` |
| `estimates.hex` | beat | per slot, per user 0 to 7, 128 beats as `{tlast, tuser[10:0], tdata[23:0]}` (36 bits), each user's beats in the order they are sent |
| `weights.hex` | weight | every expected packet in output order, as `{slot[7:0], tlast, tuser[5:0], tdata[19:0]}` |
| `symbols.hex` | symbol | every expected symbol in output order, as `{slot[7:0], tlast, tuser[9:0], tdata[31:0]}`, with the slot that the field belongs to |
| `sizes.hex` | count | slots, lines of `weights.hex`, lines of `symbols.hex` |
| `fields.hex` | field | every field played, as `{slot[3:0], field[3:0], class[3:0], flag[3:0], E[3:0], S[11:0]}` |
| `status.hex` | counter | the counters that the model predicts at the end of the run, as `{address[11:0], value[31:0]}` |

Slots that the testbench plays only in part still carry their chips and
estimates. Every slot carries the estimates of all 8 users, whatever K is.

## 3 Cases

K is the user count served. Where K is 6, `USERS` is written as 8 and clamped
to 6, the most that 3 lanes serve (in `cfg_reset` set 0 writes 6 and set 1
writes 12). The table gives the slots and the content of each case.

| case | K | slots | content of the sequence |
|---|---|---|---|
| workload | 6 | S R R R, then slot 4 up to T_4 + 13,000 | distinct codes, ITERATIONS 8, default shifts, chips of realistic level (few beams saturate) |
| fields | 5 | S R R R, slot 4 in part | six consecutive fields detected, for the data-field address cycle |
| fullscale | 6 | S R R, slot 3 in part | chips at full scale on every antenna in slot 1 (both 511 and -512 in I and Q, mixed signs across antennas), so that beams saturate both ways. Slot 2 has full-scale estimates and chips from their channels (section 4) |
| zero_user | 4 | S R R, slot 3 in part | all estimates of user 2 zero in slot 1, for the restart from the unit vector. Slot 2 has user 2 on antenna 0 alone (section 4) |
| late | 6 | S R R R, slot 4 in part | slot 2 has users 0 to 2 on time with the last beat of user 2 tagged as user 6 (section 4), users 3 and 4 late and user 5 never sent. Slot 3 has every user on time, and slot 2's late beats queue ahead of its own with the wrong parity. Slot 3 DF1 is held back by `sym_tready`, and the testbench allows its symbols to be dropped |
| cfg_reset | 6 | S R I S R, slot 5 in part | cfg reset at T_1 + 52,000, so slot 1 DF2 is still detected with set 0 during slot 2. Slot 2 is idle. Set 1 is written across T_2 (USERS and ITERATIONS before it, the rest after it) and COMMIT is set before T_3, so slot 3 synchronizes and slot 4 serves set 1. Set 1 as written differs from set 0 in every register |
| core_reset | 6 | S R, core reset at T_1 + 35,000, then S R, slot 4 in part | slot 1 gives its weights but no symbols, because the reset falls in its Gram and Cholesky. Slot 2 synchronizes from unit beams and S = 1, and slot 3 is served and flagged |
| first_cycle | 2 | S R, slot 2 in part | a lone DF1 first-chip beat (tuser 0b001) in the first cycle after the core reset, which must be ignored. T_0 is 600 cycles after the core reset ends. User 1 has a path on taps 12 to 15 (section 5) |
| wgt_stall | 6 | S R R, slot 3 in part | `wgt_tready` low across several users of slot 1. The expected files list every packet, and the testbench allows the dropped ones |
| idle_parity | 6 | S I I S R, slot 5 in part | estimates offered for every slot and pulled in no idle slot. Slot 4's estimates differ from those of slot 2, which has the same parity |
| short_field | 6 | S R R S R, slot 5 in part | the DF2 of slot 0 (synchronization) stops after 351 beats, and slot 1 is served as usual. A core reset from T_2 + 27,000 to T_2 + 27,200 ends before slot 2's DF2, which is taken with unit beams and S = 1 and never detected. Slot 3 synchronizes and slot 4 is flagged |

A slot played in part ends when the symbols of the DF2 of the last served slot
listed have left. Its chips are still in the files.

## 4 Corner values for coverage

Some arithmetic corners are reached only by values chosen for them, and a
mutant in a corner that no run reaches survives. Without the values below the
sign-off coverage check reached 98.6% of lines and 96.9% of branches. With
them the ten runs reach 98.7% and 97.5% (Aytosa-BFJD top-level testbench,
section 5). Each value lies in an existing case, and the runs stay as they
are. The table lists the values and the corner that each reaches.

| case | values in the files | corner reached |
|---|---|---|
| fullscale | in slot 2, users 0 and 1 at full-scale estimates, user 0 at 2047 on every estimate with a code of +1 chips, so that some G_k[b][w] saturate at ±127 and some Z[k][m] at ±32,767 | effective-channel and matched-filter saturation |
| zero_user | in slot 2, user 2 on antenna 0 alone with estimates of 1,448 + 1,448j, which give R16[0][0] = 16,381 and a new weight saturated at 511 (v of 32,736 or more before the rounding to 10 bits) | weight saturation |
| zero_user | in slot 2, user 0 at a sixteenth of its estimates, so that its pivots d lie below 2^22, where r is limited to 32,767 | reciprocal limit |
| fields | in slot 3, every user's estimates at an eighth, so that max T0[k][k].re is below 2^15 and E is 0 | lower limit of E |
| fullscale | the full-scale estimates of slot 2, whose largest T0[k][k] needs 30 bits, so that E is limited to 15 | upper limit of E |
| late | in slot 2, the last beat of user 2's set (the one with `chest_tlast`) tagged with user 6. It is discarded and ends nothing, so user 2 is never complete and slot 2 serves users 0 and 1 only | wrong-user discard |

The chips of `fullscale` slot 2 come from its channels, not from random signs,
because only chips that match a user's composite response saturate the matched
filter. No case saturates a Cholesky row. With a Gram matrix of real composite
responses the Cauchy-Schwarz bound keeps every entry below the limit, so that
corner stays unreached.

`late` holds back slot 3 DF1, not slot 2 DF1, because with late estimates the
DF1 chain of slot 2 already ends close to the latest start of DF2's matched
filter (specification, section 7). `DROPPED_SYMBOLS` is left out of
`status.hex`.

## 5 Values for the mutant check

The table lists the values that let the mutant check catch a tap word written
into the wrong bank by the matched filter (Aytosa-BFJD top-level testbench,
section 6).

| case | values in the files | reached |
|---|---|---|
| first_cycle | USERS 2, user 1 with a path on taps 12 to 15 | the matched filter's first pass loads the taps of beams 0 and 1 back to back with user 1 (lane 1) last, so a tap word put into the wrong bank changes user 1's symbols |
