import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
PATH = (ROOT / "tests" / "cases" / "port" / "deq_data_setup.txt").read_text()
GROUPS = ("outputs", "inputs", "ready_outputs", "ready_inputs")


def paths_file(folder, kind, mode, corner, path=PATH, arrivals=True):
    lines = [f"corner {corner}", f"mode {mode}", f"kind {kind}", "database build/flow/final.odb 1000 1797791587"]
    for check in ("setup", "hold"):
        for group in GROUPS:
            lines += [f"path {check} {group}", path.rstrip(), "end path"]
    if kind == "signoff" and arrivals:
        lines += ["arrival sw_clk port 260.0 280.0", "arrival sw_clk other 250.0 270.0"]
    lines.append("end")
    out = folder / f"{kind}_{mode}_{corner}.paths"
    out.write_text("\n".join(lines) + "\n")
    return out


def run(files, least=None):
    command = [sys.executable, "scripts/port_report.py", "--hold-pattern", "hold[0-9]*", *map(str, files)]
    if least is not None:
        command += ["--least", str(least)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_port_report_splits_the_path(tmp_path):
    status, output = run([paths_file(tmp_path, "signoff", "func", "SS"), paths_file(tmp_path, "view", "func", "SS")])
    assert status == 0, output
    row = next(line for line in output.splitlines() if line.split()[:5] == ["view", "func", "SS", "setup", "outputs"])
    words = row.split()
    # slack, launch clock, external, clock-to-output, hold buffers, logic, wire, port, capture clock, output delay
    assert words[5:15] == ["-5.3", "270.0", "0.0", "69.1", "133.0", "40.0", "0.3", "1.1", "0.0", "-267.8"], row
    assert words[-3] == "3", row
    assert any(line.split()[:6] == ["func", "SS", "sw_clk", "port", "1", "270.0"] for line in output.splitlines()), output


@pytest.mark.parametrize("change, message", [
    (lambda text: text.replace("\nend\n", "\n"), "was not written to the end"),
    (lambda text: text.replace("  69.13  339.15 ^", "  69.13  339.15 ?"), "cannot read"),
    (lambda text: text.replace("path hold inputs\n", "path hold something\n"), "cannot read 'path hold something'"),
    (lambda text: text.replace("slack (VIOLATED)", "slack"), "the path has no slack"),
])
def test_port_report_fails_on_bad_input(tmp_path, change, message):
    good = paths_file(tmp_path, "view", "func", "SS")
    good.write_text(change(good.read_text()))
    status, output = run([good])
    assert status == 1, output
    assert message in output, output


def test_port_report_fails_under_the_least_slack(tmp_path):
    status, output = run([paths_file(tmp_path, "view", "func", "SS")], least=10)
    assert status == 1, output
    assert "func SS setup of the outputs: -5.3 ps, under 10" in output, output
    status, output = run([paths_file(tmp_path, "view", "func", "SS")], least=-10)
    assert status == 0, output


def test_port_report_needs_arrivals_from_signoff(tmp_path):
    status, output = run([paths_file(tmp_path, "signoff", "func", "SS", arrivals=False)])
    assert status == 1, output
    assert "no clock arrivals" in output, output
