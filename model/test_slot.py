# -----------------------------------------------------------------------------
# test_slot.py           Self-checks of the slot model
# -----------------------------------------------------------------------------

import copy

import numpy as np
import pytest

import bfjd_model as bm
import bfjd_slot as bs

FRACTION = 5

# =============================================================================
# Scenario
# =============================================================================


def estimates(rng, slot):
    h = np.zeros((bm.USERS, bm.ANTENNAS, bm.TAPS), dtype=complex)
    for user in range(bm.USERS):
        angle = -1.0 + 0.25 * user
        steering = np.exp(1j * np.pi * np.arange(bm.ANTENNAS) * np.sin(angle))
        h[user, :, user % 4] = 200 * steering * np.exp(0.1j * slot)
        h[user, :, 9] = 80 * steering * np.exp(1j * user)
    return np.stack([np.round(h.real), np.round(h.imag)], axis=-1).astype(np.int64)


def scenario(letters="SRRR", users=3, noise=0.0, seed=4):
    rng = np.random.default_rng(seed)
    codes = [bm.code_word([(q * (k + 1) + k) % 4 for q in range(16)]) for k in range(8)]
    # unit beams first, then weights with about 8 times their gain
    configs = [bs.Config(users=users, codes=codes, channel_shift=2),
               bs.Config(users=users, codes=codes, beam_shift=0xAAAAAAAA, channel_shift=3)]
    slots, sent = [], {}
    for index, letter in enumerate(letters):
        config = configs[0] if index < 2 else configs[1]
        h = estimates(rng, index)
        symbols = bm.cplx(2 * rng.integers(0, 2, (2, 8, 22)) - 1, 2 * rng.integers(0, 2, (2, 8, 22)) - 1)
        active = [user < users for user in range(8)]
        chips = np.stack([
            bs.synthesize_field(h, [config.code(k) for k in range(8)], symbols[field], active,
                                FRACTION, noise, rng) for field in range(2)])
        slots.append(bs.Slot(config=config, estimates=h, chips=chips, commit=letter != "I"))
        sent[index] = symbols
    return slots, sent


@pytest.fixture(scope="module")
def clean():
    slots, sent = scenario()
    return slots, sent, bs.run(slots)


@pytest.fixture(scope="module")
def late():
    slots, sent = scenario(letters="SRRR", users=4)
    slots[2].timing = [bs.ON_TIME, bs.LATE, bs.MISSING, bs.MISSING] + [bs.ON_TIME] * 4
    return slots, sent, bs.run(slots)


# =============================================================================
# Checks
# =============================================================================


def decode_symbol(word):
    return {"slot": word >> 43, "last": (word >> 42) & 1, "symbol": (word >> 32) & 31,
            "user": (word >> 37) & 7, "field": (word >> 40) & 1, "flag": (word >> 41) & 1}


def check_symbol_framing(words, users):
    beats = [decode_symbol(word) for word in words]
    per_field = users * bm.SYMBOLS
    assert len(beats) % per_field == 0, "symbol count is not whole fields"
    for start in range(0, len(beats), per_field):
        field = beats[start:start + per_field]
        order = [(beat["symbol"], beat["user"]) for beat in field]
        expected = [(m, k) for m in range(bm.SYMBOLS - 1, -1, -1) for k in range(users)]
        assert order == expected, f"symbol order of field at beat {start}"
        assert [beat["last"] for beat in field] == [0] * (per_field - 1) + [1], "tlast position"
        assert len({(beat["slot"], beat["field"], beat["flag"]) for beat in field}) == 1, "tuser within a field"


def check_scales(records):
    written = [record for record in records if record.kind != bs.IDLE]
    for number, record in enumerate(written):
        assert record.scale == bm.df_scale(number), f"field {number} has S = {record.scale}"


def check_soft_symbols(result, slots, sent, tolerance=0.1):
    checked = 0
    for (index, field), x in result.soft.items():
        record = next(r for r in result.fields if (r.slot, r.field) == (index, field))
        users = slots[index].config.served_users
        scale = bs.symbol_scale(slots[index].config, record.exponent, FRACTION)
        error = np.abs(bm.to_complex(x) / scale - bm.to_complex(sent[index][field][:users])).max()
        assert error < tolerance, f"slot {index} field {field}: soft symbols off by {error:.3f}"
        checked += 1
    assert checked > 0, "no field detected"


def check_held_field(words, slot, field, users, kept):
    beats = [decode_symbol(word) for word in words
             if word >> 43 == slot and (word >> 40) & 1 == field]
    order = [(beat["symbol"], beat["user"]) for beat in beats]
    assert order == bs.symbol_order(users)[:kept], \
        f"slot {slot} DF{field + 1}: {len(order)} symbols left, expected the first {kept}"
    assert sum(beat["last"] for beat in beats) == int(kept == users * bm.SYMBOLS), \
        f"slot {slot} DF{field + 1}: tlast"


def check_full_service(result, first):
    """Every slot from `first` on serves all users and loses nothing."""
    for index in range(first, len(result.kinds)):
        assert not result.late.get(index), f"slot {index}: users {result.late.get(index)} late"
        for field in range(2):
            held = result.held.get((index, field))
            assert held is None or held.dropped == [], f"slot {index} DF{field + 1}: symbols dropped"
        assert not any(r.flagged for r in result.fields if r.slot == index), f"slot {index}: flagged"


# =============================================================================
# Positive checks
# =============================================================================


def test_slot_kinds(clean):
    _, _, result = clean
    assert result.kinds == ["S", "R", "R", "R"]
    assert [r.slot for r in result.fields if r.flagged] == [1, 1]


def test_symbol_framing(clean):
    _, _, result = clean
    check_symbol_framing(result.symbols, 3)
    assert len(result.symbols) == 3 * 2 * 3 * bm.SYMBOLS


def test_weight_packets(clean):
    _, _, result = clean
    users = [(word >> 23) & 7 for word in result.weights[::8]]
    assert users == [0, 1, 2] * 3
    assert all(((word >> 26) & 1) == (i % 8 == 7) for i, word in enumerate(result.weights))


def test_scales(clean):
    _, _, result = clean
    check_scales(result.fields)


def test_soft_symbols_noiseless(clean):
    slots, sent, result = clean
    check_soft_symbols(result, slots, sent)


def test_late_users_keep_channels(late):
    slots, sent, result = late
    assert result.late[2] == [1, 2, 3]
    assert [r.slot for r in result.fields if r.flagged] == [1, 1, 2, 2]
    assert [(word >> 27, (word >> 23) & 7) for word in result.weights[::8]] == \
        [(1, 0), (1, 1), (1, 2), (1, 3), (2, 0), (3, 0), (3, 1), (3, 2), (3, 3)]
    assert result.status["LATE_ESTIMATES"] == 1


def test_late_symbols_use_old_channels(late):
    slots, _, result = late
    fresh = copy.deepcopy(slots)
    fresh[2].timing = [bs.ON_TIME] * 8
    assert not np.array_equal(bs.run(fresh).soft[(2, 0)], result.soft[(2, 0)])


def test_wrong_user_last_beat_ends_nothing(clean):
    slots, _, _ = clean
    retagged = copy.deepcopy(slots)
    retagged[2].retag = {(1, bs.USER_BEATS - 1): 6}
    result = bs.run(retagged)
    assert result.late[2] == [1, 2]
    assert [(word >> 27, (word >> 23) & 7) for word in result.weights[::8]] == \
        [(1, 0), (1, 1), (1, 2), (2, 0), (3, 0), (3, 1), (3, 2)]
    assert result.status["LATE_ESTIMATES"] == 1


def test_zero_estimates_restart(clean):
    slots, _, _ = clean
    zero = copy.deepcopy(slots)
    zero[1].estimates[1] = 0
    result = bs.run(zero)
    packet = result.weights[8:16]
    assert [(word & 0x3FF, (word >> 10) & 0x3FF) for word in packet] == [(256, 0)] + [(0, 0)] * 7
    assert not result.soft[(1, 0)][1].any()


def test_idle_resynchronizes():
    slots, _ = scenario(letters="SRIRR")
    result = bs.run(slots)
    assert result.kinds == ["S", "R", "I", "S", "R"]
    check_scales(result.fields)
    assert [r.slot for r in result.fields if r.flagged] == [1, 1, 4, 4]


def test_core_reset_drops_slot():
    slots, _ = scenario(letters="SRSR")
    slots[1].core_reset = 28000
    result = bs.run(slots)
    assert result.kinds == ["S", "R", "S", "R"]
    assert {decode_symbol(word)["slot"] for word in result.symbols} == {3}
    assert [r.scale for r in result.fields if r.slot == 2] == [1, 4]


def test_df2_after_core_reset_taken():
    slots, _ = scenario(letters="SRSRR")
    slots[1].core_reset = 27000
    slots[1].core_release = 27200
    result = bs.run(slots)
    assert result.kinds == ["S", "R", "S", "R", "R"]
    assert {decode_symbol(word)["slot"] for word in result.symbols} == {3, 4}
    assert [r.scale for r in result.fields if r.slot == 1] == [16, 1]
    assert [r.scale for r in result.fields if r.slot == 2] == [4, 16]
    assert [r.slot for r in result.fields if r.flagged] == [1, 1, 3, 3]


def test_df2_during_initialization_ignored():
    slots, _ = scenario(letters="SRSR")
    slots[1].core_reset = 29000
    slots[1].core_release = 29600
    with pytest.raises(bs.ScenarioError):
        bs.run(slots)
    slots[1].core_release = 30000
    assert [r.scale for r in bs.run(slots).fields if r.slot == 2] == [1, 4]


def test_short_field_in_synchronization():
    slots, _ = scenario(letters="SRR")
    reference = bs.run(copy.deepcopy(slots))
    slots[0].short_field = 1
    result = bs.run(slots)
    assert result.symbols == reference.symbols
    assert result.weights == reference.weights


def test_short_field_refused_where_detected():
    slots, _ = scenario(letters="SRR")
    slots[1].short_field = 0
    with pytest.raises(bs.ScenarioError):
        bs.run(slots)
    slots, _ = scenario(letters="SIR")
    slots[0].short_field = 1
    with pytest.raises(bs.ScenarioError):
        bs.run(slots)


def test_ambiguous_timing_refused():
    slots, _ = scenario(letters="SRR")
    slots[0].core_reset = 20000
    with pytest.raises(bs.ScenarioError):
        bs.run(slots)


# =============================================================================
# Abandoned work
# =============================================================================

S = bs.SLOT_CYCLES


def with_stall(letters, users, slot, field, taken, release, configs=None):
    slots, _ = scenario(letters=letters, users=users)
    if configs is not None:
        for index, config in configs.items():
            slots[index].config = config
    slots[slot].stall = bs.Stall(field=field, taken=taken, release=release)
    return bs.run(slots)


def test_abandoned_symbols_keep_presented_beat():
    order = bs.symbol_order(3)
    assert order[:4] == [(21, 0), (21, 1), (21, 2), (20, 0)]
    assert bs.abandoned_symbols(3, 0) == order
    assert bs.abandoned_symbols(3, 41) == order[41:]
    assert bs.held_rest(6, 0) == 1156


def test_df1_held_past_deadline():
    result = with_stall("SRRR", 3, 1, 0, 10, 60000)
    assert result.held[(1, 0)].abandoned
    check_held_field(result.symbols, 1, 0, 3, 11)
    check_held_field(result.symbols, 1, 1, 3, 66)
    assert result.status["DROPPED_SYMBOLS"] == 55
    assert result.kinds == ["S", "R", "R", "R"]
    assert not result.late.get(2)


def test_df1_released_before_deadline():
    slots, _ = scenario(letters="SRRR")
    reference = bs.run(copy.deepcopy(slots))
    slots[1].stall = bs.Stall(field=0, taken=10, release=45000)
    result = bs.run(slots)
    assert result.symbols == reference.symbols
    assert result.status == reference.status


def test_df2_held_past_deadline():
    result = with_stall("SRRRR", 6, 1, 1, 0, S + 30000)
    check_held_field(result.symbols, 1, 1, 6, 1)
    assert result.status["DROPPED_SYMBOLS"] == 131
    assert result.late[2] == [4, 5]
    assert result.status["LATE_ESTIMATES"] == 1
    assert [r.slot for r in result.fields if r.flagged] == [1, 1, 2, 2]
    assert [(word >> 27, (word >> 23) & 7) for word in result.weights[::8] if word >> 27 == 2] == \
        [(2, 0), (2, 1), (2, 2), (2, 3)]
    check_full_service(result, 3)


def test_df2_released_before_deadline():
    early = with_stall("SRRRR", 6, 1, 1, 0, S + 12000)
    assert early.status["DROPPED_SYMBOLS"] == 0 and not early.late.get(2)
    later = with_stall("SRRRR", 6, 1, 1, 0, S + 20000)
    check_held_field(later.symbols, 1, 1, 6, 132)
    assert later.late[2] == [5]


def test_release_next_to_deadline():
    with pytest.raises(bs.ScenarioError, match="next to its deadline"):
        with_stall("SRRRR", 6, 1, 1, 0, S + 20262)
    result = with_stall("SRRRR", 6, 1, 1, 0, S + 21200)
    assert result.held[(1, 1)].dropped is None
    assert result.status["DROPPED_SYMBOLS"] is None
    assert result.late[2] == [4, 5]


def test_stall_across_fields():
    result = with_stall("SRRRRR", 6, 1, 0, 24, 3 * S + 5000)
    dropped = {key: len(held.dropped) for key, held in result.held.items()}
    assert dropped == {(1, 0): 107, (1, 1): 132, (2, 0): 132, (2, 1): 132, (3, 0): 132, (3, 1): 0}
    assert result.status["DROPPED_SYMBOLS"] == 635
    assert result.late[2] == [4, 5] and result.late[3] == [4, 5]
    assert result.status["LATE_ESTIMATES"] == 2
    assert result.kinds == ["S", "R", "R", "R", "R", "R"]
    check_full_service(result, 4)


def test_every_slot_after_release_served():
    for release in (3 * S - 500, 3 * S + 15000, 3 * S + 30000, 3 * S + 52000):
        result = with_stall("SRRRRR", 6, 1, 0, 0, release)
        check_full_service(result, (S + release) // S + 1)


def test_df2_held_across_idle_slots():
    whole = with_stall("SRRISR", 3, 2, 1, 0, 2 * S + 20000)
    check_held_field(whole.symbols, 2, 1, 3, 66)
    assert whole.kinds == ["S", "R", "R", "I", "S", "R"]
    late = with_stall("SRRISR", 6, 2, 1, 0, 3 * S + 30000)
    assert late.status["DROPPED_SYMBOLS"] == 131
    assert late.late[5] == [4, 5]


def test_fewer_users_keep_own_count():
    slots, _ = scenario(letters="SRRRR", users=6)
    fewer = copy.deepcopy(slots[3].config)
    fewer.users = 3
    result = with_stall("SRRRR", 6, 2, 1, 0, 2 * S + 30000, configs={3: fewer, 4: fewer})
    dropped = {key: len(held.dropped) for key, held in result.held.items()}
    assert dropped == {(2, 1): 131, (3, 0): 66, (3, 1): 66, (4, 0): 0}
    assert not result.late.get(3) and not result.late.get(4)
    assert [(word >> 23) & 7 for word in result.weights[::8] if word >> 27 == 3] == [0, 1, 2]


def test_weight_stall_drops_vectors():
    slots, _ = scenario(letters="SRRR")
    reference = bs.run(copy.deepcopy(slots))
    push = bs.STAGE_AFTER_SYNC + bs.SET_LEAD + bs.USER_BEATS + bs.PUSH_CYCLES + 8 * bs.STEP_CYCLES
    fall = push + bs.PACKET_LEAD + 3
    slots[1].weight_stall = (fall, fall + 3000)
    result = bs.run(slots)
    assert result.dropped_weights[1] == [1, 2]
    assert result.status["DROPPED_WEIGHTS"] == 2
    assert [(word >> 27, (word >> 23) & 7) for word in result.weights[::8]] == \
        [(1, 0), (2, 0), (2, 1), (2, 2), (3, 0), (3, 1), (3, 2)]
    assert result.symbols == reference.symbols


def test_weight_stall_needs_known_stage():
    slots, _ = scenario(letters="SRRR")
    slots[2].weight_stall = (1000, 4000)
    with pytest.raises(bs.ScenarioError, match="stage start unknown"):
        bs.run(slots)


def test_late_estimates_drop_nothing(late):
    _, _, result = late
    assert result.status["DROPPED_SYMBOLS"] == 0
    check_symbol_framing(result.symbols, 4)


def test_core_reset_after_first_symbol_refused():
    slots, _ = scenario(letters="SRSR")
    slots[1].core_reset = bs.DF1_FIRST_SYMBOL[3] + 100
    with pytest.raises(bs.ScenarioError, match="core reset outside"):
        bs.run(slots)
    slots, _ = scenario(letters="SRRSR")
    slots[1].stall = bs.Stall(field=1, taken=0, release=S + 30000)
    slots[2].core_reset = 27000
    with pytest.raises(bs.ScenarioError, match="across a core reset"):
        bs.run(slots)


def test_timed_offer_served_before_cutoff():
    slots, _ = scenario(letters="SRRR", users=3)
    reference = bs.run(copy.deepcopy(slots))
    slots[2].timing = [bs.ON_TIME, bs.ON_TIME, 25000] + [bs.ON_TIME] * 5
    result = bs.run(slots)
    assert result.late[2] == []
    assert result.symbols == reference.symbols
    assert result.weights == reference.weights


def test_timed_offer_next_to_cutoff_refused():
    slots, _ = scenario(letters="SRRR", users=3)
    slots[2].timing = [bs.ON_TIME, bs.ON_TIME, bs.ESTIMATE_CUTOFF - 150] + [bs.ON_TIME] * 5
    with pytest.raises(bs.ScenarioError, match="next to or after the cutoff"):
        bs.run(slots)
    slots[2].timing = [bs.ON_TIME, bs.ON_TIME, 20000] + [bs.ON_TIME] * 5
    with pytest.raises(bs.ScenarioError, match="inside the loading window"):
        bs.run(slots)


def test_missing_df1_out_of_step_until_reset():
    slots, _ = scenario(letters="SRMRRSR")
    slots[2].missing_field = 0
    slots[4].core_reset = 45000
    slots[4].core_release = 45200
    result = bs.run(slots)
    assert result.kinds == ["S", "R", "M", "R", "R", "S", "R"]
    before = next(iter(result.before_reset.values()))
    assert before["LATE_FILTER"] == 2
    assert before["DROPPED_SYMBOLS"] == 2 * 3 * bm.SYMBOLS
    flagged_df2 = [r.slot for r in result.fields if r.out_of_step]
    assert flagged_df2 == [3, 4]
    assert {decode_symbol(word)["slot"] for word in result.symbols} >= {6}


def test_missing_df1_reset_before_df2_left_refused():
    slots, _ = scenario(letters="SRMRSR")
    slots[2].missing_field = 0
    slots[3].core_reset = 30000
    with pytest.raises(bs.ScenarioError, match="core reset outside"):
        bs.run(slots)


# =============================================================================
# Negative checks
# =============================================================================


def swapped(words):
    words = list(words)
    words[3], words[4] = words[4], words[3]
    return words


def skipped(records):
    records = copy.deepcopy(records)
    records[3].scale = bm.df_scale(5)
    return records


def held_run():
    return with_stall("SRRRR", 6, 1, 1, 0, S + 30000)


NEGATIVE = {
    "framing": (lambda run: check_symbol_framing(swapped(run[2].symbols), 3), "symbol order"),
    "held_field": (lambda run: check_held_field(run[2].symbols, 2, 0, 3, 60), "symbols left"),
    "full_service": (lambda run: check_full_service(held_run(), 2), "late"),
    "scales": (lambda run: check_scales(skipped(run[2].fields)), "S ="),
    "soft_symbols": (lambda run: check_soft_symbols(
        run[2], run[0], {k: bm.conj(v) for k, v in run[1].items()}), "soft symbols"),
}


@pytest.mark.parametrize("name", sorted(NEGATIVE))
def test_check_fails_on_broken_input(name, clean):
    action, message = NEGATIVE[name]
    with pytest.raises(AssertionError, match=message):
        action(clean)
