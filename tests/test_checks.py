import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "layout"

LAYOUT_CASES = [
    ("outline_utilization.def", "outline", "utilization"),
    ("keepouts.def", "keepouts", "stands in the keep-out"),
    ("keepouts.def", "keepouts", "gets no tap"),
    ("pins_side.def", "pins", "port pcs_valid is on the EAST edge, not WEST"),
    ("macros_orientation.def", "macros", "bank 2 (g_bank[2].u_sram.u_macro) is R0"),
    ("chains_edge_order.def", "chains", "chain 0 has a falling-edge flop behind a rising-edge one"),
    ("chains_domains.def", "chains", "chain 3 crosses the domains"),
    ("chains_tail.def", "chains", "chain 5 ends on flop_5, which samples ['sw_clk']"),
    ("scan_enable_fanout.def", "scan_enable", "drives 80 pins, over 64"),
    ("layers.def", "layers", "port deq_grant is on M8, above M7"),
]

TIMING_CASES = [
    ("unconstrained", "check_setup: Warning: There are 1 unconstrained endpoints."),
    ("unmatched", "constraint: [WARNING STA-0366] port 'xof[*]' not found."),
    ("macro", "illegal: outside the core"),
    ("supply", "grid VSS is open"),
    ("truncated", "was not written to the end"),
]


def run(*words):
    result = subprocess.run([sys.executable, *map(str, words)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("case, check, message", LAYOUT_CASES)
def test_layout_check_fails(case, check, message):
    status, output = run("scripts/check_layout.py", "--def", CASES / "def" / case,
                         "--settings", "flow/settings.mk", "--only", check)
    assert status == 1, output
    assert message in output, output


def test_layout_check_cannot_run_without_a_layout(tmp_path):
    status, output = run("scripts/check_layout.py", "--def", tmp_path / "missing.def", "--settings", "flow/settings.mk")
    assert status == 1, output
    assert "cannot run" in output, output


def flow_copy(tmp_path, case):
    flow = tmp_path / "flow"
    shutil.copytree(CASES / "timing" / "good", flow)
    if case:
        shutil.copytree(CASES / "timing" / case, flow, dirs_exist_ok=True)
    return flow


def test_timing_check_passes_on_good_reports(tmp_path):
    status, output = run("scripts/check_timing_setup.py", flow_copy(tmp_path, None))
    assert status == 0, output


@pytest.mark.parametrize("case, message", TIMING_CASES)
def test_timing_check_fails(tmp_path, case, message):
    status, output = run("scripts/check_timing_setup.py", flow_copy(tmp_path, case))
    assert status == 1, output
    assert message in output, output


def test_timing_check_fails_without_reports(tmp_path):
    flow = flow_copy(tmp_path, None)
    (flow / "reports" / "check_setup_shift.rpt").unlink()
    status, output = run("scripts/check_timing_setup.py", flow)
    assert status == 1, output
    assert "is missing" in output, output
