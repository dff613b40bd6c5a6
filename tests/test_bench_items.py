import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "bench"


def run(*words):
    result = subprocess.run([sys.executable, "scripts/bench_items.py", *map(str, words)], cwd=ROOT,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_expected_status_passes():
    assert run(CASES / "report.json", "pass", "alpha")[0] == 0
    assert run(CASES / "report.json", "fail", "beta")[0] == 0


@pytest.mark.parametrize("report, status, test, message", [
    ("report.json", "pass", "beta", "beta: fail, expected pass"),
    ("report.json", "fail", "alpha", "alpha: pass, expected fail"),
    ("report.json", "pass", "gamma", "gamma: no bench run of this test alone"),
    ("no_bench.json", "pass", "alpha", "no bench check"),
])
def test_wrong_status_fails(report, status, test, message):
    code, output = run(CASES / report, status, test)
    assert code == 1 and message in output


def test_missing_report_fails():
    assert run(CASES / "missing.json", "pass", "alpha")[0] != 0
