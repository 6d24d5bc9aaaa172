#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b")
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(.*?^\s*endmodule\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(
        description="Write copies of the kit's RVT cell models, specify blocks included, under the names of "
                    "the LVT and SLVT cells that a netlist instantiates, so that SDF can time them.")
    parser.add_argument("output")
    parser.add_argument("netlist")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    models = {}
    for path in sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                models[match.group(1)] = match.group(0)
    if not models:
        sys.exit("no RVT cell models in %s" % args.models)

    with open(args.netlist) as handle:
        cells = sorted(set(CELL.findall(handle.read())))
    missing = sorted("%s_ASAP7_75t_%s" % cell for cell in cells if cell[0] not in models)
    if missing:
        sys.exit("no RVT model for: %s" % " ".join(missing))

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for base, vt in cells:
            text = models[base]
            renamed = re.sub(r"\b%s_ASAP7_75t_R\b" % base, "%s_ASAP7_75t_%s" % (base, vt), text, count=1)
            out.write("\n`celldefine\n%s\n`endcelldefine\n" % renamed.strip())
    print("%d LVT and SLVT cells written with the RVT models' timing in %s" % (len(cells), args.output))


if __name__ == "__main__":
    main()
