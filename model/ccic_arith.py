"""Canceller arithmetic, bit-exact to the RTL."""

# Block-floating complex value: (re, im, exp), value (re + j im) * 2**exp.
# re and im are 16-bit two's complement; a value is normalised when one
# component needs all 16 bits.  Zero is (0, 0, EXP_ZERO).

EXP_ZERO = -128
EXP_MIN = -127
EXP_MAX = 127
MANT_BITS = 16
SUM_GUARD = 4

U_FRAC = 12
D_BIAS = 48
D_EXP_MAX = 63
D_MANT_MAX = 1023

GROUPS = 469
CARRIERS = 5617
MAX_INDEX = CARRIERS - 1


def signed_bits(value):
    if value >= 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def shift_floor(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


def shift_round(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def norm(re, im, exp):
    if re == 0 and im == 0:
        return (0, 0, EXP_ZERO)
    width = max(signed_bits(re), signed_bits(im))
    shift = width - MANT_BITS
    re = shift_floor(re, shift)
    im = shift_floor(im, shift)
    exp = exp + shift
    if exp < EXP_MIN:
        return (0, 0, EXP_ZERO)
    if exp > EXP_MAX:
        raise OverflowError("exponent overflow")
    return (re, im, exp)


def is_zero(a):
    return a[2] == EXP_ZERO


def cmul(a, b, conj_a=False, real_out=False):
    if is_zero(a) or is_zero(b):
        return (0, 0, EXP_ZERO)
    ar, ai, ae = a
    br, bi, be = b
    if conj_a:
        ai = -ai
    pr = ar * br - ai * bi
    pi = ar * bi + ai * br
    if real_out:
        pi = 0
    return norm(pr, pi, ae + be)


def bsum(terms):
    live = [t for t in terms if not is_zero(t)]
    if not live:
        return (0, 0, EXP_ZERO)
    emax = max(t[2] for t in live)
    sr = 0
    si = 0
    for re, im, exp in live:
        distance = emax - exp
        sr += (re << SUM_GUARD) >> distance
        si += (im << SUM_GUARD) >> distance
    return norm(sr, si, emax - SUM_GUARD)


def recip_mantissa(m):
    return (1 << 30) // m


def recip(a):
    re, im, exp = a
    if im != 0 or re <= 0:
        raise ValueError("reciprocal of a value that is not positive real")
    return norm(recip_mantissa(re), 0, -exp - 30)


def to_fixed(a, frac_bits):
    re, im, exp = a
    if is_zero(a):
        return (0, 0)
    shift = -(exp + frac_bits)
    return (shift_round(re, shift), shift_round(im, shift))


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def from_int(re, im):
    return norm(re, im, 0)


def u_to_c(u):
    return (u[0], u[1], -U_FRAC)


def d_to_c(d):
    exp = (d >> 10) & 0x3F
    mant = d & 0x3FF
    return ((1024 + mant) << 4, 0, exp - D_BIAS - 14)


def c_to_d(a):
    """Returns (code, clamped)."""
    re, im, exp = a
    if is_zero(a) or re <= 0:
        return (0, True)
    stored = exp + 14 + D_BIAS

    # round the fraction to nearest, carrying into the exponent
    fraction = (re + (1 << 3)) >> 4
    if fraction >= 1 << 11:
        fraction >>= 1
        stored += 1

    if stored > D_EXP_MAX:
        return ((D_EXP_MAX << 10) | D_MANT_MAX, True)
    if stored < 0:
        return (0, True)
    return ((stored << 10) | (fraction & 0x3FF), False)


def less_than(a, b):
    """Compares two non-negative real values."""
    if is_zero(a):
        return not is_zero(b)
    if is_zero(b):
        return False
    if a[2] != b[2]:
        return a[2] < b[2]
    return a[0] < b[0]


def lambda_to_c(code):
    return norm(code, 0, -15)


def clamp_lambda(code):
    return max(LAMBDA_MIN, min(LAMBDA_MAX, code & 0x7FFF))


# Above LAMBDA_MAX the growth of a diagonal by 1 / lambda is rounded away by
# c_to_d() for some codes, so an idle branch would never forget.
LAMBDA_MIN = 24576
LAMBDA_MAX = 32748


def carrier(x, h, state, config):
    """One carrier through the engine.

    x, h: four (re, im) integer pairs of 12 bits.
    state: dict with 'u' (six (re, im) Q3.12 pairs, order 12 13 14 23 24 34
    in one-based terms) and 'd' (four 16-bit codes).
    config: dict with 'lam' (C), 'inv_lam' (C), 'weight_min' (C), 'out_shift'.
    Returns (new_state, carrier (re, im), weight code, clamps, saturations).
    clamps counts the diagonals whose new code is at a bound of the code range
    (0x0000 or 0xFFFF, clamped or rounded onto it) that the old code did not
    hold; a diagonal that stays at its bound is not counted again.
    saturations counts the off-diagonal values of which either part saturates.
    """
    pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    u = {pair: u_to_c(state["u"][k]) for k, pair in enumerate(pairs)}
    dc = [d_to_c(code) for code in state["d"]]
    xc = [from_int(*value) for value in x]
    hc = [from_int(*value) for value in h]

    # project onto the factor
    f = [xc[0]]
    g = [hc[0]]
    for j in range(1, 4):
        f.append(bsum([xc[j]] + [cmul(u[(i, j)], xc[i], conj_a=True) for i in range(j)]))
        g.append(bsum([hc[j]] + [cmul(u[(i, j)], hc[i], conj_a=True) for i in range(j)]))

    # scale by the diagonal
    v = [cmul(dc[i], f[i]) for i in range(4)]
    q = [cmul(dc[i], g[i]) for i in range(4)]
    t = [cmul(f[i], v[i], conj_a=True, real_out=True) for i in range(4)]
    s = [cmul(g[i], q[i], conj_a=True, real_out=True) for i in range(4)]

    # denominators and their reciprocals
    lam = config["lam"]
    alpha = [lam] + [bsum([lam] + t[: j + 1]) for j in range(4)]
    r = [None] + [recip(alpha[j]) for j in range(1, 5)]
    r_scaled = [None] + [cmul(r[j], config["inv_lam"], real_out=True) for j in range(1, 5)]
    rho = [cmul(alpha[j - 1], r_scaled[j], real_out=True) for j in range(1, 5)]

    # new diagonal
    clamps = 0
    d_new = []
    for j in range(4):
        code, _ = c_to_d(cmul(dc[j], rho[j], real_out=True))
        d_new.append(code)
        clamps += int(code in (0x0000, 0xFFFF) and code != state["d"][j])

    # new factor
    p = {j: cmul(f[j], r[j], conj_a=True) for j in range(1, 4)}
    w = {(0, 1): cmul(u[(0, 1)], v[1]), (0, 2): cmul(u[(0, 2)], v[2]), (1, 2): cmul(u[(1, 2)], v[2])}
    b = {
        (0, 1): v[0],
        (0, 2): bsum([v[0], w[(0, 1)]]),
        (0, 3): bsum([v[0], w[(0, 1)], w[(0, 2)]]),
        (1, 2): v[1],
        (1, 3): bsum([v[1], w[(1, 2)]]),
        (2, 3): v[2],
    }
    u_new = []
    saturations = 0
    for k, (i, j) in enumerate(pairs):
        step = to_fixed(cmul(b[(i, j)], p[j]), U_FRAC)
        old = state["u"][k]
        exact = (old[0] - step[0], old[1] - step[1])
        new = (saturate(exact[0], 16), saturate(exact[1], 16))
        u_new.append(new)
        saturations += int(new != exact)

    # combine
    hph = bsum(s)
    hpx = bsum([cmul(g[i], v[i], conj_a=True) for i in range(4)])
    if is_zero(hph) or less_than(hph, config["weight_min"]):
        out = (0, 0)
        weight = 0
    else:
        y = cmul(hpx, recip(hph))
        fixed = to_fixed(y, config["out_shift"])
        out = (saturate(fixed[0], 14), saturate(fixed[1], 14))
        weight, _ = c_to_d(hph)

    return {"u": u_new, "d": d_new}, out, weight, clamps, saturations


def make_config(lambda_code, weight_min_code, out_shift):
    lam = lambda_to_c(clamp_lambda(lambda_code))
    return {
        "lam": lam,
        "inv_lam": recip(lam),
        "weight_min": d_to_c(weight_min_code) if weight_min_code else (0, 0, EXP_ZERO),
        "out_shift": out_shift & 0x1F,
    }


def initial_state(init_diag_code):
    return {"u": [(0, 0)] * 6, "d": [init_diag_code & 0xFFFF] * 4}


def pack_state(state):
    word = 0
    for k, (re, im) in enumerate(state["u"]):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * k)
    for j, code in enumerate(state["d"]):
        word |= (code & 0xFFFF) << (192 + 16 * j)
    return word


def unpack_state(word):
    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value

    u = []
    for k in range(6):
        pair = (word >> (32 * k)) & 0xFFFFFFFF
        u.append((signed16(pair & 0xFFFF), signed16(pair >> 16)))
    d = [(word >> (192 + 16 * j)) & 0xFFFF for j in range(4)]
    return {"u": u, "d": d}
