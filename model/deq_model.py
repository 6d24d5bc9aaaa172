import math
from dataclasses import dataclass

import numpy as np

from solver import solve_group

ANTENNAS = 4
LAYERS = 8
TONES_PER_GROUP = 48
ENTRIES = [(i, j) for i in range(LAYERS) for j in range(i, LAYERS)]
GRAM_BEATS = 18
INVERSE_BEATS = 9

ROLE_MIDDLE = 0
ROLE_HEAD = 1
ROLE_TAIL = 2
ROLE_SINGLE = 3

KIND_GRAM = 0
KIND_INVERSE = 1
KIND_DATA = 2

RELEASES = ("1.0", "1.1")

# Complex integers are numpy int64 arrays whose last axis holds (re, im).


# ARITHMETIC
def saturate(value, bits, stats=None, name=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if stats is not None:
        clipped = int(np.count_nonzero((value < low) | (value > high)))
        stats[name] = stats.get(name, 0) + clipped
        stats[name + "_total"] = stats.get(name + "_total", 0) + value.size
    return np.clip(value, low, high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    re = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    im = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([re, im], axis=-1)


def conj(a):
    return np.stack([a[..., 0], -a[..., 1]], axis=-1)


# GRAM
def local_gram(estimates):
    """estimates (..., 4, 8, 2) -> Gram entries (..., 36, 2), exact."""
    rows = [i for i, _ in ENTRIES]
    cols = [j for _, j in ENTRIES]
    left = conj(estimates[..., :, rows, :])
    right = estimates[..., :, cols, :]
    return wrap(cmul(left, right).sum(axis=-3), 32)


def chain_add(upstream, local, bits, stats=None, name=None):
    return saturate(upstream + local, bits, stats, name)


# SOLVE
def complex_parts(value):
    if isinstance(value, complex):
        return [int(value.real), int(value.imag)]
    return [int(value[0]), int(value[1])]


def solve_groups(gram_sum, noise_var, pivot_floor):
    """gram_sum (G, 36, 2) -> mantissas (G, 36, 2), exponents (G,), floor hit."""
    mantissas = []
    exponents = []
    floor_hit = False
    for group in gram_sum:
        entries = [(int(re), int(im)) for re, im in group]
        mantissa, exponent, hit = solve_group(entries, noise_var, pivot_floor)
        mantissas.append([complex_parts(value) for value in mantissa])
        exponents.append(int(exponent))
        floor_hit = floor_hit or bool(hit)
    return np.array(mantissas, dtype=np.int64), np.array(exponents, dtype=np.int64), floor_hit


def full_inverse(mantissas):
    """Upper-triangle mantissas (G, 36, 2) -> Hermitian matrix (G, 8, 8, 2)."""
    index = np.zeros((LAYERS, LAYERS), dtype=np.int64)
    lower = np.zeros((LAYERS, LAYERS), dtype=bool)
    for e, (i, j) in enumerate(ENTRIES):
        index[i, j] = e
        index[j, i] = e
        lower[j, i] = j > i
    matrix = mantissas[:, index, :].copy()
    matrix[:, lower, 1] = -matrix[:, lower, 1]
    return matrix


# FILTER
def filter_weights(mantissas, estimates, filter_shift, stats=None):
    """W[l][a] = sat12(round(sum_k Ainv[l][k] conj(H[a][k]) >> FILTER_SHIFT)), (G, 8, 4, 2)."""
    inverse = full_inverse(mantissas)
    products = cmul(inverse[:, :, None, :, :], conj(estimates)[:, None, :, :, :])
    acc = wrap(products.sum(axis=-2), 32)
    return saturate(round_shift(acc, filter_shift), 12, stats, "weight")


# DATA
def data_partials(weights, samples, data_shift, stats=None):
    """weights (G, 8, 4, 2), samples (S, T, 4, 2) -> partials (S, T, 8, 2)."""
    tones = samples.shape[1]
    per_tone = weights[np.arange(tones) // TONES_PER_GROUP]
    products = cmul(per_tone[None, :, :, :, :], samples[:, :, None, :, :])
    acc = wrap(products.sum(axis=-2), 32)
    return saturate(round_shift(acc, data_shift), 16, stats, "partial")


def equalized_scale(exponents, filter_shift, data_shift):
    """Value of one code of the equalized output, per group, in units of full scale.

    The inverse of the Gram codes is M * 2^(E - 11), so a weight code is worth
    2^(E + FILTER_SHIFT) and a partial code 2^(E + FILTER_SHIFT + DATA_SHIFT - 11).
    """
    return np.exp2(exponents + filter_shift + data_shift - 11.0)


# CHAIN
@dataclass
class SlotResult:
    gram_local: list
    gram_sum: list
    mantissas: np.ndarray
    exponents: np.ndarray
    floor_hit: bool
    weights: list
    partial_local: list
    partial_sum: list


def run_slot(estimates, samples, noise_var, pivot_floor, filter_shift, data_shift, stats=None):
    """estimates (N, G, 4, 8, 2), samples (N, S, T, 4, 2) for one slot of an N-node chain."""
    nodes = estimates.shape[0]
    gram_local = [local_gram(estimates[n]) for n in range(nodes)]
    gram_sum = [gram_local[0]]
    for n in range(1, nodes):
        gram_sum.append(chain_add(gram_sum[-1], gram_local[n], 32, stats, "gram"))

    mantissas, exponents, floor_hit = solve_groups(gram_sum[-1], noise_var, pivot_floor)

    weights = [filter_weights(mantissas, estimates[n], filter_shift, stats) for n in range(nodes)]
    partial_local = [data_partials(weights[n], samples[n], data_shift, stats) for n in range(nodes)]
    partial_sum = [partial_local[0]]
    for n in range(1, nodes):
        partial_sum.append(chain_add(partial_sum[-1], partial_local[n], 16, stats, "chain"))

    return SlotResult(gram_local, gram_sum, mantissas, exponents, floor_hit,
                      weights, partial_local, partial_sum)


def role_of(position, nodes):
    if nodes == 1:
        return ROLE_SINGLE
    if position == 0:
        return ROLE_HEAD
    if position == nodes - 1:
        return ROLE_TAIL
    return ROLE_MIDDLE


# STREAM BEATS
# A beat is (tlast, tuser, tdata) with integer fields.
def pack_complex(values, width):
    """(re, im) pairs -> one integer, each value width*2 bits, real part low."""
    mask = (1 << width) - 1
    word = 0
    for position, (re, im) in enumerate(values):
        field = (int(re) & mask) | ((int(im) & mask) << width)
        word |= field << (2 * width * position)
    return word


def check_release(release):
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}")
    return release == "1.1"


def fe_beats(estimates, samples, release="1.0", slot=0):
    """One slot: estimate beats group by group and layer by layer, then data symbols."""
    numbered = check_release(release)
    beats = []
    groups = estimates.shape[0]
    for b in range(groups * LAYERS):
        g, layer = divmod(b, LAYERS)
        tuser = 0b01 | (0b10 if b == 0 else 0)
        if numbered and b == 0:
            tuser |= (slot & 0xF) << 2
        tlast = int(b == groups * LAYERS - 1)
        beats.append((tlast, tuser, pack_complex(estimates[g, :, layer, :], 12)))
    for symbol in samples:
        tones = symbol.shape[0]
        for t in range(tones):
            beats.append((int(t == tones - 1), 0, pack_complex(symbol[t], 12)))
    return beats


# The Gram header takes the lane of the imaginary part of entry (0,0), which
# is zero in every local group and in every sum.
GRAM_HEADER_LANE = 0xFFFFFFFF << 32


def gram_header(slot, group):
    return ((slot & 0xF) | ((group & 0x3F) << 4)) << 32


def gram_packet(entries, group, slot=None, marks=None):
    """One Gram group (36 entries); slot None sends release 1.0 beats without a header."""
    beats = []
    for k in range(GRAM_BEATS):
        tdata = pack_complex(entries[2 * k:2 * k + 2], 32)
        if slot is not None and k == 0:
            tdata = (tdata & ~GRAM_HEADER_LANE) | gram_header(slot, group)
        mark = int(marks[k]) if marks is not None else 0
        tuser = (k << 3) | (mark << 2) | KIND_GRAM
        beats.append((int(k == GRAM_BEATS - 1), tuser, tdata))
    return beats


def gram_beats(gram, release="1.0", slot=0):
    numbered = check_release(release)
    beats = []
    for g, group in enumerate(gram):
        beats += gram_packet(group, g, slot if numbered else None)
    return beats


def inverse_header(slot, group, incomplete):
    return ((slot & 0xF) | ((group & 0x3F) << 4) | (int(incomplete) << 10)) << 104


def inverse_packet(mantissas, exponent, group, slot=None, incomplete=False):
    """One inverse group; slot None sends release 1.0 beats without a header."""
    beats = []
    for k in range(INVERSE_BEATS):
        tdata = pack_complex(mantissas[4 * k:4 * k + 4], 12) | ((int(exponent) & 0xFF) << 96)
        if slot is not None:
            tdata |= inverse_header(slot, group, incomplete)
        tuser = (k << 3) | KIND_INVERSE
        beats.append((int(k == INVERSE_BEATS - 1), tuser, tdata))
    return beats


def inverse_beats(mantissas, exponents, release="1.0", slot=0, incomplete=None):
    numbered = check_release(release)
    beats = []
    for g, (group, exponent) in enumerate(zip(mantissas, exponents)):
        flag = bool(incomplete[g]) if incomplete is not None else False
        beats += inverse_packet(group, exponent, g, slot if numbered else None, flag)
    return beats


def abort_beats(kind, first, tone=0):
    """Beats that complete a packet from beat number first on: error mark, zero data."""
    last = {KIND_GRAM: GRAM_BEATS - 1, KIND_INVERSE: INVERSE_BEATS - 1, KIND_DATA: 1}[kind]
    beats = []
    for k in range(first, last + 1):
        number = ((tone % 16) << 1) | k if kind == KIND_DATA else k
        beats.append((int(k == last), (number << 3) | (1 << 2) | kind, 0))
    return beats


def data_beats(partials, error=None):
    """partials (S, T, 8, 2) -> 2 beats a tone; the tone number restarts every symbol."""
    beats = []
    for s, symbol in enumerate(partials):
        for t, tone in enumerate(symbol):
            mark = int(error[s][t]) if error is not None else 0
            for b in range(2):
                tuser = ((t % 16) << 4) | (b << 3) | (mark << 2) | KIND_DATA
                beats.append((b, tuser, pack_complex(tone[4 * b:4 * b + 4], 16)))
    return beats


def eq_beats(partials, exponents, error=None):
    """partials (S, T, 8, 2) -> 4 beats a tone with the group exponent in tuser."""
    beats = []
    for s, symbol in enumerate(partials):
        for t, tone in enumerate(symbol):
            mark = int(error[s][t]) if error is not None else 0
            tuser = (mark << 7) | (int(exponents[t // TONES_PER_GROUP]) & 0x7F)
            for b in range(4):
                beats.append((int(b == 3), tuser, pack_complex(tone[2 * b:2 * b + 2], 16)))
    return beats


@dataclass
class PortStreams:
    fe: list
    up_rx: list
    dn_rx: list
    dn_tx: list
    up_tx: list
    eq: list
    floor_hit: bool


def node_streams(results, estimates, samples, position, release="1.0", first_slot=0):
    """Beats at the ports of the node at position, over every slot of the chain run.

    results: one SlotResult a slot; estimates (slots, N, G, 4, 8, 2);
    samples (slots, N, S, T, 4, 2).
    """
    nodes = estimates.shape[1]
    streams = PortStreams([], [], [], [], [], [], False)
    for slot, result in enumerate(results):
        number = (first_slot + slot) % 16
        streams.fe += fe_beats(estimates[slot, position], samples[slot, position], release, number)
        inverse = inverse_beats(result.mantissas, result.exponents, release, number)
        if position > 0:
            streams.up_rx += gram_beats(result.gram_sum[position - 1], release, number)
            streams.up_rx += data_beats(result.partial_sum[position - 1])
            streams.up_tx += inverse
        if position < nodes - 1:
            streams.dn_tx += gram_beats(result.gram_sum[position], release, number)
            streams.dn_tx += data_beats(result.partial_sum[position])
            streams.dn_rx += inverse
        else:
            streams.eq += eq_beats(result.partial_sum[position], result.exponents)
            streams.floor_hit = streams.floor_hit or result.floor_hit
    return streams


# SCENARIOS
QPSK = np.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j]) / math.sqrt(2)
QAM16 = np.array([complex(re, im) for re in (-3, -1, 1, 3) for im in (-3, -1, 1, 3)]) / math.sqrt(10)
CONSTELLATIONS = {"qpsk": QPSK, "16qam": QAM16}

SYMBOL_AMPLITUDE = 0.25
NOMINAL_CHANNEL_RMS = 0.3


def quantize(values, bits=12, fraction=11):
    """Complex floats -> (re, im) int64 codes, rounded and saturated."""
    codes = np.stack([np.round(values.real * (1 << fraction)),
                      np.round(values.imag * (1 << fraction))], axis=-1).astype(np.int64)
    return saturate(codes, bits)


def noise_variance_code(snr_db):
    """Noise variance over symbol power, in units of 2^-22, for the nominal channel."""
    snr = 10.0 ** (snr_db / 10.0)
    normalized = NOMINAL_CHANNEL_RMS ** 2 * LAYERS / snr
    return int(round(normalized * (1 << 22)))


@dataclass
class Scenario:
    estimates: np.ndarray  # (slots, N, G, 4, 8, 2)
    samples: np.ndarray    # (slots, N, S, T, 4, 2)
    symbols: np.ndarray    # (slots, S, T, 8) complex, transmitted
    noise_var: int


def make_scenario(rng, nodes, groups, symbols, slots, snr_db, modulation="qpsk",
                  channel_rms=(0.25, 0.4)):
    """Block-fading Rayleigh channel a group, random layer symbols and noise at the SNR.

    The SNR is per receive antenna for a channel of the nominal rms.
    """
    tones = groups * TONES_PER_GROUP
    snr = 10.0 ** (snr_db / 10.0)
    noise_power = NOMINAL_CHANNEL_RMS ** 2 * LAYERS * SYMBOL_AMPLITUDE ** 2 / snr
    points = CONSTELLATIONS[modulation]

    estimates = np.zeros((slots, nodes, groups, ANTENNAS, LAYERS, 2), dtype=np.int64)
    samples = np.zeros((slots, nodes, symbols, tones, ANTENNAS, 2), dtype=np.int64)
    sent = points[rng.integers(0, len(points), size=(slots, symbols, tones, LAYERS))] * SYMBOL_AMPLITUDE
    for slot in range(slots):
        for n in range(nodes):
            rms = rng.uniform(*channel_rms)
            shape = (groups, ANTENNAS, LAYERS)
            channel = rms * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / math.sqrt(2)
            estimates[slot, n] = quantize(channel)
            quantized = (estimates[slot, n, ..., 0] + 1j * estimates[slot, n, ..., 1]) / 2048.0
            per_tone = quantized[np.arange(tones) // TONES_PER_GROUP]
            clean = np.einsum("tal,stl->sta", per_tone, sent[slot])
            noise_shape = (symbols, tones, ANTENNAS)
            noise = math.sqrt(noise_power / 2) * (rng.standard_normal(noise_shape)
                                                  + 1j * rng.standard_normal(noise_shape))
            samples[slot, n] = quantize(clean + noise)
    return Scenario(estimates, samples, sent, noise_variance_code(snr_db))


def run_chain(scenario, pivot_floor, filter_shift, data_shift, noise_var=None, stats=None):
    if noise_var is None:
        noise_var = scenario.noise_var
    return [run_slot(scenario.estimates[slot], scenario.samples[slot], noise_var, pivot_floor,
                     filter_shift, data_shift, stats)
            for slot in range(scenario.estimates.shape[0])]


# FLOATING-POINT REFERENCE
def as_complex(codes, fraction=11):
    return (codes[..., 0] + 1j * codes[..., 1]) / float(1 << fraction)


def mmse_reference(estimates, samples, noise_var):
    """float64 MMSE of one slot: estimates (N, G, 4, 8, 2), samples (N, S, T, 4, 2) -> (S, T, 8)."""
    channel = as_complex(estimates)
    received = as_complex(samples)
    tones = received.shape[2]
    gram = np.einsum("ngak,ngal->gkl", channel.conj(), channel) + noise_var / float(1 << 22) * np.eye(LAYERS)
    inverse = np.linalg.inv(gram)
    group_of = np.arange(tones) // TONES_PER_GROUP
    matched = np.einsum("ntak,nsta->stk", channel[:, group_of].conj(), received)
    return np.einsum("tlk,stk->stl", inverse[group_of], matched)


def equalized_values(result, filter_shift, data_shift):
    """Fixed-point output of one slot as complex floats (S, T, 8), in units of full scale."""
    tail = result.partial_sum[-1]
    tones = tail.shape[1]
    scale = equalized_scale(result.exponents[np.arange(tones) // TONES_PER_GROUP],
                            filter_shift, data_shift)
    return (tail[..., 0] + 1j * tail[..., 1]) * scale[None, :, None]
