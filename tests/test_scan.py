import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan"

sys.path.insert(0, str(ROOT / "scripts"))
import scan_chains  # noqa: E402


def run(*words):
    result = subprocess.run([sys.executable, *map(str, words)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def trace(netlist, chains=2, *extra):
    return run("scripts/scan_chains.py", "--netlist", netlist, "--chains", chains, *extra)


def test_good_netlist_is_traced(tmp_path):
    status, output = trace(CASES / "good.v", 2, "--stitch-report", CASES / "good_chains.rpt",
                           "--json", tmp_path / "chains.json", "--include", tmp_path / "chains.svh")
    assert status == 0, output
    assert "scan_chains: PASS: 2 chains, 5 scan flops" in output
    chains = json.loads((tmp_path / "chains.json").read_text())["chains"]
    first, second = chains
    assert (first["length"], first["falling"], first["buffers"], first["inverters"]) == (3, 1, 2, 1)
    assert (first["parity"], first["lag"], first["head"], first["tail"]) == (0, 2, "f0", "f2")
    assert (second["length"], second["latches"], second["parity"], second["lag"]) == (2, 1, 0, 2)
    assert second["head"] == "u_a.q[0]$_DFF_P_"
    include = (tmp_path / "chains.svh").read_text()
    assert "localparam int SCAN_CYCLES = 66;" in include
    assert "localparam int SCAN_LAG [SCAN_CHAINS] = '{2, 2};" in include


BAD_CASES = [
    ("tied.v", 2, None, "chain 0 stops after f1: it reaches no scan input and no scan_out"),
    ("tied.v", 2, None, "1 scan flop is on no chain: f2"),
    ("swapped.v", 2, None, "1 scan flop is on no chain: f1"),
    ("fork.v", 2, None, "chain 0 forks after f0 into f1, g1_reg"),
    ("crossed.v", 2, None, "chain 0 reaches scan_out[1], not scan_out[0]"),
    ("procedural.v", 2, None, "cannot run: line 66: unexpected character '@'"),
    ("good.v", 16, None, "2 scan_in and 2 scan_out bits, 16 chains expected"),
    ("good.v", 2, "bad_chains.rpt", "chain 0 length is 3, the stitch report gives 4"),
    ("good.v", 2, "bad_chains.rpt", "chain 1 tail is g1_reg, the stitch report gives f1"),
    ("good.v", 2, "missing.rpt", "cannot run: stitch report"),
    ("missing.v", 2, None, "cannot run: netlist"),
]


@pytest.mark.parametrize("case, chains, report, message", BAD_CASES)
def test_tracer_fails(case, chains, report, message):
    extra = ["--stitch-report", CASES / report] if report else []
    status, output = trace(CASES / case, chains, *extra)
    assert status == 1, output
    assert message in output, output
    assert "FAIL" in output, output


def test_stitch_report_that_is_not_read(tmp_path):
    report = tmp_path / "chains.rpt"
    report.write_text("chain 0 core_clk 3 fall f0 f2\nchains: 2\n")
    status, output = trace(CASES / "good.v", 2, "--stitch-report", report)
    assert status == 1, output
    assert "stitch report line 2 is not read" in output, output


@pytest.mark.parametrize("timings, lag", [
    ([], 0),
    (["rise"], 1),
    (["rise"] * 5, 5),
    (["fall", "rise", "rise"], 2),
    (["fall", "fall"], 1),
    (["rise", "fall"], 1),
    (["rise", "low", "rise"], 2),
    (["rise", "high", "rise"], 2),
    (["fall", "low", "rise"], 1),
])
def test_shift_lag(timings, lag):
    assert scan_chains.shift_lag(timings) == lag


def test_cell_models_map_flavours(tmp_path):
    output_file = tmp_path / "flavours.v"
    status, output = run("tests/scan/cell_models.py", "--netlist", CASES / "cells.v",
                         "--models", CASES / "models.v", "-o", output_file)
    assert status == 0, output
    text = output_file.read_text()
    assert "module BUFx2_ASAP7_75t_L (Y, A);" in text
    assert "BUFx2_ASAP7_75t_R rvt (.Y(Y), .A(A));" in text
    assert "module INVx1_ASAP7_75t_SL (Y, A);" in text
    assert "module TAPCELL_ASAP7_75t_L;" in text
    assert "module BUFx2_ASAP7_75t_R" not in text


def test_cell_models_fail_without_a_model(tmp_path):
    status, output = run("tests/scan/cell_models.py", "--netlist", CASES / "no_models.v",
                         "--models", CASES / "models.v", "-o", tmp_path / "flavours.v")
    assert status == 1, output
    assert "no model for NAND2xp5_ASAP7_75t_L" in output, output


def test_planted_enable_fault_passes_the_trace(tmp_path):
    netlist = tmp_path / "enable.v"
    status, output = run("tests/scan/plant_fault.py", "--netlist", CASES / "good.v", "--chains", 2,
                         "--chain", 0, "--kind", "enable", "-o", netlist)
    assert status == 0, output
    assert "SE of f1, flop 2 of chain 0, tied low" in output
    assert netlist.read_text().count(".SE(1'b0)") == 1
    status, output = trace(netlist, 2)
    assert status == 0, output


def test_planted_swap_fails_the_trace(tmp_path):
    netlist = tmp_path / "swap.v"
    status, output = run("tests/scan/plant_fault.py", "--netlist", CASES / "good.v", "--chains", 2,
                         "--chain", 0, "--kind", "swap", "-o", netlist)
    assert status == 0, output
    status, output = trace(netlist, 2, "--stitch-report", CASES / "good_chains.rpt")
    assert status == 1, output
    assert "chain 0 length is 2, the stitch report gives 3" in output, output
    assert "1 scan flop is on no chain: f1" in output, output
