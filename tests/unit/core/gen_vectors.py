#!/usr/bin/env python3
import argparse
import os
import random

LAYERS = 8
ANTENNAS = 4
TONES_PER_GROUP = 48
ENTRIES = [(i, j) for i in range(LAYERS) for j in range(i, LAYERS)]


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def field(value, width):
    return value & ((1 << width) - 1)


def pack(pair, width):
    return field(pair[0], width) | (field(pair[1], width) << width)


def random_code(rng, bits=12):
    # A spread of magnitudes, with the extreme codes now and then.
    if rng.random() < 0.05:
        return rng.choice([-(1 << (bits - 1)), (1 << (bits - 1)) - 1])
    scale = rng.randint(3, bits - 1)
    return rng.randint(-(1 << scale), (1 << scale) - 1)


def random_complex(rng):
    return (random_code(rng), random_code(rng))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=3)
    parser.add_argument("--symbols", type=int, default=2)
    parser.add_argument("--filter-shift", type=int, default=10)
    parser.add_argument("--data-shift", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--entry-exponents", action="store_true",
                        help="give inverse entries 1 to 35 exponents other than entry 0's")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    groups = args.groups
    tones = groups * TONES_PER_GROUP

    estimates = [[[random_complex(rng) for _ in range(LAYERS)] for _ in range(ANTENNAS)]
                 for _ in range(groups)]
    mantissas = [[random_complex(rng) for _ in range(len(ENTRIES))] for _ in range(groups)]
    exponents = [rng.randint(-64, 63) for _ in range(groups)]
    samples = [[[random_complex(rng) for _ in range(ANTENNAS)] for _ in range(tones)]
               for _ in range(args.symbols)]

    # The weight words take the exponent of inverse entry 0. Other exponents in
    # the entries show a weight word that takes another entry's.
    entry_exponents = [[exponents[g]] * len(ENTRIES) for g in range(groups)]
    if args.entry_exponents:
        for g in range(groups):
            for e in range(1, len(ENTRIES)):
                entry_exponents[g][e] = rng.choice([x for x in range(-64, 64) if x != exponents[g]])

    # GRAM
    gram = []
    for g in range(groups):
        row = []
        for i, j in ENTRIES:
            re = im = 0
            for a in range(ANTENNAS):
                p = cmul(conj(estimates[g][a][i]), estimates[g][a][j])
                re += p[0]
                im += p[1]
            row.append((wrap(re, 32), wrap(im, 32)))
        gram.append(row)

    # FILTER
    def inverse_at(g, l, k):
        if l <= k:
            return mantissas[g][ENTRIES.index((l, k))]
        return conj(mantissas[g][ENTRIES.index((k, l))])

    weights = []
    clipped = 0
    for g in range(groups):
        w = [[None] * ANTENNAS for _ in range(LAYERS)]
        for l in range(LAYERS):
            for a in range(ANTENNAS):
                re = im = 0
                for k in range(LAYERS):
                    p = cmul(inverse_at(g, l, k), conj(estimates[g][a][k]))
                    re += p[0]
                    im += p[1]
                parts = []
                for value in (wrap(re, 32), wrap(im, 32)):
                    rounded = round_shift(value, args.filter_shift)
                    clipped += saturate(rounded, 12) != rounded
                    parts.append(saturate(rounded, 12))
                w[l][a] = tuple(parts)
        weights.append(w)

    # DATA
    partials = []
    partial_clipped = 0
    for s in range(args.symbols):
        for t in range(tones):
            g = t // TONES_PER_GROUP
            tone = []
            for l in range(LAYERS):
                re = im = 0
                for a in range(ANTENNAS):
                    p = cmul(weights[g][l][a], samples[s][t][a])
                    re += p[0]
                    im += p[1]
                parts = []
                for value in (wrap(re, 32), wrap(im, 32)):
                    rounded = round_shift(value, args.data_shift)
                    partial_clipped += saturate(rounded, 16) != rounded
                    parts.append(saturate(rounded, 16))
                tone.append(tuple(parts))
            partials.append(tone)

    os.makedirs(args.out, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    fe = []
    for b in range(groups * LAYERS):
        g, l = divmod(b, LAYERS)
        data = 0
        for a in range(ANTENNAS):
            data |= pack(estimates[g][a][l], 12) << (24 * a)
        tuser = 0b01 | (0b10 if b == 0 else 0)
        tlast = int(b == groups * LAYERS - 1)
        fe.append((tlast << 104) | (tuser << 96) | data)
    for s in range(args.symbols):
        for t in range(tones):
            data = 0
            for a in range(ANTENNAS):
                data |= pack(samples[s][t][a], 12) << (24 * a)
            fe.append((int(t == tones - 1) << 104) | data)
    write("fe.hex", [f"{beat:027x}" for beat in fe])

    write("gram.hex", [f"{pack(entry, 32):016x}" for row in gram for entry in row])

    inverse_words = []
    for g in range(groups):
        for e in range(len(ENTRIES)):
            inverse_words.append(f"{(field(entry_exponents[g][e], 8) << 24) | pack(mantissas[g][e], 12):016x}")
    write("inverse.hex", inverse_words)

    weight_words = []
    for g in range(groups):
        for q in range(4):
            for a in range(ANTENNAS):
                word = (pack(weights[g][q][a], 12) | (pack(weights[g][q + 4][a], 12) << 24)
                        | (field(exponents[g], 8) << 48))
                weight_words.append(f"{word:016x}")
    write("weights.hex", weight_words)

    partial_words = []
    for tone in partials:
        word = 0
        for l in range(LAYERS):
            word |= pack(tone[l], 16) << (32 * l)
        partial_words.append(f"{word:064x}")
    write("partials.hex", partial_words)

    shifts = args.filter_shift | (args.data_shift << 8)
    write("config.hex", [f"{value:08x}" for value in
                         (groups, args.symbols, shifts, len(fe), len(partials), 1)])

    print(f"groups {groups} symbols {args.symbols} beats {len(fe)} tones {len(partials)}")
    print(f"weights saturated {clipped} of {groups * 64}, "
          f"partials saturated {partial_clipped} of {len(partials) * 16}")


if __name__ == "__main__":
    main()
