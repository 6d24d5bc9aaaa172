#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_OUT_GATE = "scan_out_gate_"  # AND with scan_en, open while shifting


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    cells = {}
    loads = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.setdefault(plain(match.group(2)), []).append(plain(match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        name = plain(match.group(2))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases


def read_record(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"clock": words[3], "length": int(words[5]), "members": []})
            else:
                chains[-1]["members"].append(plain(words[0]))
    return chains


def scan_ends(net, inversions, cells, loads, aliases):
    """Scan inputs and scan_out ports that a net reaches through buffers, inverters and the scan-out gates."""
    ends = []
    pending = [(net, inversions)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in aliases.get(net, []):
            if port.startswith("scan_out["):
                ends.append(("port", port, inversions))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                ends.append(("flop", name, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell) or
                                 name.startswith(SCAN_OUT_GATE)) and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if INVERTER.match(cell) else 0)))
    return ends


def trace(index, cells, loads, aliases):
    members = []
    net = "scan_in[%d]" % index
    inversions = 0
    while True:
        ends = scan_ends(net, inversions, cells, loads, aliases)
        if len(ends) != 1:
            return members, inversions, "net %s reaches %d scan ends" % (net, len(ends))
        kind, name, inversions = ends[0]
        if kind == "port":
            if name != "scan_out[%d]" % index:
                return members, inversions, "ends at %s" % name
            return members, inversions, None
        if name in members:
            return members, inversions, "loops at %s" % name
        members.append(name)
        net = cells[name][1].get("QN")
        inversions += 1


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("record", help="chain record of the layout flow")
    parser.add_argument("--plusargs", required=True, help="chain lengths and parities for the testbench")
    args = parser.parse_args()

    cells, loads, aliases = read_netlist(args.netlist)
    record = read_record(args.record)
    failures = 0
    plusargs = ["+chains=%d" % len(record)]
    print("chain clock     length  inverters  parity  trace")
    for index, chain in enumerate(record):
        members, inversions, problem = trace(index, cells, loads, aliases)
        if problem is None and members != chain["members"]:
            first = next((position for position, (traced, recorded)
                          in enumerate(zip(members, chain["members"])) if traced != recorded),
                         min(len(members), len(chain["members"])))
            problem = "differs from the record at flop %d" % first
        if problem is not None:
            failures += 1

        # The testbench takes the recorded length, so a fault in the netlist shows in simulation.
        # Where the trace breaks off, the parity is that of the recorded length.
        parity = inversions % 2 if problem is None else chain["length"] % 2
        plusargs.append("+length%d=%d +parity%d=%d" % (index, chain["length"], index, parity))
        inverters = "%d" % (inversions - len(members)) if problem is None else "-"
        print("%5d %-9s %6d %10s %7d  %s" % (index, chain["clock"], chain["length"], inverters, parity,
                                             problem or "ok"))
    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    print("%d of %d chains traced as recorded" % (len(record) - failures, len(record)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
