#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit, from the instance paths that synthesis keeps."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MACROS = ("fakeram", "fakeregfile")


def kind(cell):
    if cell.startswith(MACROS):
        return "macro"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "register"
    return "logic"


def unit_of(name, depth):
    parts = re.split(r"[./]", name.lstrip("\\"))
    units = [part for part in parts[:-1] if part.startswith("u_")][:depth]
    return ".".join(units) if units else "(top)"


def main():
    netlist = sys.argv[1]
    counts = collections.defaultdict(collections.Counter)
    threshold = collections.Counter()
    for line in open(netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name = match.groups()
        if "_ASAP7_75t_" not in cell and not cell.startswith(MACROS):
            continue
        which = kind(cell)
        for depth in (1, 2):
            unit = unit_of(name, depth)
            if depth == 2 and not unit.startswith("u_core."):
                continue
            counts[unit][which] += 1
        if which != "macro":
            threshold[cell.rsplit("_", 1)[1]] += 1

    # UNITS
    columns = ("logic", "register", "buffer", "tie", "macro")
    print(f"{'unit':28s} {'counted':>8s} " + " ".join(f"{c:>8s}" for c in columns))
    total = collections.Counter()
    for unit in sorted(counts):
        row = counts[unit]
        counted = row["logic"] + row["register"]
        print(f"{unit:28s} {counted:8d} " + " ".join(f"{row[c]:8d}" for c in columns))
        if "." not in unit:
            total.update(row)
    counted = total["logic"] + total["register"]
    print(f"{'total':28s} {counted:8d} " + " ".join(f"{total[c]:8d}" for c in columns))
    print("counted: logic cells and registers, buffers and ties aside")

    # THRESHOLDS
    cells = sum(threshold.values())
    for flavour, number in sorted(threshold.items()):
        print(f"threshold {flavour:5s} {number:8d} {100.0 * number / cells:6.1f}%")


if __name__ == "__main__":
    main()
