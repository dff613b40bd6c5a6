#!/usr/bin/env python3
"""Fault runs of the testbench: each patch must make its run fail at the named check."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# patch, run, text of the first error
CASES = [
    ("xoff_clear_wins", "register_clamps", "xoff[5] is 0 with"),
    ("pool_clear_wins", "register_clamps", "lines free, pool_xoff 90"),
    ("aligned_only_when_valid", "idle_align", "delivered with status 0, expected 1"),
    ("restart_low_end", "bank_overflow", "starts at line"),
    ("full_grant_answered", "queue_full", "answered, expected no response"),
    ("full_grant_skips_line", "queue_full", "is not among the lines delivered"),
    ("fifo_full_at_11", "queue_full", "deq_ready[6] is 0 before grant 12"),
    ("length_wraps", "line_ends", "length 37, expected 16381"),
    ("length_rule_swap", "line_ends", "length 16381, expected 16373"),
    ("truncated_end_reported", "line_ends", "length 128, expected 160"),
    ("truncation_as_error", "line_ends", "ERRS_8 read 913 and 1, expected 913 and 0"),
    ("timestamp_zero_early", "line_ends", "puts the counter's zero at core cycle 55"),
    ("timestamp_by_slot", "workload", "timestamp 20, expected 19"),
    ("ring_input_not_reset", "ring", "left the node unasked"),
    ("ring_output_not_reset", "ring", "forwarded during a ring reset"),
    ("ring_drop_third", "ring", "left the node unasked"),
]


def run_case(name, test, text, work, period, jobs):
    folder = (work / name).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    shutil.copytree(ROOT / "tb", folder / "tb")
    log = folder / "run.log"
    with open(log, "w") as out:
        if subprocess.run(["patch", "-p1", "-d", str(folder), "-i", str(HERE / f"{name}.patch")],
                          stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            return "patch does not apply"
        design = json.loads((ROOT / "design.json").read_text())
        sources = [str(folder / f) for f in design["files"]]
        sources += [str(folder / "rtl/macros" / f"{m}.sv") for m in design["macros"]]
        sources += [str(folder / f) for f in design["bench"]["files"]]
        build = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                 "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
                 "-j", str(jobs)] + sources
        if subprocess.run(build, stdout=out, stderr=subprocess.STDOUT, cwd=folder).returncode != 0:
            return "build failed"
        try:
            result = subprocess.run([str(folder / "obj" / "bench"), f"+test={test}", f"+period_ns={period}"],
                                    capture_output=True, text=True, cwd=folder, timeout=120)
        except subprocess.TimeoutExpired:
            return "run timed out"
        out.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if "] ERROR " in line]
    if "BENCH FAIL" not in lines:
        return "run passed"
    if not errors or text not in errors[0]:
        return "failed elsewhere: " + (errors[0] if errors else "no error line")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "bench_faults"))
    parser.add_argument("--period", default="0.8333")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    chosen = [case for case in CASES if not args.cases or case[0] in args.cases]
    if not chosen:
        print("no such case")
        return 1
    missed = 0
    for name, test, text in chosen:
        problem = run_case(name, test, text, pathlib.Path(args.work), args.period, args.jobs)
        if problem:
            missed += 1
            print(f"MISSED {name} (+test={test}): {problem}")
        else:
            print(f"caught {name} (+test={test})")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
