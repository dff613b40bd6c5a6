import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "digests"


def compare(patched, tmp_path):
    out = tmp_path / "digests.rpt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_digests.py"), "--base", str(CASES / "base"),
                             "--patched", str(CASES / patched), "--out", str(out)], capture_output=True, text=True)
    return result.returncode, out.read_text() if out.exists() else ""


@pytest.mark.parametrize("patched", ["equal", "moved"])
def test_equal_descriptors_pass(patched, tmp_path):
    status, report = compare(patched, tmp_path)
    assert status == 0
    assert "DIGESTS PASS: 2 of 2 runs equal" in report


def test_other_descriptors_fail(tmp_path):
    status, report = compare("differ", tmp_path)
    assert status == 1
    assert "FAIL test=align_crc" in report


def test_missing_digest_fails(tmp_path):
    status, report = compare("missing", tmp_path)
    assert status == 1
    assert "digest missing (patched)" in report


def test_no_logs_fail(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_digests.py"), "--base", str(tmp_path),
                             "--patched", str(CASES / "equal"), "--out", str(tmp_path / "r")], capture_output=True, text=True)
    assert result.returncode != 0
