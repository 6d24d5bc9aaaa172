#!/usr/bin/env python3
"""Writes the solver unit-bench cases into tests/cases/solver/<case>/."""

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import solver  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "solver")


def word(re, im):
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def inverse_word(mantissa, exponent):
    re = int(mantissa.real) & 0xFFF
    im = int(mantissa.imag) & 0xFFF
    return ((exponent & 0xFF) << 24) | (im << 12) | re


def write_case(name, role, noise_var, pivot_floor, grant_mode, groups):
    folder = os.path.join(OUT, name)
    os.makedirs(folder, exist_ok=True)
    gram_lines = []
    bank_lines = []
    beat_lines = []
    exponent_lines = []
    events = 0
    for g, gram in enumerate(groups):
        mantissas, exponent, floor_hit = solver.solve_group(gram, noise_var, pivot_floor)
        events += int(floor_hit)
        exponent_lines.append(f"{exponent & 0xFF:02x}")
        for re, im in gram:
            gram_lines.append(f"{word(re, im):016x}")
        entries = [inverse_word(m, exponent) for m in mantissas]
        for e in entries:
            bank_lines.append(f"{e:016x}")
        if role == 2:
            for beat in range(9):
                data = (exponent & 0xFF) << 96
                for j in range(4):
                    data |= (entries[4 * beat + j] & 0xFFFFFF) << (24 * j)
                user = (beat << 3) | 1
                last = 1 if beat == 8 else 0
                beat_lines.append(f"{last:01x}{user:02x}{data:032x}")
    beats = len(beat_lines)
    if not beat_lines:
        beat_lines = ["0" * 35]
    config = [role, len(groups), noise_var, pivot_floor, grant_mode, events, beats]
    files = {
        "config.hex": [f"{v:08x}" for v in config],
        "gram.hex": gram_lines,
        "bank.hex": bank_lines,
        "beats.hex": beat_lines,
        "exponent.hex": exponent_lines,
    }
    for file_name, lines in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{name}: {len(groups)} groups, {events} floor events, {beats} beats")


def main():
    rng = np.random.default_rng(20240611)

    # Tail, 16 antennas, noise at 20 dB, floor off, always granted
    groups = [solver.random_gram(rng, 16) for _ in range(4)]
    noise = solver.noise_for_snr(groups[0], 20)
    groups.append(solver.random_gram(rng, 64, amplitude=0.5))
    groups.append([(0, 0)] * 36)
    write_case("tail_granted", 2, noise, 0, 0, groups)

    # Tail, 4 to 8 antennas, floor at the noise level, refused at random
    groups = [solver.random_gram(rng, a) for a in (4, 8, 4, 6)]
    noise = solver.noise_for_snr(groups[0], 30)
    write_case("tail_refused", 2, noise, 4 * noise, 1, groups)

    # Tail, mixed sizes and levels, a floor that some pivots cross, refused at random
    groups = []
    for antennas, amplitude in ((8, 0.1), (32, 0.25), (12, 0.7), (4, 0.25), (64, 0.05), (24, 0.4), (8, 0.9), (16, 0.02)):
        groups.append(solver.random_gram(rng, antennas, amplitude=amplitude))
    noise = solver.noise_for_snr(groups[1], 25)
    write_case("tail_mixed", 2, noise, 20 * noise, 1, groups)

    # Single node without noise: rank 4 groups are singular
    groups = [solver.random_gram(rng, 4), solver.random_gram(rng, 16), solver.random_gram(rng, 4, amplitude=0.03)]
    write_case("single_singular", 3, 0, 0, 1, groups)

    # Tail, a full slot, every macro's grant drawn anew each cycle: load reads of the next group
    # wait on macros 4 and 5 while the output writes macro 4
    groups = [solver.random_gram(rng, antennas) for antennas in (4, 8, 16, 32) for _ in range(16)]
    noise = solver.noise_for_snr(groups[0], 20)
    write_case("tail_drawn", 2, noise, 0, 2, groups)


if __name__ == "__main__":
    main()
