#!/usr/bin/env python3
import argparse
import re
import sys

from trace_chains import plain, read_netlist, read_record


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one scan flop of a chain bypassed: the next flop's SI is moved onto its SI net.")
    parser.add_argument("netlist")
    parser.add_argument("record")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--flop", type=int, default=600)
    args = parser.parse_args()

    cells, _, _ = read_netlist(args.netlist)
    members = read_record(args.record)[args.chain]["members"]
    bypassed = members[args.flop]
    moved = members[args.flop + 1]
    net = cells[bypassed][1]["SI"]

    pattern = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(")
    inside = False
    changed = 0
    with open(args.netlist) as source, open(args.output, "w") as out:
        for line in source:
            match = pattern.match(line)
            if match:
                inside = plain(match.group(1)) == moved
            if inside and ".SI(" in line:
                replacement = ".SI(%s)" % verilog_name(net)
                line, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda match: replacement, line)
                changed += count
                inside = False
            out.write(line)
    if changed != 1:
        sys.exit("SI of %s not found" % moved)
    print("chain %d: SI of %s moved to net %s, bypassing %s" % (args.chain, moved, net, bypassed))


if __name__ == "__main__":
    main()
