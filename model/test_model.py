# -----------------------------------------------------------------------------
# test_model.py          Self-checks of the bit-true model
# -----------------------------------------------------------------------------

import math

import numpy as np
import pytest

import bfjd_model as bm

# =============================================================================
# Scenario helpers
# =============================================================================

ESTIMATE_FRACTION = 4


def random_code(rng):
    return [int(chip) for chip in rng.integers(0, 4, bm.SPREAD)]


def qpsk(rng, shape):
    return bm.cplx(2 * rng.integers(0, 2, shape) - 1, 2 * rng.integers(0, 2, shape) - 1)


def single_path(rng, tap, amplitude):
    """Estimates of one path on 8 antennas with random phases."""
    phase = rng.uniform(0, 2 * math.pi, bm.ANTENNAS)
    h = np.zeros((bm.ANTENNAS, bm.TAPS, 2), dtype=np.int64)
    h[:, tap, 0] = np.round(amplitude * np.cos(phase))
    h[:, tap, 1] = np.round(amplitude * np.sin(phase))
    return h


def multipath(rng, amplitude):
    h = np.zeros((bm.ANTENNAS, bm.TAPS, 2), dtype=np.int64)
    for tap in rng.choice(bm.TAPS, 3, replace=False):
        h += single_path(rng, int(tap), amplitude * rng.uniform(0.3, 1.0))
    return np.clip(h, -2047, 2047)


def field_chips(estimates, codes, symbols, fraction):
    """Noiseless antenna chips of one field, (352, 8, 2) 10-bit."""
    total = np.zeros((bm.FIELD_CHIPS + 64, bm.ANTENNAS), dtype=complex)
    for k, h in enumerate(estimates):
        spread = np.zeros(bm.FIELD_CHIPS, dtype=complex)
        chips = np.array([1, 1j, -1, -1j])[codes[k]]
        d = bm.to_complex(symbols[k])
        for m in range(bm.SYMBOLS):
            spread[16 * m:16 * m + 16] = d[m] * chips
        hc = bm.to_complex(h)
        for a in range(bm.ANTENNAS):
            total[:, a][:bm.FIELD_CHIPS + 15] += np.convolve(spread, hc[a])
    total = total[:bm.FIELD_CHIPS] / 2 ** fraction
    parts = np.stack([np.floor(total.real + 0.5), np.floor(total.imag + 0.5)], axis=-1)
    return np.clip(parts, -512, 511).astype(np.int64)


def unit_beams():
    w = np.zeros((bm.BEAMS, bm.ANTENNAS, 2), dtype=np.int64)
    for b in range(bm.BEAMS):
        w[b, b, 0] = 256
    return w


def detect_chain(estimates, codes, symbols, beam_shift, channel_shift, fraction=ESTIMATE_FRACTION):
    """Weights, chips, Gram, factor and soft symbols of one field."""
    weights = unit_beams()
    for k, h in enumerate(estimates):
        weights[k] = bm.power_iteration(bm.covariance(h), weights[k], 8)
    shifts = list(beam_shift) if np.ndim(beam_shift) else [beam_shift] * bm.BEAMS
    chips = field_chips(estimates, codes, symbols, fraction)
    beams = bm.combiner(chips, weights, shifts)
    composites = np.stack([
        bm.composite(bm.effective_channels(h, weights, shifts, channel_shift), codes[k])
        for k, h in enumerate(estimates)])
    blocks = bm.gram(composites)
    factor = bm.cholesky_blocks(blocks)
    z, y, x = bm.detect_field(beams, composites, factor)
    scale = 2.0 ** (7 + blocks["E"] + channel_shift - fraction)
    return {"x": x, "scale": scale, "blocks": blocks, "factor": factor, "beams": beams}


# =============================================================================
# Checks
# =============================================================================


def check_operators(rnd, sat):
    cases = [((5, 1), 3), ((-5, 1), -2), ((-3, 1), -1), ((-1, 1), 0),
             ((6, 2), 2), ((-6, 2), -1), ((7, 0), 7), ((-128, 8), 0), ((-129, 8), -1)]
    for (x, s), expected in cases:
        assert int(rnd(x, s)) == expected, f"rnd({x}, {s}) = {int(rnd(x, s))}, not {expected}"
    assert int(sat(128, 8)) == 127 and int(sat(-128, 8)) == -127, "sat_8 of +-128"
    assert int(sat(-32768, 16)) == -32767, "sat_16 of -32768"


def check_seed(seed):
    for i in range(bm.SEED_FIRST, bm.SEED_LAST + 1):
        expected = math.floor(2 ** 14 / math.sqrt((i + 0.5) / 64) + 0.5)
        assert seed[i] == expected, f"SEED[{i}] = {seed[i]}, not {expected}"


def check_rsqrt(rsqrt):
    rng = np.random.default_rng(11)
    values = [int(v) for v in rng.integers(1 << 20, 1 << 39, 4000)]
    values += [int(2 ** e) + delta for e in range(20, 39) for delta in (-1, 0, 1)]
    for d in values:
        ideal = min(32767, 2 ** 26 / math.sqrt(d))
        r = rsqrt(d)
        assert abs(r - ideal) <= 1 + 5e-4 * ideal, f"rsqrt({d}) = {r}, ideal {ideal:.2f}"
    assert rsqrt(0) == 0 and rsqrt(-5) == 0, "rsqrt of d <= 0"
    assert rsqrt(1) == 32767, "rsqrt(1) not limited"


def check_cholesky(blocks, factor, tolerance=4e-3):
    """L L^H of the three leading block rows and the last row against the Gram."""
    def lower(name, pivots):
        block = bm.to_complex(factor[name]) / 2 ** 15
        for j, r in enumerate(factor[pivots]):
            block[j, j] = 2 ** 11 / r
        return block

    d0, d1, d2, dl = lower("D0", "r0"), lower("D1", "r1"), lower("D2", "r2"), lower("DL", "rL")
    b1 = bm.to_complex(factor["B1"]) / 2 ** 15
    b2 = bm.to_complex(factor["B2"]) / 2 ** 15
    t0 = bm.to_complex(blocks["T0"]) / 2 ** 15
    t0l = bm.to_complex(blocks["T0L"]) / 2 ** 15
    t1 = bm.to_complex(blocks["T1"]) / 2 ** 15
    products = {
        "D0 D0^H": (d0 @ d0.conj().T, t0),
        "B1 D0^H": (b1 @ d0.conj().T, t1),
        "B1 B1^H + D1 D1^H": (b1 @ b1.conj().T + d1 @ d1.conj().T, t0),
        "B2 D1^H": (b2 @ d1.conj().T, t1),
        "B2 B2^H + D2 D2^H": (b2 @ b2.conj().T + d2 @ d2.conj().T, t0),
        "B2 D2^H": (b2 @ d2.conj().T, t1),
        "B2 B2^H + DL DL^H": (b2 @ b2.conj().T + dl @ dl.conj().T, t0l),
    }
    for name, (product, target) in products.items():
        error = np.abs(product - target).max()
        assert error < tolerance, f"{name} differs from the Gram by {error:.2e}"


def check_zero_forcing(x, scale, symbols, tolerance=0.15):
    estimate = bm.to_complex(x) / scale
    error = np.abs(estimate - bm.to_complex(symbols)).max()
    assert error < tolerance, f"soft symbols off by {error:.3f} of a unit symbol"


def check_df_map(physical, first_field=0, fields=6, field_scale=bm.df_scale):
    """Permutation of every field and the release/write identity between fields."""
    release = bm.df_release_order()
    write = bm.df_write_order()
    for field in range(first_field, first_field + fields):
        scale = field_scale(field)
        words = [physical(logical, scale) for logical in range(bm.DF_WORDS)]
        assert sorted(words) == list(range(bm.DF_WORDS)), f"S = {scale} is not a permutation"
        if field == first_field + fields - 1:
            break
        following = field_scale(field + 1)
        for k in range(bm.DF_WORDS):
            released = physical(release[k], scale)
            written = physical(write[k], following)
            assert released == written, (
                f"S = {scale}: word {k} released at {released}, written at {written}")


def check_chol_map(chol, spare, users):
    assert all(0 <= address < 512 for address in chol), "u_chol word outside 0 ... 511"
    assert min(chol) >= 176, "Gram or factor word inside the Z words"
    half = users * (users + 1) // 2
    assert len(chol) == 4 * half + 3 * users * users, "u_chol word count"
    assert sorted(spare) == list(range(1408, 1408 + half)), "spare words of DL"


def check_power_iteration(iterate):
    rng = np.random.default_rng(5)
    h = multipath(rng, 900)
    r16 = bm.covariance(h)
    start = np.zeros((bm.ANTENNAS, 2), dtype=np.int64)
    start[3, 0] = 256
    w = bm.to_complex(iterate(r16, start, 8))
    values, vectors = np.linalg.eigh(bm.to_complex(r16))
    principal = vectors[:, -1]
    alignment = abs(np.vdot(principal, w)) / np.linalg.norm(w)
    assert alignment > 0.99, f"weights align with the principal vector to {alignment:.4f}"
    peak = np.abs(np.stack([w.real, w.imag])).max()
    assert 256 <= peak <= 511, f"largest weight part {peak} outside [256, 511]"
    zero = bm.cplx(np.zeros((8, 8)), np.zeros((8, 8)))
    restart = iterate(zero, start, 3)
    assert restart[0, 0] == 256 and np.abs(restart).sum() == 256, "all-zero restart"


def check_matched_filter(filter_function):
    rng = np.random.default_rng(9)
    y = bm.cplx(rng.integers(-127, 128, (352, 8)), rng.integers(-127, 128, (352, 8)))
    c = bm.cplx(rng.integers(-300, 300, (3, 8, 31)), rng.integers(-300, 300, (3, 8, 31)))
    z = bm.to_complex(filter_function(y, c))
    yc, cc = bm.to_complex(y), bm.to_complex(c)
    for k in range(3):
        for m in range(bm.SYMBOLS):
            last = min(30, 351 - 16 * m)
            exact = sum(np.vdot(cc[k, b, :last + 1], yc[16 * m:16 * m + last + 1, b])
                        for b in range(8)) / 256
            exact = complex(np.clip(exact.real, -32767, 32767), np.clip(exact.imag, -32767, 32767))
            assert abs(z[k, m] - exact) <= 3, f"Z[{k}][{m}] = {z[k, m]}, exact {exact:.1f}"


def check_composite(composite_function):
    rng = np.random.default_rng(2)
    g = bm.cplx(rng.integers(-127, 128, (8, 16)), rng.integers(-127, 128, (8, 16)))
    code = random_code(rng)
    chips = np.array([1, 1j, -1, -1j])[code]
    c = bm.to_complex(composite_function(g, code))
    for b in range(8):
        expected = np.convolve(chips, bm.to_complex(g[b]))
        assert np.array_equal(c[b], expected), f"composite of beam {b}"


# =============================================================================
# Shared scenarios
# =============================================================================


@pytest.fixture(scope="module")
def single_user():
    rng = np.random.default_rng(1)
    estimates = [single_path(rng, 5, 1000)]
    codes = [random_code(rng)]
    symbols = qpsk(rng, (1, bm.SYMBOLS))
    result = detect_chain(estimates, codes, symbols, beam_shift=12, channel_shift=3)
    return result, symbols


@pytest.fixture(scope="module")
def four_users():
    rng = np.random.default_rng(3)
    estimates = [multipath(rng, 700) for _ in range(4)]
    codes = [random_code(rng) for _ in range(4)]
    symbols = qpsk(rng, (4, bm.SYMBOLS))
    result = detect_chain(estimates, codes, symbols, beam_shift=12, channel_shift=2)
    return result, symbols


@pytest.fixture(scope="module")
def four_users_unequal_shifts():
    rng = np.random.default_rng(3)
    estimates = [multipath(rng, 700) for _ in range(4)]
    codes = [random_code(rng) for _ in range(4)]
    symbols = qpsk(rng, (4, bm.SYMBOLS))
    shifts = [12, 13, 12, 13, 12, 13, 13, 12]
    result = detect_chain(estimates, codes, symbols, beam_shift=shifts, channel_shift=2)
    return result, symbols


# =============================================================================
# Positive checks
# =============================================================================


def test_operators():
    check_operators(bm.rnd, bm.sat)


def test_half_even():
    assert [int(bm.rnd_half_even(v, 1)) for v in (1, 3, -1, -3, 5)] == [0, 2, 0, -2, 2]


def test_seed():
    check_seed(bm.SEED)


def test_rsqrt():
    check_rsqrt(bm.rsqrt)


def test_power_iteration():
    check_power_iteration(bm.power_iteration)


def test_composite():
    check_composite(bm.composite)


def test_matched_filter():
    check_matched_filter(bm.matched_filter)


def test_cholesky(four_users):
    result, _ = four_users
    check_cholesky(result["blocks"], result["factor"])


def test_zero_forcing_single_path(single_user):
    result, symbols = single_user
    check_zero_forcing(result["x"], result["scale"], symbols)


def test_zero_forcing_four_users(four_users):
    result, symbols = four_users
    check_zero_forcing(result["x"], result["scale"], symbols, tolerance=0.1)


def test_df_map():
    check_df_map(bm.df_physical)
    check_df_map(bm.df_physical, first_field=30)


def test_df_scale_cycle():
    assert bm.df_scale(33) == 1 and all(bm.df_scale(n) != 1 for n in range(1, 33))


def test_zero_forcing_unequal_shifts(four_users_unequal_shifts):
    result, symbols = four_users_unequal_shifts
    check_zero_forcing(result["x"], result["scale"], symbols, tolerance=0.1)


def test_chol_map(four_users):
    result, _ = four_users
    for users in (1, 4):
        sub = {key: value[:users, :users] if isinstance(value, np.ndarray) else value[:users]
               for key, value in result["factor"].items()}
        blocks = {key: value[:users, :users] for key, value in result["blocks"].items()
                  if isinstance(value, np.ndarray)}
        chol, spare = bm.chol_words(blocks, sub)
        check_chol_map(chol, spare, users)


def test_word_formats():
    value = bm.cplx(-2, 300)
    assert bm.pack16(value) == 0x012CFFFE
    assert np.array_equal(bm.unpack16(bm.pack16(value)), value)
    first, second = bm.cplx(-127, 5), bm.cplx(127, -1)
    assert bm.pack_two8(first, second) == 0xFF7F0581
    assert all(np.array_equal(a, b) for a, b in zip(bm.unpack_two8(0xFF7F0581), (first, second)))
    assert bm.code_chips(bm.code_word([3, 1, 2, 0] * 4)) == [3, 1, 2, 0] * 4


def test_combiner_saturates():
    chips = bm.cplx(np.full((4, 8), -512), np.full((4, 8), 511))
    weights = bm.cplx(np.full((8, 8), 511), np.full((8, 8), 0))
    beams = bm.combiner(chips, weights, [8] * 8)
    assert beams[..., 0].min() == -127 and beams[..., 1].max() == 127


# =============================================================================
# Negative checks: every check fails on a broken input
# =============================================================================


def broken_rnd(x, s):
    return np.asarray(x, dtype=np.int64) >> s


def broken_rsqrt(d):
    return bm.rsqrt(d) if d.bit_length() % 2 else min(32767, bm.rsqrt(d) + 3)


def broken_physical(logical, scale):
    return (logical * scale) % bm.DF_MODULUS


def doubling_scale(field):
    return pow(2, field, bm.DF_MODULUS)


def broken_iteration(r16, start, iterations):
    return bm.sat(bm.rnd(np.asarray(start) << 6, 6), 10)


def broken_filter(y, c):
    c = np.asarray(c).copy()
    c[..., 30, :] = 0
    return bm.matched_filter(y, c)


def broken_composite(g, code):
    return bm.composite(g, [(chip + 2) % 4 if q == 15 else chip for q, chip in enumerate(code)])


def perturbed_factor(factor):
    broken = dict(factor)
    broken["B2"] = factor["B2"].copy()
    broken["B2"][1, 0] += 400
    return broken


NEGATIVE = {
    "operators": (lambda run: check_operators(broken_rnd, bm.sat), "rnd"),
    "seed": (lambda run: check_seed(
        [0] * 16 + [math.floor(2 ** 14 / math.sqrt(i / 64)) for i in range(16, 64)]), "SEED"),
    "rsqrt": (lambda run: check_rsqrt(broken_rsqrt), "rsqrt"),
    "cholesky": (lambda run: check_cholesky(
        run["four"][0]["blocks"], perturbed_factor(run["four"][0]["factor"])), "differs"),
    "zero_forcing": (lambda run: check_zero_forcing(
        run["single"][0]["x"], run["single"][0]["scale"], bm.conj(run["single"][1])), "soft symbols"),
    "df_map_alias": (lambda run: check_df_map(broken_physical), "permutation"),
    "df_map_identity": (lambda run: check_df_map(bm.df_physical, field_scale=doubling_scale), "released"),
    "chol_map": (lambda run: check_chol_map(
        {**bm.chol_words(run["four"][0]["blocks"], run["four"][0]["factor"])[0], 100: 0},
        bm.chol_words(run["four"][0]["blocks"], run["four"][0]["factor"])[1], 4), "Z words"),
    "power_iteration": (lambda run: check_power_iteration(broken_iteration), "principal"),
    "matched_filter": (lambda run: check_matched_filter(broken_filter), "Z\\["),
    "composite": (lambda run: check_composite(broken_composite), "composite"),
}


@pytest.mark.parametrize("name", sorted(NEGATIVE))
def test_check_fails_on_broken_input(name, single_user, four_users):
    action, message = NEGATIVE[name]
    with pytest.raises(AssertionError, match=message):
        action({"single": single_user, "four": four_users})
