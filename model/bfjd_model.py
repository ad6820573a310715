# -----------------------------------------------------------------------------
# bfjd_model.py          Bit-true arithmetic of the bfjd datapath
# -----------------------------------------------------------------------------

"""Bit-true model of the arithmetic of bfjd (specification, section 3).

A complex integer array holds its real and imaginary parts on a last axis of
length 2, as numpy int64. Every value of the specification stays below 2^40,
so int64 products and sums are exact.
"""

import math

import numpy as np

# =============================================================================
# Sizes
# =============================================================================

ANTENNAS = 8
BEAMS = 8
USERS = 8
TAPS = 16
SPREAD = 16
COMPOSITE = 31
SYMBOLS = 22
FIELD_CHIPS = 352
PAIRS = 4
ACC_BITS = 40
DF_WORDS = 1408
DF_MODULUS = 1407
DF_MACRO_WORDS = 512
MATCHED_SHIFT = 8
SEED_FIRST = 16
SEED_LAST = 63

# =============================================================================
# Complex integers
# =============================================================================


def cplx(re, im=0):
    """Complex integer array from real and imaginary parts."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    re, im = np.broadcast_arrays(re, im)
    return np.stack([re, im], axis=-1)


def cmul(a, b):
    """Exact complex product, element by element."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    re = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    im = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([re, im], axis=-1)


def conj(a):
    """conj(x) = (re, -im) (section 3.1)."""
    a = np.asarray(a, dtype=np.int64)
    return np.stack([a[..., 0], -a[..., 1]], axis=-1)


def times_j(a):
    """x * j = (-im, re) (section 3.1)."""
    a = np.asarray(a, dtype=np.int64)
    return np.stack([-a[..., 1], a[..., 0]], axis=-1)


def to_complex(a):
    """Floating-point view of a complex integer array, for checks only."""
    a = np.asarray(a)
    return a[..., 0].astype(float) + 1j * a[..., 1].astype(float)


# =============================================================================
# Operators (section 3.1)
# =============================================================================


def rnd(x, s):
    """rnd(x, s): round half up by s places, each part separately (3.1)."""
    x = np.asarray(x, dtype=np.int64)
    if s == 0:
        return x.copy()
    return (x + (1 << (s - 1))) >> s


def rnd_half_even(x, s):
    """Round half even by s places: the combiner rounding after change 1 (8)."""
    x = np.asarray(x, dtype=np.int64)
    if s == 0:
        return x.copy()
    quotient = x >> s
    remainder = x & ((1 << s) - 1)
    half = 1 << (s - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def sat(x, n):
    """sat_n(x): limit each part to [-(2^(n-1) - 1), 2^(n-1) - 1] (3.1)."""
    limit = (1 << (n - 1)) - 1
    return np.clip(np.asarray(x, dtype=np.int64), -limit, limit)


def wrap40(x):
    """Wrap to the 40-bit accumulator (3.1). No stated format reaches it."""
    x = np.asarray(x, dtype=np.int64)
    half = 1 << (ACC_BITS - 1)
    return ((x + half) & ((1 << ACC_BITS) - 1)) - half


def bitlen(x):
    """bitlen(x) of an unsigned value, 0 for x = 0 (3.1)."""
    return int(x).bit_length()


# =============================================================================
# Combiner (3.3)
# =============================================================================


def combiner(chips, weights, shifts, half_even=False):
    """Beam chips Y (3.3).

    chips: (N, 8 antennas, 2) 10-bit. weights: (8 beams, 8 antennas, 2)
    10-bit, the current weights. shifts: s_b of the 8 beams. Returns Y as
    (N, 8 beams, 2), 8-bit. half_even selects the rounding of change 1.
    """
    chips = np.asarray(chips, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    products = cmul(conj(weights)[None, :, :, :], chips[:, None, :, :])
    sums = products.sum(axis=2)
    beams = np.empty_like(sums)
    for beam in range(BEAMS):
        if half_even:
            rounded = rnd_half_even(sums[:, beam], int(shifts[beam]))
        else:
            rounded = rnd(sums[:, beam], int(shifts[beam]))
        beams[:, beam] = sat(rounded, 8)
    return beams


# =============================================================================
# Covariance (3.4)
# =============================================================================


def covariance(estimates):
    """R16 of one user (3.4).

    estimates: (8 antennas, 16 taps, 2) 12-bit. Returns (8, 8, 2) 16-bit,
    R16[i][j] from sum over w of h[i][w] * conj(h[j][w]).
    """
    h = np.asarray(estimates, dtype=np.int64)
    exact = cmul(h[:, None, :, :], conj(h)[None, :, :, :]).sum(axis=2)
    return sat(rnd(exact, 12), 16)


# =============================================================================
# Power iteration (3.5)
# =============================================================================


def redundant_sign_bits(value):
    """Leading bits equal to the sign bit of a 40-bit word, minus one."""
    value = int(value)
    magnitude = value if value >= 0 else ~value
    return ACC_BITS - 1 - magnitude.bit_length()


def normalize(u, r16):
    """One-cycle normalize of a power-iteration step (3.5).

    u: (8, 2) 40-bit accumulators. r16: the user's R16, for the restart.
    Returns v, (8, 2) 16-bit.
    """
    u = np.asarray(u, dtype=np.int64)
    if not u.any():
        diagonal = [int(r16[i][i][0]) for i in range(ANTENNAS)]
        start = diagonal.index(max(diagonal))
        v = np.zeros((ANTENNAS, 2), dtype=np.int64)
        v[start, 0] = 1 << 14
        return v
    shift = min(redundant_sign_bits(part) for part in u.flatten())
    return (u << shift) >> 24


def power_step(r16, v):
    """u[i] = sum over j of R16[i][j] * v[j], 40-bit (3.5)."""
    r16 = np.asarray(r16, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    return wrap40(cmul(r16, v[None, :, :]).sum(axis=1))


def power_iteration(r16, current_weights, iterations):
    """New weights of one user (3.5).

    current_weights: the user's current w_k, (8, 2) 10-bit. Returns the new
    w_k as (8, 2) 10-bit.
    """
    v = np.asarray(current_weights, dtype=np.int64) << 6
    for _ in range(iterations):
        v = normalize(power_step(r16, v), r16)
    return sat(rnd(v, 6), 10)


# =============================================================================
# Effective channels (3.6)
# =============================================================================


def channel_shift_of_beam(channel_shift, beam_shift):
    """t_b = S_G + s_b (3.6)."""
    return int(channel_shift) + int(beam_shift)


def effective_channels(estimates, weights, beam_shifts, channel_shift):
    """G_k of one user on all 8 beams (3.6).

    estimates: (8 antennas, 16 taps, 2). weights: current weights of every
    beam, (8 beams, 8 antennas, 2). Returns (8 beams, 16 taps, 2) 8-bit.
    """
    h = np.asarray(estimates, dtype=np.int64)
    w = np.asarray(weights, dtype=np.int64)
    exact = cmul(conj(w)[:, :, None, :], h[None, :, :, :]).sum(axis=1)
    channels = np.empty_like(exact)
    for beam in range(BEAMS):
        shift = channel_shift_of_beam(channel_shift, beam_shifts[beam])
        channels[beam] = sat(rnd(exact[beam], shift), 8)
    return channels


# =============================================================================
# Composite response (3.7)
# =============================================================================


def code_chip(value, code):
    """value * s where code 0, 1, 2, 3 stands for +1, +j, -1, -j."""
    result = np.asarray(value, dtype=np.int64)
    for _ in range(int(code) & 3):
        result = times_j(result)
    return result


def composite(channels, code):
    """Code unit output c_kb[n], n = 0 ... 30, for all 8 beams (3.7).

    channels: G_k, (8 beams, 16 taps, 2). code: 16 code chips (0 ... 3).
    Returns (8 beams, 31, 2), 12-bit.
    """
    channels = np.asarray(channels, dtype=np.int64)
    beams = channels.shape[0]
    response = np.zeros((beams, COMPOSITE, 2), dtype=np.int64)
    for q in range(SPREAD):
        response[:, q:q + TAPS] += code_chip(channels, code[q])
    return response


def code_word(code):
    """CODE_k register value from 16 code chips (interface, section 3)."""
    word = 0
    for q, chip in enumerate(code):
        word |= (int(chip) & 3) << (2 * q)
    return word


def code_chips(word):
    """16 code chips from a CODE_k register value."""
    return [(int(word) >> (2 * q)) & 3 for q in range(SPREAD)]


# =============================================================================
# Matched filter (3.8)
# =============================================================================


def matched_filter(beam_chips, composites):
    """Z[k][m] of one field in the order of 3.8.

    beam_chips: Y, (352, 8 beams, 2). composites: (K, 8 beams, 31, 2).
    Returns Z as (K, 22, 2), 16-bit.
    """
    y = np.asarray(beam_chips, dtype=np.int64)
    c = np.asarray(composites, dtype=np.int64)
    users = c.shape[0]
    z = np.zeros((users, SYMBOLS, 2), dtype=np.int64)
    for m in range(SYMBOLS):
        last = min(COMPOSITE - 1, FIELD_CHIPS - 1 - SPREAD * m)
        window = y[SPREAD * m:SPREAD * m + last + 1]
        for pair in range(PAIRS):
            beams = [2 * pair, 2 * pair + 1]
            taps = conj(c[:, beams, :last + 1])
            chips = np.transpose(window[:, beams], (1, 0, 2))
            partial = wrap40(cmul(taps, chips[None]).sum(axis=(1, 2)))
            z[:, m] = sat(z[:, m] + rnd(partial, MATCHED_SHIFT), 16)
    return z


# =============================================================================
# Gram blocks and block exponent (3.9)
# =============================================================================


def gram(composites):
    """T0, T0L, T1 and E of a slot (3.9).

    composites: (K, 8 beams, 31, 2). Returns a dict with the stored 16-bit
    blocks as full (K, K, 2) matrices (the lower half of T0 and T0L is the
    conjugate of the stored upper half), the exponent E and the exact
    diagonal of T0.
    """
    c = np.asarray(composites, dtype=np.int64)
    users = c.shape[0]
    row = conj(c)[:, None]
    column = c[None, :]
    t0 = cmul(row, column).sum(axis=(2, 3))
    t0l = cmul(row[..., :TAPS, :], column[..., :TAPS, :]).sum(axis=(2, 3))
    t1 = cmul(row[..., :TAPS - 1, :], column[..., TAPS:, :]).sum(axis=(2, 3))
    peak = max(int(t0[k, k, 0]) for k in range(users))
    exponent = min(15, max(0, bitlen(peak) - 15))

    def stored(x):
        return sat(rnd(x, exponent), 16)

    def half(x):
        block = stored(x)
        for k in range(users):
            for l in range(k):
                block[k, l] = conj(block[l, k])
        return block

    return {
        "T0": half(t0),
        "T0L": half(t0l),
        "T1": stored(t1),
        "E": exponent,
        "T0_diagonal": [int(t0[k, k, 0]) for k in range(users)],
    }


# =============================================================================
# Reciprocal square root (3.11)
# =============================================================================


def seed_entry(i):
    """SEED[i] = round(2^14 / sqrt((i + 0.5) / 64)), half up, in integers.

    The value is 2^17 * sqrt(2 / (2i + 1)). Y = floor(v + 1/2) is the
    largest Y with (2Y - 1)^2 (2i + 1) <= 2^37.
    """
    odd = 2 * i + 1
    y = (math.isqrt((1 << 37) // odd) + 1) // 2
    while (2 * y + 1) ** 2 * odd <= (1 << 37):
        y += 1
    while (2 * y - 1) ** 2 * odd > (1 << 37):
        y -= 1
    return y


SEED = [0] * SEED_FIRST + [seed_entry(i) for i in range(SEED_FIRST, SEED_LAST + 1)]


def rsqrt(d):
    """r = rsqrt(d), about 2^26 / sqrt(d), at most 32,767 (3.11)."""
    d = int(d)
    if d <= 0:
        return 0
    q = -((30 - d.bit_length()) // 2)
    m = d >> (2 * q) if q >= 0 else d << (-2 * q)
    y0 = SEED[m >> 24]
    m16 = m >> 14
    square = (y0 * y0) >> 14
    product = (square * m16) >> 16
    y1 = (y0 * (3 * (1 << 14) - product)) >> 15
    shift = q + 3
    r = y1 >> shift if shift >= 0 else y1 << (-shift)
    return min(r, 32767)


# =============================================================================
# Block Cholesky (3.10)
# =============================================================================


def _scaled(num, r):
    """sat_16(rnd(sat_16(rnd(num, 15)) * r, 11)) for a complex num."""
    return sat(rnd(sat(rnd(num, 15), 16) * int(r), 11), 16)


def diagonal_block(gram_block, sub_block=None):
    """D from Gram block M and sub-diagonal block B (3.10).

    Returns (D, r): D as (K, K, 2) with r_j on the diagonal as (r_j, 0) and
    zeros above, r as a list.
    """
    m = np.asarray(gram_block, dtype=np.int64)
    users = m.shape[0]
    b = np.zeros((users, users, 2), dtype=np.int64) if sub_block is None \
        else np.asarray(sub_block, dtype=np.int64)
    d = np.zeros((users, users, 2), dtype=np.int64)
    pivots = []
    for j in range(users):
        energy = int(m[j, j, 0]) << 15
        energy -= int((b[j] ** 2).sum())
        energy -= int((d[j, :j] ** 2).sum())
        r = rsqrt(wrap40(energy))
        pivots.append(r)
        for i in range(j + 1, users):
            num = m[i, j] << 15
            num = num - cmul(b[i], conj(b[j])).sum(axis=0)
            num = num - cmul(d[i, :j], conj(d[j, :j])).sum(axis=0)
            d[i, j] = _scaled(wrap40(num), r)
        d[j, j] = (r, 0)
    return d, pivots


def subdiagonal_block(t1, diagonal, pivots):
    """B from T1 and the diagonal block D above it, with its r (3.10)."""
    t1 = np.asarray(t1, dtype=np.int64)
    users = t1.shape[0]
    b = np.zeros((users, users, 2), dtype=np.int64)
    for j in range(users):
        for i in range(users):
            num = t1[i, j] << 15
            num = num - cmul(b[i, :j], conj(diagonal[j, :j])).sum(axis=0)
            b[i, j] = _scaled(wrap40(num), pivots[j])
    return b


def cholesky_blocks(blocks):
    """D0, B1, D1, B2, D2 and DL with their pivots (3.10).

    blocks: the dict of gram(). Returns a dict of (K, K, 2) arrays, each D
    with r_j on its diagonal, and the pivot lists r0, r1, r2, rL.
    """
    d0, r0 = diagonal_block(blocks["T0"])
    b1 = subdiagonal_block(blocks["T1"], d0, r0)
    d1, r1 = diagonal_block(blocks["T0"], b1)
    b2 = subdiagonal_block(blocks["T1"], d1, r1)
    d2, r2 = diagonal_block(blocks["T0"], b2)
    dl, rl = diagonal_block(blocks["T0L"], b2)
    return {"D0": d0, "B1": b1, "D1": d1, "B2": b2, "D2": d2, "DL": dl,
            "r0": r0, "r1": r1, "r2": r2, "rL": rl}


def block_row(factor, m):
    """(D_m, r_m, B_m) of symbol block m; B_m is None for m = 0 (3.12)."""
    if m == 0:
        return factor["D0"], factor["r0"], None
    if m == 1:
        return factor["D1"], factor["r1"], factor["B1"]
    if m == SYMBOLS - 1:
        return factor["DL"], factor["rL"], factor["B2"]
    return factor["D2"], factor["r2"], factor["B2"]


# =============================================================================
# Substitution (3.12)
# =============================================================================


def substitution(z, factor):
    """Forward and back substitution of one field (3.12).

    z: Z as (K, 22, 2). factor: the dict of cholesky_blocks(). Returns
    (y, x), each (K, 22, 2) 16-bit; x[k][m] is the soft symbol.
    """
    z = np.asarray(z, dtype=np.int64)
    users = z.shape[0]
    y = np.zeros_like(z)
    x = np.zeros_like(z)

    # forward
    for m in range(SYMBOLS):
        d, r, b = block_row(factor, m)
        for i in range(users):
            num = z[i, m] << 15
            if b is not None:
                num = num - cmul(b[i], y[:, m - 1]).sum(axis=0)
            num = num - cmul(d[i, :i], y[:i, m]).sum(axis=0)
            y[i, m] = _scaled(wrap40(num), r[i])

    # back
    for m in range(SYMBOLS - 1, -1, -1):
        d, r, _ = block_row(factor, m)
        below = block_row(factor, m + 1)[2] if m < SYMBOLS - 1 else None
        for i in range(users - 1, -1, -1):
            num = y[i, m] << 15
            num = num - cmul(conj(d[i + 1:, i]), x[i + 1:, m]).sum(axis=0)
            if below is not None:
                num = num - cmul(conj(below[:, i]), x[:, m + 1]).sum(axis=0)
            x[i, m] = _scaled(wrap40(num), r[i])
    return y, x


def detect_field(beam_chips, composites, factor):
    """Matched filter and substitution of one field: (Z, y, x)."""
    z = matched_filter(beam_chips, composites)
    y, x = substitution(z, factor)
    return z, y, x


# =============================================================================
# Word formats (5.1)
# =============================================================================


def _field(value, bits):
    return int(value) & ((1 << bits) - 1)


def _signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack16(value):
    """16-bit complex (also 10- and 12-bit, sign-extended): re [15:0], im [31:16]."""
    return _field(value[0], 16) | (_field(value[1], 16) << 16)


def unpack16(word):
    """Complex value of a 16-bit complex word."""
    return cplx(_signed(word, 16), _signed(int(word) >> 16, 16))


def pack_two8(first, second):
    """Two 8-bit complex values: re [7:0], im [15:8], re [23:16], im [31:24]."""
    return (_field(first[0], 8) | (_field(first[1], 8) << 8)
            | (_field(second[0], 8) << 16) | (_field(second[1], 8) << 24))


def unpack_two8(word):
    """Both complex values of a two-8-bit word."""
    word = int(word)
    return (cplx(_signed(word, 8), _signed(word >> 8, 8)),
            cplx(_signed(word >> 16, 8), _signed(word >> 24, 8)))


def pack_pivot(r):
    """Reciprocal pivot word: r at [15:0], zero above."""
    return _field(r, 16)


# =============================================================================
# Word maps (5.2)
# =============================================================================


def df_scale(field_number):
    """S of the n-th field written after a core reset (n = 0 gives 1)."""
    return pow(4, field_number, DF_MODULUS)


def df_logical(chip, pair):
    """Logical data-field address L = 4c + p."""
    return 4 * chip + pair


def df_physical(logical, scale):
    """Physical data-field word of logical address L under S (5.2)."""
    if logical == DF_MODULUS:
        return DF_MODULUS
    return (logical * scale) % DF_MODULUS


def df_macro(physical):
    """(macro index 0 ... 2, word address) of a physical data-field word."""
    return physical // DF_MACRO_WORDS, physical % DF_MACRO_WORDS


def df_release_order():
    """Logical addresses in the order the matched filter releases them."""
    return [df_logical(chip, pair)
            for pair in range(PAIRS) for chip in range(FIELD_CHIPS)]


def df_write_order():
    """Logical addresses in the order the combiner writes them."""
    return [df_logical(chip, pair)
            for chip in range(FIELD_CHIPS) for pair in range(PAIRS)]


def df_field_words(beam_chips):
    """The 1,408 data-field words of a field, indexed by logical address."""
    y = np.asarray(beam_chips)
    return [pack_two8(y[chip, 2 * pair], y[chip, 2 * pair + 1])
            for chip in range(FIELD_CHIPS) for pair in range(PAIRS)]


COV_BASE = 0
WGT_SET_WORDS = 64
WGT_ESTIMATE_BASE = 128
CHOL_Z_BASE = 0
CHOL_BASE = {"T0": 176, "T1": 212, "D0": 276, "B1": 312, "D1": 376,
             "B2": 412, "D2": 476}
DF_SPARE_BASE = {"T0L": 1408, "DL": 1408}


def cov_word(user, i, j):
    """u_cov word of R16[i][j] of a user."""
    return COV_BASE + 64 * user + 8 * i + j


def channel_word(user, beam, tap):
    """u_cov word holding effective-channel taps w and w+1 (w even)."""
    return COV_BASE + 64 * user + 8 * beam + tap // 2


def weight_word(select, user, antenna):
    """u_wgt word of w_k[a] in weight set 0 or 1."""
    return WGT_SET_WORDS * select + 8 * user + antenna


def estimate_word(antenna, tap):
    """u_wgt word of h[a][w] of the user being served."""
    return WGT_ESTIMATE_BASE + 8 * tap + antenna


def z_word(user, symbol):
    """u_chol word of Z[k][m], later y."""
    return CHOL_Z_BASE + 8 * symbol + user


def upper_index(k, l, users):
    """Index of (k, l), k <= l, in an upper half stored row by row."""
    return k * users - k * (k - 1) // 2 + (l - k)


def lower_index(i, j):
    """Index of (i, j), j <= i, in a lower half stored row by row."""
    return i * (i + 1) // 2 + j


def chol_words(blocks, factor):
    """u_chol words 176 ... 511 and the spare df words as {address: word}.

    blocks: gram(). factor: cholesky_blocks(). Spare df words are keyed
    by physical data-field word, holding DL (DL overwrites T0L in place).
    """
    users = blocks["T0"].shape[0]
    chol = {}
    spare = {}
    for k in range(users):
        for l in range(k, users):
            chol[CHOL_BASE["T0"] + upper_index(k, l, users)] = pack16(blocks["T0"][k, l])
        for l in range(users):
            chol[CHOL_BASE["T1"] + 8 * k + l] = pack16(blocks["T1"][k, l])
    for name in ("D0", "D1", "D2", "DL"):
        block = factor[name]
        for i in range(users):
            for j in range(i + 1):
                word = pack_pivot(block[i, j, 0]) if i == j else pack16(block[i, j])
                if name == "DL":
                    spare[DF_SPARE_BASE["DL"] + lower_index(i, j)] = word
                else:
                    chol[CHOL_BASE[name] + lower_index(i, j)] = word
    for name in ("B1", "B2"):
        for i in range(users):
            for j in range(users):
                chol[CHOL_BASE[name] + 8 * i + j] = pack16(factor[name][i, j])
    return chol, spare
