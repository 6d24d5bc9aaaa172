#!/usr/bin/env python3
"""Copies a flat netlist with some output ports of its top turned into plain wires."""
import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()
    opening = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not opening:
        sys.exit(f"drop_ports: no module {top} in {source}")
    start = opening.start()
    header_end = text.index(");", start)
    names = [name.strip() for name in text[opening.end():header_end].split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"drop_ports: not all of {sorted(ports)} are ports of {top}")
    header = f"module {top}(" + ", ".join(kept)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    open(target, "w").write(text[:start] + header + body)


if __name__ == "__main__":
    main()
