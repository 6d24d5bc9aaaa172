"""Make one folder hold exactly the files of another, rewriting only files whose content differs."""
import argparse
import filecmp
import shutil
import sys
from pathlib import Path


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args(argv)

    if not args.source.is_dir():
        print(f"sync_tree: no folder {args.source}", file=sys.stderr)
        return 1
    args.target.mkdir(parents=True, exist_ok=True)
    wanted = {path.relative_to(args.source) for path in args.source.rglob("*") if path.is_file()}
    present = {path.relative_to(args.target) for path in args.target.rglob("*") if path.is_file()}

    written = 0
    for name in sorted(wanted):
        source = args.source / name
        target = args.target / name
        if target.is_file() and filecmp.cmp(source, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        written += 1
    for name in sorted(present - wanted):
        (args.target / name).unlink()
    print(f"sync_tree: {written} files written, {len(present - wanted)} removed, {len(wanted)} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
