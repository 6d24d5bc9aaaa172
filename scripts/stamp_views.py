#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

MARK = "lyonnesse_deq hand-off view"
COMMENTS = {
    ".lib": ("/* ", " */"),
    ".lef": ("# ", ""),
    ".sdc": ("# ", ""),
    ".v": ("// ", ""),
    ".spef": ("// ", ""),
}
EXPECTED = [".lib", ".lef", ".sdc", ".v", ".spef", ".gds"]


def stamp(path, line):
    opening, closing = COMMENTS[os.path.splitext(path)[1]]
    text = opening + line + closing + "\n"
    with open(path) as handle:
        first = handle.readline()
        rest = handle.read()
    if MARK in first:
        first = ""
    with open(path, "w") as handle:
        handle.write(text + first + rest)


def main():
    parser = argparse.ArgumentParser(description="Name the commit and layout in every view, and list them.")
    parser.add_argument("views")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--run", help="the run of the run records that this layout repeats, with its release")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.views) if os.path.splitext(name)[1] in EXPECTED)
    missing = [ext for ext in EXPECTED if not any(name.endswith(ext) for name in names)]
    if missing:
        print("views: no %s file in %s" % (", ".join(missing), args.views))
        return 1

    line = "%s, written by make views from commit %s, layout %s" % (MARK, args.commit, args.layout)
    if args.run:
        line += ", " + args.run
    rows = []
    for name in names:
        path = os.path.join(args.views, name)
        if not name.endswith(".gds"):
            stamp(path, line)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append("%-40s %12d  %s" % (name, os.path.getsize(path), digest.hexdigest()))

    with open(os.path.join(args.views, "MANIFEST.txt"), "w") as handle:
        handle.write(line + "\n\n" + "\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
