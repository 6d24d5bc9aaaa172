"""Hold a bench report to an expected outcome: the named runs fail and every other run passes."""
import argparse
import json
import sys
from pathlib import Path


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report.json of a bench check")
    parser.add_argument("--fail", action="append", default=[], metavar="TEST",
                        help="a +test= value whose run must fail (repeat for more)")
    args = parser.parse_args(argv)

    if not args.report.is_file():
        print(f"expect_bench: no report at {args.report}")
        return 1
    report = json.loads(args.report.read_text())
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        print("expect_bench: the report holds no bench check")
        return 1
    runs = {item["name"][len("run/"):]: item for item in bench["items"] if item["name"].startswith("run/")}
    if not runs:
        print("expect_bench: the bench check lists no run")
        return 1

    # The sign-off command names a run after its plusargs, with ':' and '/' as '_'.
    def plain(test):
        return test.replace(":", "_").replace("/", "_")

    def test_of(run):
        return plain(run.split(",")[0].removeprefix("test="))

    args.fail = [plain(test) for test in args.fail]

    status = 0
    for wanted in args.fail:
        if not any(test_of(run) == wanted for run in runs):
            print(f"MISSING {wanted}: no run of this test in the report")
            status = 1
    for run, item in sorted(runs.items()):
        expected = "fail" if test_of(run) in args.fail else "pass"
        verdict = "OK" if item["status"] == expected else "UNEXPECTED"
        if verdict != "OK":
            status = 1
        print(f"{verdict:10s} {item['status']:5s} (expected {expected}) {run}: {item.get('text', '')[:160]}")
    print("expect_bench:", "PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
