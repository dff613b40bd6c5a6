#!/usr/bin/env python3
"""Check the status of chosen bench runs in a sign-off report.

Usage: bench_items.py REPORT.json STATUS TEST...

Each TEST names a bench run `run/test=TEST` of the bench check in REPORT.json (written by the
sign-off command's bench check); the script fails unless every one is there with STATUS
(pass or fail). A missing report, bench check or run fails too.
"""
import json
import sys


def main(argv):
    if len(argv) < 4 or argv[2] not in ("pass", "fail"):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    report, wanted, tests = argv[1], argv[2], argv[3:]
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    if isinstance(checks, dict):
        bench = checks.get("bench")
    else:
        bench = next((c for c in checks if c.get("name") == "bench"), None)
    if bench is None:
        print(f"{report}: no bench check")
        return 1
    status = {item["name"]: item["status"] for item in bench.get("items", [])}
    wrong = 0
    for test in tests:
        found = status.get(f"run/test={test}")
        if found is None:
            print(f"{test}: no bench run of this test alone in {report}")
            wrong += 1
        elif found != wanted:
            print(f"{test}: {found}, expected {wanted}")
            wrong += 1
        else:
            print(f"{test}: {found}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
