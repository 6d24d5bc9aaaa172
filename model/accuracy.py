import argparse
import sys

import numpy as np

import deq_model as model

GROUPS_PER_SLOT = 10


def measure(nodes, snr_db, groups, modulation, filter_shift, data_shift, pivot_floor, seed):
    rng = np.random.default_rng(seed)
    stats = {}
    error = 0.0
    reference_power = 0.0
    reference_evm = 0.0
    fixed_evm = 0.0
    symbol_power = 0.0
    floor_hits = 0
    for _ in range(groups // GROUPS_PER_SLOT):
        scenario = model.make_scenario(rng, nodes, GROUPS_PER_SLOT, 1, 1, snr_db, modulation)
        result = model.run_chain(scenario, pivot_floor, filter_shift, data_shift, stats=stats)[0]
        output = model.equalized_values(result, filter_shift, data_shift)
        reference = model.mmse_reference(scenario.estimates[0], scenario.samples[0], scenario.noise_var)
        sent = scenario.symbols[0]
        error += np.sum(np.abs(output - reference) ** 2)
        reference_power += np.sum(np.abs(reference) ** 2)
        reference_evm += np.sum(np.abs(reference - sent) ** 2)
        fixed_evm += np.sum(np.abs(output - sent) ** 2)
        symbol_power += np.sum(np.abs(sent) ** 2)
        floor_hits += int(result.floor_hit)

    def share(name):
        total = stats.get(name + "_total", 0)
        return 100.0 * stats.get(name, 0) / total if total else 0.0

    return {
        "error_db": 10 * np.log10(error / reference_power),
        "float_evm_db": 10 * np.log10(reference_evm / symbol_power),
        "fixed_evm_db": 10 * np.log10(fixed_evm / symbol_power),
        "weight_sat": share("weight"),
        "partial_sat": share("partial") if nodes == 1 else
        100.0 * (stats.get("partial", 0) + stats.get("chain", 0))
        / (stats["partial_total"] + stats["chain_total"]),
        "floor_slots": floor_hits,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Accuracy of the fixed-point chain against float64 MMSE.")
    parser.add_argument("--groups", type=int, default=300, help="groups for each row")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args(argv)

    rows = [
        (4, 10.0, "qpsk", 10, 10),
        (4, 20.0, "qpsk", 10, 10),
        (4, 30.0, "16qam", 10, 10),
        (16, 20.0, "qpsk", 10, 10),
        (1, 20.0, "qpsk", 5, 10),
    ]
    header = ("nodes", "SNR dB", "symbols", "shifts", "error dB", "float EVM dB",
              "fixed EVM dB", "W sat %", "P sat %", "floor slots")
    lines = []
    for nodes, snr_db, modulation, filter_shift, data_shift in rows:
        figures = measure(nodes, snr_db, args.groups, modulation, filter_shift, data_shift,
                          4096, args.seed)
        lines.append((str(nodes), f"{snr_db:.0f}", modulation.upper(), f"{filter_shift}/{data_shift}",
                      f"{figures['error_db']:.1f}", f"{figures['float_evm_db']:.1f}",
                      f"{figures['fixed_evm_db']:.1f}", f"{figures['weight_sat']:.3f}",
                      f"{figures['partial_sat']:.3f}", str(figures["floor_slots"])))

    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = "+" + "+".join("-" * (w + 2) for w in widths) + "+"
    print(rule)
    print("| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |")
    print(rule.replace("-", "="))
    for row in lines:
        print("| " + " | ".join(cell.ljust(w) for cell, w in zip(row, widths)) + " |")
        print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
