#!/usr/bin/env python3

import argparse
import os

KIND_GRAM = 0
KIND_INVERSE = 1
KIND_DATA = 2
ROLE_HEAD = 1


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle
                if line.strip() and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = read_hex(os.path.join(args.case, "config.hex"))
    role, groups, symbols, shifts = config[0], config[1], config[2], config[5]
    fe_count, dn_rx_count, dn_tx_count, slots = config[6], config[8], config[9], config[12]
    # A head node sends its own Gram groups and partials on dn_tx and takes the
    # inverse from dn_rx. Its weights are not visible and are not checked.
    if role != ROLE_HEAD or slots != 1:
        raise SystemExit("needs a head-node case of one slot")

    fe = read_hex(os.path.join(args.case, "fe.hex"))[:fe_count]
    dn_rx = read_hex(os.path.join(args.case, "dn_rx.hex"))[:dn_rx_count]
    dn_tx = read_hex(os.path.join(args.case, "dn_tx.hex"))[:dn_tx_count]
    mask = (1 << 128) - 1

    gram = []
    partials = []
    pending = None
    for beat in dn_tx:
        tuser = (beat >> 128) & 0xFF
        data = beat & mask
        kind = tuser & 3
        if kind == KIND_GRAM:
            gram.append(data & ((1 << 64) - 1))
            gram.append(data >> 64)
        elif kind == KIND_DATA:
            if (tuser >> 3) & 1 == 0:
                pending = data
            else:
                partials.append(pending | (data << 128))

    inverse = []
    for beat in dn_rx:
        data = beat & mask
        exponent = (data >> 96) & 0xFF
        for j in range(4):
            inverse.append((exponent << 24) | ((data >> (24 * j)) & 0xFFFFFF))

    if len(gram) != 36 * groups or len(inverse) != 36 * groups:
        raise SystemExit("unexpected Gram or inverse length")

    os.makedirs(args.out, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    write("fe.hex", [f"{beat:027x}" for beat in fe])
    write("gram.hex", [f"{word:016x}" for word in gram])
    write("inverse.hex", [f"{word:016x}" for word in inverse])
    write("weights.hex", ["0" * 16])
    write("partials.hex", [f"{word:064x}" for word in partials])
    write("config.hex", [f"{value:08x}" for value in
                         (groups, symbols, shifts, len(fe), len(partials), 0)])
    print(f"{args.case}: groups {groups} symbols {symbols} beats {len(fe)} tones {len(partials)}")


if __name__ == "__main__":
    main()
