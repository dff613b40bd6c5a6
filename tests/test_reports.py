import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "reports"
CORNERS = ("SS", "TT", "FF")
DATABASE = "build/flow/final.odb"

HOLD_CASES = [
    ("missing_section", "sections missing: hold shift"),
    ("unparsed", "cannot read 'buffer hold104 BUFx2_ASAP7_75t_R 0.0729 clock'"),
    ("truncated", "was not written to the end"),
    ("over_limit", "hold buffers take 9.26% of the standard-cell area, over 8.00%"),
    ("negative_slack", "FF func: worst hold slack -2.3 ps, 4 ends under 0"),
    ("estimate", "parasitics are estimate, not spef as asked"),
    ("unannotated", "12 loaded nets have no parasitics"),
    ("different", "the hold buffers of FF differ from those of SS"),
    ("no_buffers", "no instance matches the hold-buffer pattern"),
    ("rewritten", "the database was written again between the corners"),
]

CLOCK_CASES = [
    ("missing_section", "section missing: no sinks of scan_clk on the ring_clk tree in shift"),
    ("unparsed", "cannot read 'sink func sw_clk sw_clk both"),
    ("truncated", "was not written to the end"),
    ("skew", "FF func sw_clk on the sw_clk tree: skew 93.0 ps over 80"),
    ("insertion", "SS shift scan_clk on the core_clk tree: insertion 352.0 ps over 350"),
    ("unclocked", "1 sinks get no edge of their clock, such as u_write.wdata[0]$_DFF_N_/CLK"),
    ("derated", "section missing: derated skew of scan_clk in shift"),
    ("rewritten", "the database was written again between the corners"),
]

CELL_CASES = [
    ("slvt.def", "SLVT is 41.7% of the instances, over 28%"),
    ("utilization.def", "utilization 71.73% is over 60%"),
    ("flavour.def", "INVx1_PLAIN (inv_l2) has no threshold-voltage suffix"),
    ("master.def", "no LEF for NAND2xp5_ASAP7_75t_L (inv_l1)"),
    ("malformed.def", "cannot read the component 'inv_r3"),
    ("no_components.def", "no units, die area or components"),
    ("missing.def", "No such file or directory"),
]


def run(*words):
    result = subprocess.run([sys.executable, *map(str, words)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def raw_copy(tmp_path, kind, case):
    folder = tmp_path / kind
    shutil.copytree(CASES / kind / "good", folder)
    if case:
        shutil.copytree(CASES / kind / case, folder, dirs_exist_ok=True)
    return [folder / f"{kind}_{corner}.raw" for corner in CORNERS]


def hold_report(raws, parasitics="spef"):
    return run("scripts/hold_report.py", "--parasitics", parasitics, "--database", DATABASE,
               "--area-max", "0.08", *raws)


def clock_report(raws):
    return run("scripts/clock_report.py", "--trees", "core_clk", "sw_clk", "ring_clk", "--parasitics", "spef",
               "--database", DATABASE, "--skew-max", "80", "--insertion-max", "350", *raws)


def cell_report(layout):
    return run("scripts/cell_report.py", "--def", layout, "--lef", CASES / "cells" / "cells.lef",
               "--core-margin", "2.16", "--slvt-max", "0.28", "--utilization-max", "0.60",
               "--utilization-target", "0.53")


def test_hold_report_passes_on_good_reports(tmp_path):
    status, output = hold_report(raw_copy(tmp_path, "hold", None))
    assert status == 0, output
    assert "ports                     2     0.17 um2    0.00%" in output, output


@pytest.mark.parametrize("case, message", HOLD_CASES)
def test_hold_report_fails(tmp_path, case, message):
    status, output = hold_report(raw_copy(tmp_path, "hold", case))
    assert status == 1, output
    assert message in output, output


def test_hold_report_fails_without_a_corner(tmp_path):
    raws = raw_copy(tmp_path, "hold", None)
    raws[1].unlink()
    status, output = hold_report(raws)
    assert status == 1, output
    assert "No such file or directory" in output, output
    status, output = hold_report([raws[0], raws[2]])
    assert status == 1, output
    assert "no report for corner TT" in output, output


def test_clock_report_passes_on_good_reports(tmp_path):
    status, output = clock_report(raw_copy(tmp_path, "clock", None))
    assert status == 0, output
    assert "func   core_clk  core_clk        3        1     300.0      320.5    20.5" in output, output


@pytest.mark.parametrize("case, message", CLOCK_CASES)
def test_clock_report_fails(tmp_path, case, message):
    status, output = clock_report(raw_copy(tmp_path, "clock", case))
    assert status == 1, output
    assert message in output, output


def test_clock_report_fails_without_a_corner(tmp_path):
    raws = raw_copy(tmp_path, "clock", None)
    raws[2].unlink()
    status, output = clock_report(raws)
    assert status == 1, output
    assert "No such file or directory" in output, output


def test_cell_report_passes_on_a_good_layout():
    status, output = cell_report(CASES / "cells" / "good.def")
    assert status == 0, output
    assert "SLVT               1     8.3%" in output, output
    assert "utilization 25.82%" in output, output


@pytest.mark.parametrize("case, message", CELL_CASES)
def test_cell_report_fails(case, message):
    status, output = cell_report(CASES / "cells" / case)
    assert status == 1, output
    assert message in output, output
