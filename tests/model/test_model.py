import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import deq_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
STREAM_DIGITS = {"fe": 27, "up_rx": 35, "dn_rx": 35, "dn_tx": 35, "up_tx": 35, "eq": 19}
COUNT_WORD = {"fe": 6, "up_rx": 7, "dn_rx": 8, "dn_tx": 9, "up_tx": 10, "eq": 11}


def random_codes(rng, shape, bits=12):
    return rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size=shape + (2,), dtype=np.int64)


def to_complex(codes):
    return codes[..., 0] + 1j * codes[..., 1]


def read_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


# ARITHMETIC
def test_round_half_up():
    values = np.array([-3, -2, -1, 1, 2, 3, 6])
    assert list(model.round_shift(values, 1)) == [-1, -1, 0, 1, 1, 2, 3]
    assert list(model.round_shift(values, 0)) == list(values)


@pytest.mark.parametrize("bits", [12, 16, 32])
def test_saturation_corners(bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    upstream = np.array([high, low, high, low, 5])
    local = np.array([1, -1, high, low, -7])
    total = model.chain_add(upstream, local, bits)
    assert list(total) == [high, low, high, low, -2]


# GRAM
def test_gram_exact_against_numpy():
    rng = np.random.default_rng(1)
    estimates = random_codes(rng, (6, 4, 8))
    gram = model.local_gram(estimates)
    channel = to_complex(estimates)
    expected = np.einsum("gai,gaj->gij", channel.conj(), channel)
    for e, (i, j) in enumerate(model.ENTRIES):
        assert np.array_equal(to_complex(gram[:, e]), expected[:, i, j])


def test_gram_full_scale_fits():
    estimates = np.full((1, 4, 8, 2), -2048, dtype=np.int64)
    gram = model.local_gram(estimates)
    assert gram[0, 0, 0] == 4 * 2 * 2048 * 2048
    assert gram[0, 0, 1] == 0


def test_gram_chain_sum():
    rng = np.random.default_rng(2)
    estimates = random_codes(rng, (3, 2, 4, 8))
    result = model.run_slot(estimates, random_codes(rng, (3, 1, 96, 4)), 40000, 4096, 10, 10)
    total = sum(model.local_gram(estimates[n]) for n in range(3))
    assert np.array_equal(result.gram_sum[-1], total)
    assert np.array_equal(result.gram_sum[0], result.gram_local[0])


# FILTER
def test_filter_conjugate_rule():
    rng = np.random.default_rng(3)
    mantissas = random_codes(rng, (2, 36))
    estimates = random_codes(rng, (2, 4, 8), bits=8)
    weights = model.filter_weights(mantissas, estimates, 12)
    for g in range(2):
        inverse = np.zeros((8, 8), dtype=complex)
        for e, (i, j) in enumerate(model.ENTRIES):
            inverse[j, i] = np.conj(to_complex(mantissas[g, e]))
            inverse[i, j] = to_complex(mantissas[g, e])
        acc = inverse @ to_complex(estimates[g]).conj().T
        expected_re = np.floor((acc.real + 2048) / 4096)
        expected_im = np.floor((acc.imag + 2048) / 4096)
        assert np.array_equal(weights[g, ..., 0], np.clip(expected_re, -2048, 2047))
        assert np.array_equal(weights[g, ..., 1], np.clip(expected_im, -2048, 2047))


def test_filter_saturates():
    mantissas = np.zeros((1, 36, 2), dtype=np.int64)
    mantissas[0, 0] = (2047, 0)
    estimates = np.zeros((1, 4, 8, 2), dtype=np.int64)
    estimates[0, 0, 0] = (2047, -2048)
    weights = model.filter_weights(mantissas, estimates, 0)
    assert tuple(weights[0, 0, 0]) == (2047, 2047)
    weights = model.filter_weights(mantissas, estimates, 11)
    assert tuple(weights[0, 0, 0]) == (2046, 2047)


# DATA
def test_data_partial_saturates_and_rounds():
    weights = np.zeros((1, 8, 4, 2), dtype=np.int64)
    weights[0, 0, :] = (2047, 0)
    weights[0, 1, 0] = (-3, 0)
    samples = np.zeros((1, 48, 4, 2), dtype=np.int64)
    samples[0, :, :] = (2047, -2048)
    partials = model.data_partials(weights, samples, 0)
    assert tuple(partials[0, 0, 0]) == (32767, -32768)
    partials = model.data_partials(weights, samples, 10)
    assert tuple(partials[0, 0, 0]) == (16368, -16376)
    assert tuple(partials[0, 0, 1]) == (-6, 6)


# STREAMS
def test_stream_framing():
    rng = np.random.default_rng(4)
    gram = model.gram_beats(random_codes(rng, (2, 36), bits=32))
    assert [beat[0] for beat in gram] == ([0] * 17 + [1]) * 2
    assert [beat[1] >> 3 for beat in gram] == list(range(18)) * 2
    inverse = model.inverse_beats(random_codes(rng, (1, 36)), [-5])
    assert all((beat[2] >> 96) == 0xFB for beat in inverse)
    data = model.data_beats(random_codes(rng, (1, 20, 8), bits=16))
    assert [beat[1] for beat in data[32:34]] == [0x02, 0x0A]
    eq = model.eq_beats(random_codes(rng, (1, 48, 8), bits=16), [-64])
    assert {beat[1] for beat in eq} == {0x40}
    assert [beat[0] for beat in eq[:4]] == [0, 0, 0, 1]


def test_pack_layout():
    word = model.pack_complex([(-1, 1), (2, -2)], 12)
    assert word == 0xFFE002_001FFF


# WHOLE CHAIN
def test_chain_close_to_float_mmse():
    rng = np.random.default_rng(5)
    scenario = model.make_scenario(rng, 4, 4, 1, 1, 20.0)
    result = model.run_chain(scenario, 4096, 10, 10)[0]
    output = model.equalized_values(result, 10, 10)
    reference = model.mmse_reference(scenario.estimates[0], scenario.samples[0], scenario.noise_var)
    error = np.sum(np.abs(output - reference) ** 2) / np.sum(np.abs(reference) ** 2)
    assert 10 * np.log10(error) < -35


# VECTOR FILES
@pytest.mark.parametrize("case", [case.name for case in gen_cases.CASES])
def test_case_files_follow_contract(case):
    config = [int(word, 16) for word in read_lines(CASES / case / "config.hex")]
    assert len(config) == 15
    for stream, digits in STREAM_DIGITS.items():
        lines = read_lines(CASES / case / f"{stream}.hex")
        assert all(len(line) == digits for line in lines)
        count = config[COUNT_WORD[stream]]
        assert len(lines) == max(count, 1)
        if count == 0:
            assert lines == ["0" * digits]


def test_cases_reproduce(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for case in gen_cases.CASES:
        for path in sorted((CASES / case.name).glob("*.hex")):
            assert (tmp_path / case.name / path.name).read_text() == path.read_text(), path


# FILES AGAINST THE SPECIFICATION
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fields(word, width, count):
    """Complex fields of width+width bits, real part low -> list of Python complex."""
    values = []
    for position in range(count):
        field = word >> (2 * width * position)
        values.append(complex(signed(field, width), signed(field >> width, width)))
    return values


def read_beats(path):
    return [(int(line[0], 16), int(line[1:3], 16), int(line[3:], 16)) for line in read_lines(path)]


def half_up(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def clamp_complex(value, bits):
    return complex(clamp(int(value.real), bits), clamp(int(value.imag), bits))


def shift_complex(value, shift, bits):
    return clamp_complex(complex(half_up(int(value.real), shift), half_up(int(value.imag), shift)), bits)


def weights_from_inverse(beats, channel, filter_shift):
    mantissa = [value for beat in beats for value in fields(beat[2], 12, 4)]
    entry = dict(zip(model.ENTRIES, mantissa))
    weights = [[0] * 4 for _ in range(8)]
    for l in range(8):
        row = [entry[(l, k)] if l <= k else entry[(k, l)].conjugate() for k in range(8)]
        for a in range(4):
            acc = sum(row[k] * channel[a][k].conjugate() for k in range(8))
            weights[l][a] = shift_complex(acc, filter_shift, 12)
    return weights, signed(beats[0][2] >> 96, 8)


@pytest.mark.parametrize("case", ["workload_middle", "workload_tail", "two_slots"])
def test_node_outputs_follow_from_its_inputs(case):
    folder = CASES / case
    config = [int(word, 16) for word in read_lines(folder / "config.hex")]
    role, groups, symbols, slots = config[0], config[1], config[2], config[12]
    filter_shift, data_shift = config[5] & 0xF, (config[5] >> 8) & 0xF
    tones = groups * 48
    tail = role == 2
    fe = read_beats(folder / "fe.hex")
    up_rx = read_beats(folder / "up_rx.hex")
    inverse = read_beats(folder / "up_tx.hex")
    output = read_beats(folder / ("eq.hex" if tail else "dn_tx.hex"))

    fe_block = groups * 8 + symbols * tones
    rx_block = groups * 18 + symbols * tones * 2
    out_block = symbols * tones * 4 if tail else rx_block
    assert len(fe) == slots * fe_block and len(up_rx) == slots * rx_block
    assert len(output) == slots * out_block and len(inverse) == slots * groups * 9

    for slot in range(slots):
        pilot = fe[slot * fe_block:slot * fe_block + groups * 8]
        samples = fe[slot * fe_block + groups * 8:(slot + 1) * fe_block]
        upstream = up_rx[slot * rx_block:(slot + 1) * rx_block]
        sent = output[slot * out_block:(slot + 1) * out_block]
        assert pilot[0][1] == 3 and all(beat[1] == 1 for beat in pilot[1:])
        assert [beat[0] for beat in pilot] == [0] * (groups * 8 - 1) + [1]
        channel = [[[fields(pilot[g * 8 + l][2], 12, 4)[a] for l in range(8)] for a in range(4)]
                   for g in range(groups)]

        # Gram sums
        for g in range(groups):
            local = [sum(channel[g][a][i].conjugate() * channel[g][a][j] for a in range(4))
                     for i, j in model.ENTRIES]
            received = [v for beat in upstream[g * 18:(g + 1) * 18] for v in fields(beat[2], 32, 2)]
            total = [clamp_complex(u + v, 32) for u, v in zip(received, local)]
            if not tail:
                assert [v for beat in sent[g * 18:(g + 1) * 18] for v in fields(beat[2], 32, 2)] == total

        # weights
        filters = [weights_from_inverse(inverse[(slot * groups + g) * 9:(slot * groups + g + 1) * 9],
                                        channel[g], filter_shift) for g in range(groups)]

        # data tones
        received = upstream[groups * 18:]
        if not tail:
            sent = sent[groups * 18:]
        for n in range(symbols * tones):
            t = n % tones
            weights, exponent = filters[t // 48]
            y = fields(samples[n][2], 12, 4)
            assert samples[n][0] == int(t == tones - 1)
            local = [shift_complex(sum(weights[l][a] * y[a] for a in range(4)), data_shift, 16)
                     for l in range(8)]
            partial = fields(received[2 * n][2], 16, 4) + fields(received[2 * n + 1][2], 16, 4)
            total = [clamp_complex(u + v, 16) for u, v in zip(partial, local)]
            if tail:
                beats = sent[4 * n:4 * n + 4]
                assert all(beat[1] == exponent & 0x7F for beat in beats)
                assert [v for beat in beats for v in fields(beat[2], 16, 2)] == total
            else:
                beats = sent[2 * n:2 * n + 2]
                assert [beat[1] for beat in beats] == [((t % 16) << 4) | 2, ((t % 16) << 4) | 10]
                assert [v for beat in beats for v in fields(beat[2], 16, 4)] == total
