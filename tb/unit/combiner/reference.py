# -----------------------------------------------------------------------------
# reference.py            Combiner arithmetic of the specification, section 3.3
# -----------------------------------------------------------------------------


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    limit = (1 << (n - 1)) - 1
    return max(-limit, min(limit, x))


def combine(weights, chip):
    """Sum over antennas of conj(w[a]) * x[a], exact."""
    re = 0
    im = 0
    for (w_re, w_im), (x_re, x_im) in zip(weights, chip):
        re += w_re * x_re + w_im * x_im
        im += w_re * x_im - w_im * x_re
    return re, im


def beam(weights, chip, shift):
    re, im = combine(weights, chip)
    return sat(rnd(re, shift), 8), sat(rnd(im, shift), 8)
