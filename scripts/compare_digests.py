#!/usr/bin/env python3
"""Compare the descriptor digests that the bench prints, run by run, between two bench folders."""
import argparse
import pathlib
import re
import sys

DIGEST = re.compile(r"descriptor digest ([0-9a-f]{8}), by queue place ([0-9a-f]{8}), over (\d+) descriptors")


def digests(folder):
    runs = {}
    logs = sorted(pathlib.Path(folder).glob("run.*.log"))
    if not logs:
        raise SystemExit(f"compare_digests: no run logs in {folder}")
    for log in logs:
        found = DIGEST.findall(log.read_text(errors="replace"))
        runs[log.name[len("run."):-len(".log")]] = found[-1] if found else None
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="bench folder of the frozen sources")
    parser.add_argument("--patched", required=True, help="bench folder of the patched sources")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = digests(arguments.base)
    patched = digests(arguments.patched)
    lines = []
    failed = 0
    for run in sorted(set(base) | set(patched)):
        left = base.get(run)
        right = patched.get(run)
        if left is None or right is None:
            lines.append(f"FAIL {run}: digest missing ({'base' if left is None else 'patched'})")
            failed += 1
        elif left[1] != right[1] or left[2] != right[2]:
            lines.append(f"FAIL {run}: {left[2]} against {right[2]} descriptors, by queue place {left[1]} against {right[1]}")
            failed += 1
        elif left[0] != right[0]:
            lines.append(f"pass {run}: {left[2]} descriptors equal by queue place ({left[1]}); line numbers differ ({left[0]} against {right[0]})")
        else:
            lines.append(f"pass {run}: {left[2]} descriptors equal ({left[0]})")
    verdict = f"DIGESTS {'FAIL' if failed else 'PASS'}: {len(lines) - failed} of {len(lines)} runs equal"
    text = "\n".join(lines + [verdict]) + "\n"
    pathlib.Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
