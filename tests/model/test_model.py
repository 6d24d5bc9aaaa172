import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import chain_events  # noqa: E402
import deq_model as model  # noqa: E402
import gen_cases  # noqa: E402
from chain_events import Disturbance  # noqa: E402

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
@pytest.mark.parametrize("case", [case.name for case in gen_cases.CASES + gen_cases.RECOVERY_CASES])
def test_case_files_follow_contract(case):
    config = [int(word, 16) for word in read_lines(CASES / case / "config.hex")]
    recovery = case in {case.name for case in gen_cases.RECOVERY_CASES}
    assert len(config) == (29 if recovery else 15)
    assert (CASES / case / "events.hex").exists() == recovery
    for stream, digits in STREAM_DIGITS.items():
        lines = read_lines(CASES / case / f"{stream}.hex")
        assert all(len(line) == digits for line in lines)
        count = config[COUNT_WORD[stream]]
        assert len(lines) == max(count, 1)
        if count == 0:
            assert lines == ["0" * digits]
        if recovery:
            first = config[21 + list(STREAM_DIGITS).index(stream)]
            assert first <= count and (config[12] > 1 or first == count)
    if recovery:
        events = read_lines(CASES / case / "events.hex")
        assert config[15] == 0x11 and len(events) == config[17] > 0 and config[18] in (14, 20)
        assert all(len(line) == 10 and int(line[0], 16) in (1, 2, 3, 4) for line in events)


def test_cases_reproduce(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for case in gen_cases.CASES + gen_cases.RECOVERY_CASES:
        paths = sorted((CASES / case.name).glob("*.hex"))
        assert len(paths) == (8 if case.release == "1.1" else 7)
        for path in paths:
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


# RELEASE 1.1 FORMATS
def test_release_11_fields():
    rng = np.random.default_rng(6)
    estimates = random_codes(rng, (2, 4, 8))
    fe = model.fe_beats(estimates, random_codes(rng, (1, 96, 4)), "1.1", 14)
    assert fe[0][1] == 0b111011 and all(beat[1] == 1 for beat in fe[1:16])

    gram = model.local_gram(estimates)
    old = model.gram_beats(gram)
    new = model.gram_beats(gram, "1.1", 14)
    assert all((beat[2] >> 32) & 0xFFFFFFFF == 0 for beat in old[::18])
    assert [beat[2] >> 32 & 0xFFFFFFFF for beat in new[::18]] == [0x0E, 0x1E]
    assert [beat[2] & ~model.GRAM_HEADER_LANE for beat in new[::18]] == [beat[2] for beat in old[::18]]
    assert new[1:18] == old[1:18] and new[19:] == old[19:]

    inverse = model.inverse_beats(random_codes(rng, (2, 36)), [-5, 3], "1.1", 15, [False, True])
    assert all(beat[2] >> 104 == 0x00F for beat in inverse[:9])
    assert all(beat[2] >> 104 == 0x41F for beat in inverse[9:])
    assert all((beat[2] >> 96) & 0xFF == 3 and beat[1] & 4 == 0 for beat in inverse[9:])

    aborts = model.abort_beats(model.KIND_GRAM, 15)
    assert aborts == [(0, 0x7C, 0), (0, 0x84, 0), (1, 0x8C, 0)]
    assert model.abort_beats(model.KIND_DATA, 1, 37) == [(1, 0x5E, 0)]


@pytest.mark.parametrize("case", [case.name for case in gen_cases.RECOVERY_CASES])
def test_release_11_unused_bits_zero(case):
    folder = CASES / case
    for beat in read_beats(folder / "fe.hex"):
        assert beat[1] >> 6 == 0
    for name in ("up_rx", "dn_rx", "dn_tx", "up_tx"):
        for beat in read_beats(folder / f"{name}.hex"):
            kind = beat[1] & 3
            if kind == model.KIND_GRAM and beat[1] >> 3 == 0:
                assert (beat[2] >> 42) & 0x3FFFFF == 0
            if kind == model.KIND_INVERSE:
                assert beat[2] >> 115 == 0


# CHAIN RECOVERY
def scenario_of(case):
    rng = np.random.default_rng(case.seed)
    scenario = model.make_scenario(rng, case.nodes, case.groups, case.symbols, case.slots,
                                   case.snr_db, case.modulation)
    noise_var = scenario.noise_var if case.noise_var is None else case.noise_var
    return scenario, noise_var


def run_chain(case, disturbances, gram_local=None):
    scenario, noise_var = scenario_of(case)
    return chain_events.run(scenario.estimates, scenario.samples, noise_var, case.pivot_floor,
                            case.filter_shift, case.data_shift, case.position - 1, case.first_slot,
                            disturbances, gram_local)


def packets(beats):
    found = []
    start = 0
    while start < len(beats):
        packet = chain_events.parse_packet(beats, start)
        assert packet is not None, "stream ends inside a packet"
        found.append(packet)
        start = packet.end
    return found


def whole_packets(beats):
    """The stream without cut packets and their abort beats."""
    return [beat for packet in packets(beats) if not packet.cut for beat in packet.beats]


def slot_part(node, name, s):
    starts = node.slot_output_starts[name] + [len(getattr(node, name))]
    return getattr(node, name)[starts[s]:starts[s + 1]]


def test_undisturbed_chain_matches_model():
    rng = np.random.default_rng(7)
    scenario = model.make_scenario(rng, 4, 3, 1, 2, 20.0)
    results = model.run_chain(scenario, 4096, 10, 10)
    for position in range(4):
        expected = model.node_streams(results, scenario.estimates, scenario.samples, position, "1.1", 15)
        chain = chain_events.run(scenario.estimates, scenario.samples, scenario.noise_var, 4096, 10, 10,
                                 position, 15)
        streams = chain.streams()
        for name in ("fe", "up_rx", "dn_rx", "dn_tx", "up_tx", "eq"):
            assert getattr(streams, name) == getattr(expected, name), (position, name)
        assert chain.nodes[position].events == 0


# (i) cuts followed by a retry leave every sum, inverse, filter and output as without the cut
def assert_exact(chain, clean):
    for node, reference in zip(chain.nodes, clean.nodes):
        for record, expected in zip(node.records, reference.records):
            assert np.array_equal(record.gram_sum, expected.gram_sum), node.index
            assert np.array_equal(record.mantissas, expected.mantissas), node.index
            assert np.array_equal(record.weights, expected.weights), node.index
            assert np.array_equal(record.partials, expected.partials), node.index
            assert not any(record.incomplete)
    node = chain.nodes[chain.position]
    reference = clean.nodes[chain.position]
    assert whole_packets(node.dn_tx) == reference.dn_tx
    assert whole_packets(node.up_tx) == reference.up_tx
    assert node.eq == reference.eq
    marks = chain_events.EVENT_TONE_MISSING | chain_events.EVENT_GROUP_INCOMPLETE | chain_events.EVENT_FRAMING
    assert node.events & marks == 0


GRAM_RETRY = gen_cases.Case("gram_retry", 131, nodes=4, position=2, groups=3, symbols=1,
                            release="1.1", first_slot=14)
TAIL_RETRY = gen_cases.Case("tail_retry", 132, nodes=3, position=3, groups=3, symbols=1,
                            release="1.1", first_slot=14)
INVERSE_RETRY = gen_cases.Case("inverse_retry", 133, nodes=4, position=2, groups=3, symbols=1,
                               release="1.1", first_slot=14)
HEAD_RETRY = gen_cases.Case("head_retry", 134, nodes=3, position=1, groups=3, symbols=1,
                            release="1.1", first_slot=14)


@pytest.mark.parametrize("case", [GRAM_RETRY, TAIL_RETRY], ids=["middle", "tail"])
@pytest.mark.parametrize("beat", range(1, 18))
def test_gram_cut_with_retry_is_exact(case, beat):
    clean = run_chain(case, [])
    chain = run_chain(case, [Disturbance("gram_cut", group=1, beat=beat, retry=1 + beat % 2),
                             Disturbance("gram_cut", group=2, beat=18 - beat, retry=1)])
    assert_exact(chain, clean)


@pytest.mark.parametrize("case", [INVERSE_RETRY, HEAD_RETRY], ids=["middle", "head"])
@pytest.mark.parametrize("beat", range(1, 9))
def test_inverse_cut_with_retry_is_exact(case, beat):
    clean = run_chain(case, [])
    chain = run_chain(case, [Disturbance("inverse_cut", group=0, beat=beat, retry=1),
                             Disturbance("inverse_cut", group=2, beat=9 - beat, retry=2)])
    assert_exact(chain, clean)


@pytest.mark.parametrize("name", ["cut_tail", "cut_middle", "cut_middle_inverse"])
def test_recovery_cases_are_exact_without_the_lost_group(name):
    case = next(case for case in gen_cases.RECOVERY_CASES if case.name == name)
    retried = [d for d in case.disturbances if d.retry]
    assert_exact(run_chain(case, retried), run_chain(case, []))


# (ii) after a core reset, a beat that misses a contribution carries the mark
def indicator_gram(case):
    """Local Gram entries that count the nodes in a sum: node n adds 1 at bit 16 + 4n."""
    local = []
    for _ in range(case.slots):
        row = []
        for n in range(case.nodes):
            entries = np.full((case.groups, 36, 2), 1 << (16 + 4 * n), dtype=np.int64)
            entries[:, 0, 1] = 0
            row.append(entries)
        local.append(row)
    return local


def node_counts(value, nodes):
    assert value & 0xFFFF == 0, "a sum that is not made of whole local groups"
    return [(value >> (16 + 4 * n)) & 0xF for n in range(nodes)]


def gram_lanes(beat):
    lanes = [(beat[2] >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)]
    if beat[1] >> 3 == 0:
        del lanes[1]
    return lanes


def assert_marks_cover_missing(chain, clean, counted):
    nodes = len(chain.nodes)
    position = chain.position
    node = chain.nodes[position]
    reference = clean.nodes[position]
    slots = len(node.records)
    tail = counted.nodes[-1].records[0].gram_sum
    counts = [[node_counts(int(tail[g, e, part]), nodes) for e in range(36) for part in range(2)
               if (e, part) != (0, 1)] for g in range(len(tail))]
    assert all(count <= 1 for group in counts for entry in group for count in entry), "a group added twice"
    complete = [all(count == 1 for entry in group for count in entry) for group in counts]

    # Gram beats sent downstream
    sent = packets(slot_part(node, "dn_tx", 0))
    expected = {}
    for packet in packets(slot_part(reference, "dn_tx", 0)):
        if packet.kind == model.KIND_GRAM:
            expected[chain_events.gram_fields(packet.beats[0])[1]] = packet.beats
    for packet, counts in zip(sent, packets(slot_part(counted.nodes[position], "dn_tx", 0))):
        if packet.kind != model.KIND_GRAM:
            continue
        group = chain_events.gram_fields(packet.beats[0])[1]
        for k, (beat, count_beat) in enumerate(zip(packet.beats, counts.beats)):
            numbers = [node_counts(lane, nodes) for lane in gram_lanes(count_beat)]
            assert all(count <= 1 for lane in numbers for count in lane), "a group added twice"
            if not chain_events.beat_mark(beat):
                assert beat == expected[group][k], (group, k)
                assert all(lane == [1] * (position + 1) + [0] * (nodes - position - 1) for lane in numbers)

    # inverses sent upstream
    returned = {chain_events.inverse_fields(packet.beats[0])[1]: packet.beats
                for packet in packets(slot_part(reference, "up_tx", 0)) if packet.kind == model.KIND_INVERSE}
    for packet in packets(slot_part(node, "up_tx", 0)):
        if packet.kind == model.KIND_INVERSE and not packet.cut:
            _, group, flag = chain_events.inverse_fields(packet.beats[0])
            if not flag:
                assert complete[group] and packet.beats == returned[group], group

    # groups the node takes as complete
    record = node.records[0]
    expected_record = reference.records[0]
    for g, flagged in enumerate(record.incomplete):
        if not flagged:
            assert complete[g] and not record.undefined[g], g
            assert np.array_equal(record.mantissas[g], expected_record.mantissas[g]), g
            assert np.array_equal(record.weights[g], expected_record.weights[g]), g

    # data tones
    if node.has_downstream:
        tones = [packet.beats for packet in packets(slot_part(node, "dn_tx", 0)) if packet.kind == model.KIND_DATA]
        clean_tones = [packet.beats for packet in packets(slot_part(reference, "dn_tx", 0))
                       if packet.kind == model.KIND_DATA]
        assert len(tones) == len(clean_tones)
        per_beat = [(beat, expected_beat) for tone, clean_tone in zip(tones, clean_tones)
                    for beat, expected_beat in zip(tone, clean_tone)]
        for beat, expected_beat in per_beat:
            if not chain_events.beat_mark(beat):
                assert beat == expected_beat
        tone_marks = [any(chain_events.beat_mark(beat) for beat in tone) for tone in tones]
    else:
        eq = slot_part(node, "eq", 0)
        clean_eq = slot_part(reference, "eq", 0)
        assert len(eq) == len(clean_eq)
        for t in range(0, len(eq), 4):
            if not eq[t][1] >> 7:
                assert eq[t:t + 4] == clean_eq[t:t + 4], t // 4
        tone_marks = [bool(eq[t][1] >> 7) for t in range(0, len(eq), 4)]
    groups_per_symbol = len(record.undefined)
    for n, marked in enumerate(tone_marks):
        group = (n % (groups_per_symbol * model.TONES_PER_GROUP)) // model.TONES_PER_GROUP
        if record.undefined[group] or record.incomplete[group]:
            assert marked, n

    # the next slot as without the reset
    for s in range(1, slots):
        for name in ("dn_tx", "up_tx", "eq"):
            part = slot_part(node, name, s)
            assert part == slot_part(reference, name, s), (s, name)
        assert not any(node.records[s].incomplete)
        assert all(not chain_events.beat_mark(beat) for beat in slot_part(node, "dn_tx", s))
        assert all(not beat[1] >> 7 for beat in slot_part(node, "eq", s))


RESET_CASES = [case for case in gen_cases.RECOVERY_CASES
               if any(d.kind.startswith("reset") for d in case.disturbances)]
MIDDLE_RESET = gen_cases.Case("middle_reset", 141, nodes=4, position=3, groups=3, symbols=1, slots=2,
                              release="1.1", first_slot=15)
TAIL_RESET = gen_cases.Case("tail_reset", 142, nodes=3, position=3, groups=3, symbols=1, slots=2,
                            release="1.1", first_slot=15)
HEAD_RESET = gen_cases.Case("head_reset", 143, nodes=3, position=1, groups=3, symbols=1, slots=2,
                            release="1.1", first_slot=15)
RESET_POINTS = (
    [(case, Disturbance("reset_up", step="gram", group=g, beat=k))
     for case in (MIDDLE_RESET, TAIL_RESET) for g in range(3) for k in (0, 8, 17)]
    + [(case, Disturbance("reset_up", step="solve")) for case in (MIDDLE_RESET, TAIL_RESET)]
    + [(case, Disturbance("reset_up", step="return", group=j)) for case in (MIDDLE_RESET, TAIL_RESET)
       for j in range(3)]
    + [(case, Disturbance("reset_up", step="data", tone=t, beat=b)) for case in (MIDDLE_RESET, TAIL_RESET)
       for t in (0, 100, 143) for b in (0, 1)]
    + [(case, Disturbance("reset_down", step="return", group=j)) for case in (GRAM_RETRY, HEAD_RESET)
       for j in range(2)]
    + [(case, Disturbance("reset_down", step=step, group=1, beat=4)) for case in (GRAM_RETRY, HEAD_RESET)
       for step in ("gram", "solve")]
)


def check_reset(case, disturbances):
    chain = run_chain(case, disturbances)
    clean = run_chain(case, [])
    counted = run_chain(case, disturbances, indicator_gram(case))
    assert_marks_cover_missing(chain, clean, counted)


@pytest.mark.parametrize("case", RESET_CASES, ids=[case.name for case in RESET_CASES])
def test_reset_case_marks_what_it_misses(case):
    check_reset(case, case.disturbances)


@pytest.mark.parametrize("case, disturbance", RESET_POINTS,
                         ids=[f"{case.name}-{d.kind}-{d.step}-{d.group}-{d.beat}-{d.tone}"
                              for case, d in RESET_POINTS])
def test_reset_point_marks_what_it_misses(case, disturbance):
    check_reset(case, [disturbance])


def test_cut_without_retry_marks_what_it_misses():
    for name in ("cut_tail", "cut_middle", "cut_head_inverse"):
        case = next(case for case in gen_cases.RECOVERY_CASES if case.name == name)
        chain = run_chain(case, case.disturbances)
        clean = run_chain(case, [])
        counted = run_chain(case, case.disturbances, indicator_gram(case))
        assert_marks_cover_missing(chain, clean, counted)
        assert sum(chain.nodes[chain.position].records[0].incomplete) == 1


def test_lost_inverse_is_flagged_by_the_next_group():
    case = next(case for case in gen_cases.RECOVERY_CASES if case.name == "lost_middle_inverse")
    chain = run_chain(case, case.disturbances)
    clean = run_chain(case, [])
    counted = run_chain(case, case.disturbances, indicator_gram(case))
    assert_marks_cover_missing(chain, clean, counted)
    node = chain.nodes[chain.position]
    assert node.records[0].incomplete == [True, False, True, False]
    assert node.events & (chain_events.EVENT_WAIT_LIMIT | chain_events.EVENT_FRAMING) == 0
    sent = [chain_events.inverse_fields(packet.beats[0])[1] for packet in packets(slot_part(node, "up_tx", 0))]
    assert sent == [1, 3]


def test_downstream_reset_reaches_the_head():
    case = next(case for case in gen_cases.RECOVERY_CASES if case.name == "reset_downstream")
    chain = run_chain(case, case.disturbances)
    for node in chain.nodes[:2]:
        assert node.records[0].incomplete == [False, False, True, True]
        assert node.events & chain_events.EVENT_WAIT_LIMIT
    assert slot_part(chain.nodes[1], "up_tx", 0) == whole_packets(slot_part(chain.nodes[2], "up_tx", 0))


def test_lost_group_is_sent_alone_from_what_the_node_holds():
    case = next(case for case in gen_cases.RECOVERY_CASES if case.name == "cut_middle")
    lost = next(d for d in case.disturbances if not d.retry)
    chain = run_chain(case, case.disturbances)
    node = chain.nodes[case.position - 1]
    local = chain.gram_local[0][case.position - 1][lost.group]
    alone = model.gram_packet(local, lost.group, case.first_slot, [1] * 18)
    sent = [packet.beats for packet in packets(slot_part(node, "dn_tx", 0))
            if packet.kind == model.KIND_GRAM and not packet.cut]
    assert alone in sent

    tail_case = next(case for case in gen_cases.RECOVERY_CASES if case.name == "cut_tail")
    chain = run_chain(tail_case, tail_case.disturbances)
    clean = run_chain(tail_case, [])
    held = chain.nodes[-1].records[0].gram_sum[lost.group]
    summed = clean.nodes[-1].records[0].gram_sum[lost.group]
    local = chain.gram_local[0][-1][lost.group]
    stored = 2 * lost.beat
    assert np.array_equal(held[:stored], summed[:stored])
    assert np.array_equal(held[stored:], local[stored:])


def test_unspecified_combinations_are_refused():
    with pytest.raises(chain_events.Unspecified):
        run_chain(MIDDLE_RESET, [Disturbance("reset_up", step="solve"),
                                 Disturbance("gram_cut", group=1, beat=3, retry=1)])
