#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_models(folder):
    models = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = {}
            for declaration in DIRECTION.finditer(match.group(3)):
                for port in declaration.group(2).split(","):
                    # "output reg QN" declares the port QN
                    words = port.split()
                    if words and words[0] in ("reg", "wire"):
                        words = words[1:]
                    if len(words) != 1:
                        sys.exit("%s: declaration not understood in module %s: %s"
                                 % (path, match.group(1), declaration.group(0).strip()))
                    directions[words[0]] = declaration.group(1)
            models[match.group(1)] = (ports, directions)
    return models


def main():
    parser = argparse.ArgumentParser(
        description="Write RVT-backed models for the LVT and SLVT cells that the sources instantiate.")
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    models = read_models(args.models)
    if not models:
        sys.exit("no cell models in %s" % args.models)

    cells = set()
    for path in args.sources:
        with open(path) as handle:
            for match in CELL.finditer(handle.read()):
                cells.add((match.group(1), match.group(2)))

    # The thresholds share function and pins, so each cell becomes its RVT twin
    missing = sorted("%s_ASAP7_75t_%s" % cell for cell in cells if "%s_ASAP7_75t_R" % cell[0] not in models)
    if missing:
        sys.exit("no RVT model for: %s" % " ".join(missing))

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for base, vt in sorted(cells):
            ports, directions = models["%s_ASAP7_75t_R" % base]
            out.write("\nmodule %s_ASAP7_75t_%s (%s);\n" % (base, vt, ", ".join(ports)))
            for port in ports:
                out.write("  %s %s;\n" % (directions[port], port))
            connections = ", ".join(".%s(%s)" % (port, port) for port in ports)
            out.write("  %s_ASAP7_75t_R u_cell (%s);\n" % (base, connections))
            out.write("endmodule\n")
    print("%d LVT and SLVT cells mapped to RVT models in %s" % (len(cells), args.output))


if __name__ == "__main__":
    main()
