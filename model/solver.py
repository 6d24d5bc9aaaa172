"""Bit-exact reference of the Lyonnesse-DEQ solver, with a float reference."""

import numpy as np

N = 8
ENTRIES = 36

# WORKING FORMATS
A_FRAC = 30            # normalized Gram entries, 32-bit, LSB 2^-30
B_FRAC = 18            # forward-substitution rows, 32-bit, LSB 2^-18
V_BITS = 18            # multiplier operands
Y_FRAC = 16            # inverse square root mantissa, Q1.16
PIVOT_MAX = (1 << 30) - 1
PROD_HEADROOM = 8
G_MIN = -22
E_MIN = -64
E_MAX = 63
MANT_MAX = 2047

# Upper-triangle entry order of the specification
ENTRY_INDEX = [(i, j) for i in range(N) for j in range(i, N)]


def sat(x, bits):
    lo = -(1 << (bits - 1))
    hi = (1 << (bits - 1)) - 1
    return lo if x < lo else hi if x > hi else x


def round_shift(x, n):
    """x * 2^-n, round half up for n > 0, exact left shift for n <= 0."""
    if n <= 0:
        return x << (-n)
    return (x + (1 << (n - 1))) >> n


def bitlen(x):
    return int(x).bit_length()


def slot_a(i, j):
    """Store slot of lower entry (i, j), i >= j; also upper inverse entry (j, i)."""
    return i * (i + 1) // 2 + j


def slot_b(i, j):
    """Store slot of forward-substitution entry (i, j), i > j."""
    return i * (i - 1) // 2 + j


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# INVERSE SQUARE ROOT
def seed_table():
    table = [0] * 64
    for index in range(16, 64):
        table[index] = min(round((1 << Y_FRAC) * (64.0 / (index + 0.5)) ** 0.5), (1 << 17) - 1)
    return table


SEED = seed_table()


def inv_sqrt(pivot):
    """Return (Y, s) with 1/sqrt(pivot * 2^-30) ~ Y * 2^(s-16)."""
    length = bitlen(pivot)
    t = (30 - length) & ~1
    m = pivot << t
    s = t // 2
    y = SEED[m >> 24]
    m18 = min(round_shift(m, 13), (1 << 17) - 1)
    for _ in range(2):
        u18 = min(round_shift(y * y, 17), (1 << 17) - 1)
        error = (1 << 32) - m18 * u18
        e18 = sat(round_shift(error, 11), V_BITS)
        y = min(y + round_shift(y * e18, 22), (1 << 17) - 1)
    return y, s


def satv(x):
    """Symmetric saturation of a multiplier operand, so that its conjugate fits."""
    limit = (1 << (V_BITS - 1)) - 1
    return -limit if x < -limit else limit if x > limit else x


def norm18(x, shift):
    return sat(round_shift(x, shift), V_BITS)


# SOLVER
def _parts(value):
    if isinstance(value, tuple):
        return int(value[0]), int(value[1])
    return int(value.real), int(value.imag)


def solve_group(gram, noise_var, pivot_floor, trace=None):
    """Solve one group; returns (mantissas, exponent, floor_hit)."""
    entries = [_parts(v) for v in gram]
    assert len(entries) == ENTRIES

    # regularize
    work = []
    for e, (i, j) in enumerate(ENTRY_INDEX):
        re, im = entries[e]
        if i == j:
            re = sat(re + noise_var, 32)
        work.append((re, im))
    diag_max = max(max(work[e][0] for e, (i, j) in enumerate(ENTRY_INDEX) if i == j), 0)
    scale = max(bitlen(diag_max), 1) - A_FRAC

    # scale into the lower triangle
    a = [None] * 36
    for e, (i, j) in enumerate(ENTRY_INDEX):
        re, im = work[e]
        a[slot_a(j, i)] = (sat(round_shift(re, scale), 32), sat(round_shift(-im, scale), 32))
    floor_w = min(max(sat(round_shift(pivot_floor, scale), 33), 1), PIVOT_MAX)
    b = [(0, 0)] * 28
    v1 = [(0, 0)] * N
    v2 = [(0, 0)] * N
    floor_hit = False
    g_prev = None
    b_max = 1 << B_FRAC
    max_mag = 0

    def take_pivot(p):
        nonlocal floor_hit
        if p < floor_w:
            p = floor_w
            floor_hit = True
        p = min(p, PIVOT_MAX)
        return inv_sqrt(p)

    y, s = take_pivot(a[slot_a(0, 0)][0])
    for k in range(N):
        # column k of L
        for i in range(k + 1, N):
            op = (norm18(a[slot_a(i, k)][0], 13 - s), norm18(a[slot_a(i, k)][1], 13 - s))
            p = cmul(op, (y, 0))
            v1[i] = (satv(round_shift(p[0], 16)), satv(round_shift(p[1], 16)))
        # row k of L^-1
        q = bitlen(b_max) - 17
        for j in range(k + 1):
            src = b[slot_b(k, j)] if j < k else (1 << B_FRAC, 0)
            op = (norm18(src[0], q), norm18(src[1], q))
            p = cmul(op, (y, 0))
            v2[j] = (satv(round_shift(p[0], 17)), satv(round_shift(p[1], 17)))
        e_k = s + q - 17
        g_k = max(g_prev if g_prev is not None else G_MIN, 2 * e_k + PROD_HEADROOM)
        delta = 0 if g_prev is None else g_k - g_prev
        if trace is not None:
            trace.append(dict(k=k, y=y, s=s, q=q, e=e_k, g=g_k, v1=list(v1), v2=list(v2)))
        # trailing update of A
        next_pivot = None
        for j in range(k + 1, N):
            for i in range(j, N):
                p = cmul(v1[i], conj(v1[j]))
                old = a[slot_a(i, j)]
                a[slot_a(i, j)] = (sat(old[0] - round_shift(p[0], 4), 32),
                                   sat(old[1] - round_shift(p[1], 4), 32))
                if i == j == k + 1:
                    next_pivot = a[slot_a(i, j)][0]
        # forward substitution
        b_max = 1 << B_FRAC
        for i in range(k + 1, N):
            for j in range(k + 1):
                p = cmul(v1[i], v2[j])
                old = b[slot_b(i, j)] if j < k else (0, 0)
                term = (sat(round_shift(p[0], -(e_k + 1)), 34), sat(round_shift(p[1], -(e_k + 1)), 34))
                new = (sat(old[0] - term[0], 32), sat(old[1] - term[1], 32))
                b[slot_b(i, j)] = new
                if i == k + 1:
                    b_max = max(b_max, abs(new[0]), abs(new[1]))
        # inverse accumulation
        for j in range(k + 1):
            for i in range(j + 1):
                p = cmul(conj(v2[i]), v2[j])
                if j == k:
                    old = (0, 0)
                else:
                    old = a[slot_a(j, i)]
                    old = (round_shift(old[0], min(delta, 40)), round_shift(old[1], min(delta, 40)))
                shift = min(g_k - 2 * e_k, 63)
                new = (sat(old[0] + round_shift(p[0], shift), 32), sat(old[1] + round_shift(p[1], shift), 32))
                a[slot_a(j, i)] = new
                if k == N - 1:
                    max_mag = max(max_mag, abs(new[0]), abs(new[1]))
        g_prev = g_k
        if k < N - 1:
            y, s = take_pivot(next_pivot)

    # normalize
    shift = bitlen(max_mag) - 11
    exponent = shift + g_prev - 19 - scale
    if max_mag == 0:
        shift = 0
        exponent = 0
    if exponent > E_MAX:
        shift -= exponent - E_MAX
        exponent = E_MAX
    if exponent < E_MIN:
        shift += E_MIN - exponent
        exponent = E_MIN
    mantissas = []
    for (i, j) in ENTRY_INDEX:
        re, im = a[slot_a(j, i)]
        mr = max(min(round_shift(re, shift), MANT_MAX), -MANT_MAX)
        mi = max(min(round_shift(im, shift), MANT_MAX), -MANT_MAX)
        mantissas.append(complex(mr, mi))
    return mantissas, exponent, floor_hit


# FLOAT REFERENCE
def gram_matrix(gram):
    g = np.zeros((N, N), dtype=complex)
    for e, (i, j) in enumerate(ENTRY_INDEX):
        re, im = _parts(gram[e])
        g[i, j] = complex(re, im)
        g[j, i] = complex(re, -im)
    return g


def float_inverse(gram, noise_var):
    """A^-1 in units of 2^22, from the integer Gram entries in units of 2^-22."""
    a = gram_matrix(gram) + noise_var * np.eye(N)
    return np.linalg.inv(a)


def fixed_inverse(mantissas, exponent):
    m = np.zeros((N, N), dtype=complex)
    for e, (i, j) in enumerate(ENTRY_INDEX):
        m[i, j] = mantissas[e]
        m[j, i] = np.conj(mantissas[e])
    return m * 2.0 ** (exponent - 11)


def relative_error(gram, noise_var, pivot_floor):
    mantissas, exponent, _ = solve_group(gram, noise_var, pivot_floor)
    ref = float_inverse(gram, noise_var)
    got = fixed_inverse(mantissas, exponent)
    return np.linalg.norm(got - ref) / np.linalg.norm(ref)


# CHANNELS
def random_gram(rng, antennas, amplitude=0.25):
    """Exact Gram entries of a Rayleigh channel quantized to Q1.11."""
    h = (rng.standard_normal((antennas, N)) + 1j * rng.standard_normal((antennas, N))) * amplitude / np.sqrt(2)
    hr = np.clip(np.round(h.real * 2048), -2048, 2047).astype(np.int64)
    hi = np.clip(np.round(h.imag * 2048), -2048, 2047).astype(np.int64)
    gram = []
    for (i, j) in ENTRY_INDEX:
        re = int(np.sum(hr[:, i] * hr[:, j] + hi[:, i] * hi[:, j]))
        im = int(np.sum(hr[:, i] * hi[:, j] - hi[:, i] * hr[:, j]))
        gram.append((sat(re, 32), sat(im, 32)))
    return gram


def noise_for_snr(gram, snr_db):
    """Noise variance in units of 2^-22 for a mean per-layer diagonal over the SNR."""
    diag = np.mean([gram[e][0] for e, (i, j) in enumerate(ENTRY_INDEX) if i == j])
    return int(round(diag / 10 ** (snr_db / 10)))


def accuracy_table(groups=200, seed=1):
    """Median and worst relative Frobenius error against float64, per antenna count and SNR."""
    rng = np.random.default_rng(seed)
    rows = []
    for antennas in (4, 16, 64):
        for snr_db in (0, 10, 20, 30, 40):
            errors = []
            hits = 0
            for _ in range(groups):
                gram = random_gram(rng, antennas)
                noise = noise_for_snr(gram, snr_db)
                errors.append(relative_error(gram, noise, 0))
                hits += int(solve_group(gram, noise, 0)[2])
            rows.append((antennas, snr_db, float(np.median(errors)), float(np.max(errors)), hits))
    return rows


def singular_check(groups=200, seed=2):
    """Single node without noise: every result must be finite, flagged and normalized."""
    rng = np.random.default_rng(seed)
    flagged = 0
    normalized = 0
    exponents = []
    for _ in range(groups):
        mantissas, exponent, floor_hit = solve_group(random_gram(rng, 4), 0, 0)
        flagged += int(floor_hit)
        peak = max(max(abs(m.real), abs(m.imag)) for m in mantissas)
        normalized += int(1024 <= peak <= 2047)
        exponents.append(exponent)
    return flagged, normalized, min(exponents), max(exponents)


if __name__ == "__main__":
    print("antennas  SNR dB  median error  worst error  floor hits")
    for antennas, snr_db, median, worst, hits in accuracy_table():
        print(f"{antennas:8d}  {snr_db:6d}  {median:12.2e}  {worst:11.2e}  {hits:10d}")
    flagged, normalized, low, high = singular_check()
    print(f"singular: 200 groups, {flagged} flagged, {normalized} normalized, E from {low} to {high}")
