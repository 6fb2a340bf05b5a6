"""Bit-exact model of the solver side: dispatch (column 0), the lanes and collect.

The fixed-point rules are those of doc/solver.rst. Every function works on Python integers.

Inputs of solve_tone, in the order of the front's tone_gram and tone_mf ports:
    gram: six (re, im) pairs for (1,0), (2,0), (2,1), (3,0), (3,1), (3,2), integers in [-16, 16]
    mf:   four (re, im) pairs, signed 21-bit integers
    cfg:  dict with obs_count (1..8), cell_enable (4-bit int) and weight (four unsigned 16-bit ints)
"""

GRAM_ORDER = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))

D_FRAC = 16          # pivot format: 27-bit signed from dispatch, 29-bit in the lane, 16 fraction bits
D_WIDTH = 27
U_FRAC = 15          # Gram and column terms: 18-bit signed, 15 fraction bits
V_FRAC = 1           # right-hand side, solution: 18-bit signed, 1 fraction bit
WIDTH = 18
R_FRAC = 18          # reciprocal mantissa: 18-bit unsigned, 18 fraction bits
SEED_FRAC = 12
TERM_MAX = (1 << 26) - 1
RECIP_FLOOR = 1 << (D_FRAC - 8)   # pivots below 2^-8 saturate the reciprocal


def seed_table():
    """256 seeds, entry i = round(2^12 * 2 / (m_lo + m_hi)) for m in [1 + i/256, 1 + (i+1)/256)."""
    return [(2 * 4096 * 512 + 513 + 2 * i) // (2 * (513 + 2 * i)) for i in range(256)]


SEED = seed_table()


# SMALL FUNCTIONS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def round_shift(value, shift):
    """Round half up, then drop shift bits (floor of value / 2^shift + 1/2)."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def magnitude_bits(value):
    """Bits needed for the magnitude of a two's complement value, without its sign."""
    return (value if value >= 0 else ~value).bit_length()


def scale_shift(obs_count):
    """k = ceil(log2(obs_count)); the lane solves (G + Lambda) / 2^k h = z / 2^k."""
    return (obs_count - 1).bit_length()


# RECIPROCAL

def reciprocal(d):
    """Return (mantissa, exponent, saturated) with 1/d ~ mantissa * 2^(8 - exponent - 18).

    d is a pivot in the 27-bit format. A pivot below 2^-8, zero or negative saturates to
    mantissa 2^18 - 1 and exponent 0, about 256.
    """
    if d < RECIP_FLOOR:
        return (1 << R_FRAC) - 1, 0, True
    lead = d.bit_length() - 1                    # 8..25
    if lead >= 17:
        m = d >> (lead - 17)                     # u1.17
    else:
        m = d << (17 - lead)
    s = SEED[(m >> 9) & 0xFF]
    t = ((1 << 30) + (1 << 11) - 1 - s * m) >> 12          # 2 - round(s m), u1.17
    mantissa = (s * t + (1 << 10)) >> 11                    # round(s t), u0.18
    assert 0 < t < (1 << 18) and mantissa < (1 << 18)
    return mantissa, lead - 8, False


def reciprocal_value(recip):
    mantissa, exponent, _ = recip
    return mantissa * 2.0 ** (8 - exponent - R_FRAC)


# FORMATS AND OPERATIONS

def diagonal(cfg, cell):
    """Scaled diagonal (2 N + lambda) / 2^k in the pivot format, 1.0 for a disabled cell."""
    n = cfg['obs_count']
    if not (cfg['cell_enable'] >> cell) & 1:
        return 1 << D_FRAC
    return (512 * n + cfg['weight'][cell]) << (8 - scale_shift(n))


def r0(cfg):
    """Reciprocal of the first pivot, the same for every tone of an occasion."""
    return reciprocal(diagonal(cfg, 0))


def product_q(x, recip):
    """Product of an s16.1 value with a reciprocal, rounded to 2 fraction bits, 19-bit saturated."""
    mantissa, exponent, _ = recip
    shift = 9 + exponent
    return sat((x * mantissa + (1 << shift)) >> shift, 19)


def solution_from_q(q):
    """s16.1 value of a product_q result (round half up to 1 fraction bit)."""
    return q >> 1


def estimate_from_q(q):
    """Signed 16-bit estimate of a product_q result (round half up to an integer)."""
    return sat((q + 1) >> 2, 16)


def pivot_update(d_partial, x_mantissa, x_bits, recip):
    """d_partial - |u|^2 r, with |u|^2 = x_mantissa 2^(x_bits - 48); the term is truncated and clamped.

    Not saturated: two updates of a 27-bit partial pivot stay within 29 bits.
    """
    mantissa, exponent, _ = recip
    shift = 42 + exponent - x_bits
    term = min((x_mantissa * mantissa) >> shift, TERM_MAX)
    return d_partial - term


def normalize_square(square):
    """|u|^2 (30 fraction bits) as an 18-bit mantissa in [2^17, 2^18) and its bit count."""
    bits = square.bit_length()
    if bits == 0:
        return 0, 0
    if bits >= 18:
        return square >> (bits - 18), bits
    return square << (18 - bits), bits


def normalize_pair(re, im):
    """Both parts shifted right by one amount so that each fits 18-bit signed."""
    shift = max(0, max(magnitude_bits(re), magnitude_bits(im)) - 17)
    return re >> shift, im >> shift, shift


def complex_mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def complex_mul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def accumulate(base, terms):
    """base - sum of complex products, exact, rounded once to s16.1 and saturated.

    base is s16.1, each term a product of an s2.15 and an s16.1 value (16 fraction bits).
    """
    result = []
    for part in range(2):
        total = (base[part] << U_FRAC) + (1 << (U_FRAC - 1))
        for term in terms:
            total -= term[part]
        result.append(sat(total >> U_FRAC, WIDTH))
    return tuple(result)


# DISPATCH: COLUMN 0

def column0(gram, mf, cfg):
    """Everything dispatch hands to a lane for one tone."""
    n = cfg['obs_count']
    enable = cfg['cell_enable']
    k = scale_shift(n)
    on = [(enable >> c) & 1 for c in range(4)]

    a = {}
    for (i, j), (re, im) in zip(GRAM_ORDER, gram):
        if on[i] and on[j]:
            a[(i, j)] = (re, im)
        else:
            a[(i, j)] = (0, 0)

    def gram_u(pair):
        return (sat(pair[0] << (U_FRAC - k), WIDTH), sat(pair[1] << (U_FRAC - k), WIDTH))

    z = []
    for c in range(4):
        re, im = mf[c] if on[c] else (0, 0)
        z.append((sat(round_shift(re, k - 1), WIDTH), sat(round_shift(im, k - 1), WIDTH)))

    recip0 = r0(cfg)
    mantissa0, exponent0, _ = recip0
    diag = [diagonal(cfg, c) for c in range(4)]

    # pivots: a_jj - |a_j0|^2 r_0, term truncated
    def pivot0(j):
        square = a[(j, 0)][0] ** 2 + a[(j, 0)][1] ** 2
        shift = 2 * k - 6 + exponent0
        term = min((square * mantissa0) >> shift, TERM_MAX)
        return sat(diag[j] - term, D_WIDTH)

    # column terms: a_ij - round(a_i0 conj(a_j0) r_0)
    def column(i, j):
        g = complex_mul_conj(a[(i, 0)], a[(j, 0)])
        base = gram_u(a[(i, j)])
        shift = 2 * k - 5 + exponent0
        return tuple(sat(base[p] - round_shift(g[p] * mantissa0, shift), WIDTH) for p in range(2))

    q0 = (product_q(z[0][0], recip0), product_q(z[0][1], recip0))
    v0 = (solution_from_q(q0[0]), solution_from_q(q0[1]))

    # right-hand side: z_j - a_j0 v_0, rounded half up to s16.1
    def rhs(j):
        prod = complex_mul(a[(j, 0)], v0)
        return tuple(sat(round_shift((z[j][p] << k) - prod[p], k), WIDTH) for p in range(2))

    return {
        'k': k,
        'r0': recip0,
        'd1': pivot0(1), 'd2p': pivot0(2), 'd3p': pivot0(3),
        'u10': gram_u(a[(1, 0)]), 'u20': gram_u(a[(2, 0)]), 'u30': gram_u(a[(3, 0)]),
        'u21': column(2, 1), 'u31': column(3, 1), 'c32': column(3, 2),
        'w0': z[0], 'v0': v0,
        'w1': rhs(1), 'z2': rhs(2), 'z3': rhs(3),
    }


# LANE

def lane(col):
    """Factorization and substitutions of one tone; returns all named intermediates."""
    out = dict(col)
    recip = [col['r0'], None, None, None]

    # pass 1
    recip[1] = reciprocal(col['d1'])
    x21 = normalize_square(col['u21'][0] ** 2 + col['u21'][1] ** 2)
    x31 = normalize_square(col['u31'][0] ** 2 + col['u31'][1] ** 2)
    d2 = pivot_update(col['d2p'], x21[0], x21[1], recip[1])
    d3pp = pivot_update(col['d3p'], x31[0], x31[1], recip[1])

    # column 2 of L: u_32 = c_32 - u_31 conj(u_21) r_1, the product truncated
    p = complex_mul_conj(col['u31'], col['u21'])
    p_re, p_im, p_shift = normalize_pair(*p)
    mantissa1, exponent1, _ = recip[1]
    shift = 25 + exponent1 - p_shift
    u32 = tuple(sat(col['c32'][i] - ((m * mantissa1) >> shift), WIDTH) for i, m in enumerate((p_re, p_im)))

    # pass 2
    recip[2] = reciprocal(d2)
    x32 = normalize_square(u32[0] ** 2 + u32[1] ** 2)
    d3 = pivot_update(d3pp, x32[0], x32[1], recip[2])

    # pass 3
    recip[3] = reciprocal(d3)

    # forward substitution, v_j = r_j w_j
    def times_r(x, j):
        q = (product_q(x[0], recip[j]), product_q(x[1], recip[j]))
        return (solution_from_q(q[0]), solution_from_q(q[1])), q

    w1 = col['w1']
    v1, _ = times_r(w1, 1)
    w2 = accumulate(col['z2'], [complex_mul(col['u21'], v1)])
    v2, _ = times_r(w2, 2)
    w3 = accumulate(col['z3'], [complex_mul(col['u31'], v1), complex_mul(u32, v2)])

    # back substitution, h_i = r_i (w_i - sum conj(u_ki) h_k)
    h3, q3 = times_r(w3, 3)
    t2 = accumulate(w2, [complex_mul_conj(h3, u32)])
    h2, q2 = times_r(t2, 2)
    t1 = accumulate(w1, [complex_mul_conj(h3, col['u31']), complex_mul_conj(h2, col['u21'])])
    h1, q1 = times_r(t1, 1)
    t0 = accumulate(col['w0'], [complex_mul_conj(h3, col['u30']), complex_mul_conj(h2, col['u20']),
                                complex_mul_conj(h1, col['u10'])])
    h0, q0 = times_r(t0, 0)

    out.update({
        'r1': recip[1], 'r2': recip[2], 'r3': recip[3],
        'x21': x21, 'x31': x31, 'x32': x32, 'd2': d2, 'd3pp': d3pp, 'd3': d3,
        'p': (p_re, p_im, p_shift), 'u32': u32,
        'v1': v1, 'w2': w2, 'v2': v2, 'w3': w3,
        'h3': h3, 't2': t2, 'h2': h2, 't1': t1, 'h1': h1, 't0': t0, 'h0': h0,
        'q': (q0, q1, q2, q3),
    })
    out['estimates'] = [(estimate_from_q(q[0]), estimate_from_q(q[1])) for q in out['q']]
    out['pivot_error'] = any(r[2] for r in recip)
    return out


def solve_tone(gram, mf, cfg):
    """Estimates of one tone: ([(I, Q)] for cells 0..3, pivot_error)."""
    result = lane(column0(gram, mf, cfg))
    return result['estimates'], result['pivot_error']


def estimate_word(estimates):
    """store_data / est_tdata: cell c in bits [32c+31:32c], I low, Q high."""
    word = 0
    for c, (i, q) in enumerate(estimates):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * c)
    return word


# FLOAT REFERENCE

def solve_float(gram, mf, cfg):
    """(G + Lambda)^-1 z in floating point, disabled cells replaced by the identity; None if singular."""
    import numpy as np
    n = cfg['obs_count']
    matrix = np.zeros((4, 4), complex)
    for (i, j), (re, im) in zip(GRAM_ORDER, gram):
        matrix[i, j] = re + 1j * im
        matrix[j, i] = re - 1j * im
    z = np.array([re + 1j * im for re, im in mf], complex)
    for c in range(4):
        matrix[c, c] = 2 * n + cfg['weight'][c] / 256
        if not (cfg['cell_enable'] >> c) & 1:
            matrix[c, :] = 0
            matrix[:, c] = 0
            matrix[c, c] = 1
            z[c] = 0
    if np.linalg.cond(matrix) > 1e12:
        return None
    return list(np.linalg.solve(matrix, z))


def condition(gram, cfg):
    import numpy as np
    n = cfg['obs_count']
    matrix = np.zeros((4, 4), complex)
    for (i, j), (re, im) in zip(GRAM_ORDER, gram):
        matrix[i, j] = re + 1j * im
        matrix[j, i] = re - 1j * im
    for c in range(4):
        matrix[c, c] = 2 * n + cfg['weight'][c] / 256
        if not (cfg['cell_enable'] >> c) & 1:
            matrix[c, :] = 0
            matrix[:, c] = 0
            matrix[c, c] = 1
    return np.linalg.cond(matrix)


# RANDOM TONES

def random_tone(rng, obs_count, cell_enable, full_scale=True, identical=False):
    """Gram and matched-filter outputs of random QPSK sequences and resource elements.

    With full_scale the resource elements are uniform over 16 bits, otherwise they follow a
    random channel with noise, scaled to use most of the 16-bit range.
    """
    seq = []
    for c in range(4):
        row = []
        for o in range(obs_count):
            if not (cell_enable >> c) & 1:
                row.append((0, 0))
            elif identical and seq and any((cell_enable >> e) & 1 for e in range(c)):
                first = min(e for e in range(4) if (cell_enable >> e) & 1)
                row.append(seq[first][o])
            else:
                row.append((1 - 2 * rng.randrange(2), 1 - 2 * rng.randrange(2)))
        seq.append(row)
    if full_scale:
        y = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(obs_count)]
    else:
        gain = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        raw = []
        for o in range(obs_count):
            re = sum(seq[c][o][0] * gain[c][0] - seq[c][o][1] * gain[c][1] for c in range(4))
            im = sum(seq[c][o][0] * gain[c][1] + seq[c][o][1] * gain[c][0] for c in range(4))
            raw.append((re + 0.3 * rng.gauss(0, 1), im + 0.3 * rng.gauss(0, 1)))
        peak = max(max(abs(re), abs(im)) for re, im in raw) or 1.0
        level = rng.choice((1.0, 0.5, 0.1)) * 32767 / peak
        y = [(int(round(re * level)), int(round(im * level))) for re, im in raw]
    gram = []
    for i, j in GRAM_ORDER:
        re = sum(seq[i][o][0] * seq[j][o][0] + seq[i][o][1] * seq[j][o][1] for o in range(obs_count))
        im = sum(seq[i][o][0] * seq[j][o][1] - seq[i][o][1] * seq[j][o][0] for o in range(obs_count))
        gram.append((re, im))
    mf = []
    for c in range(4):
        re = sum(seq[c][o][0] * y[o][0] + seq[c][o][1] * y[o][1] for o in range(obs_count))
        im = sum(seq[c][o][0] * y[o][1] - seq[c][o][1] * y[o][0] for o in range(obs_count))
        mf.append((re, im))
    return gram, mf


def accuracy(cases=4000, seed=1, max_condition=20.0):
    """Largest error per tone, in LSBs, against the rounded float solution."""
    import random
    rng = random.Random(seed)
    histogram = {}
    for _ in range(cases):
        n = rng.randint(4, 8)
        cfg = {'obs_count': n, 'cell_enable': 15,
               'weight': [rng.choice((0, 64, 256, 1024, 4096)) for _ in range(4)]}
        gram, mf = random_tone(rng, n, 15, full_scale=False)
        if condition(gram, cfg) > max_condition:
            continue
        ref = solve_float(gram, mf, cfg)
        if max(max(abs(h.real), abs(h.imag)) for h in ref) > 32000:
            continue
        est, _ = solve_tone(gram, mf, cfg)
        err = max(max(abs(est[c][0] - round(ref[c].real)), abs(est[c][1] - round(ref[c].imag))) for c in range(4))
        histogram[err] = histogram.get(err, 0) + 1
    return histogram


if __name__ == '__main__':
    hist = accuracy()
    total = sum(hist.values())
    for err in sorted(hist):
        print(f'largest error {err} LSB: {hist[err]} tones ({100.0 * hist[err] / total:.1f}%)')
