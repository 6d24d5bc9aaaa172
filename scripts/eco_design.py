"""Write the ECO's design description: the patched tree's design.json with every path under the tree."""
import argparse
import json
import sys
from pathlib import Path


def under(tree, path):
    return f"{tree}/{path}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="patched copy of the checkout, relative to the project's root")
    parser.add_argument("--source", help="folder to read the copy's design.json from (default: the tree)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--runs", nargs="+", metavar="PLUSARGS",
                        help="bench runs in place of the tree's list, one plusargs string each")
    args = parser.parse_args(argv)

    tree = args.tree.rstrip("/")
    source = Path(args.source or tree) / "design.json"
    if not source.is_file():
        print(f"eco_design: no design description at {source}", file=sys.stderr)
        return 1
    design = json.loads(source.read_text())

    for key in ("files", "inc"):
        design[key] = [under(tree, path) for path in design[key]]
    for key in ("spec", "model"):
        design[key] = under(tree, design[key])
    design["flow"]["config"] = under(tree, design["flow"]["config"])
    design["flow"]["sdc"] = [under(tree, path) for path in design["flow"]["sdc"]]

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [under(tree, path) for path in bench[key]]
    if under(tree, "tests/cases") not in bench["data"]:
        print("eco_design: the bench reads no tests/cases folder", file=sys.stderr)
        return 1
    cases = under(tree, "tests/cases/")
    runs = args.runs if args.runs else bench["plusargs"]
    bench["plusargs"] = [f"{entry} +case_root={cases}" for entry in runs]

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
