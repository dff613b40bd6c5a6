import pathlib
import shutil
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "readback"

LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.2 5.1 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 4 19.8 4.1 20 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2 1 2.5 19 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 10 20 ;
  END
END blk
END LIBRARY
"""


def run(*words):
    result = subprocess.run([sys.executable, *map(str, words)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def readback(case_flat, case_model, tolerance=5):
    return run("scripts/readback.py", "--flat", *case_flat, "--model", *case_model, "--tolerance", tolerance)


def test_readback_passes_within_the_tolerance():
    status, output = readback([CASES / "flat_SS.raw"], [CASES / "model_SS.raw"])
    assert status == 0, output
    assert "SS      output deq    setup          1.1       2.0        +0.9" in output, output


@pytest.mark.parametrize("model, message", [
    ("model_far.raw", "SS output deq setup: the model's slack 9.0 ps differs from the flat 1.1 ps by +7.9 ps"),
    ("model_truncated.raw", "was not written to the end"),
    ("model_missing.raw", "sections missing: output ring"),
    ("model_untimed.raw", "SS input pcs hold: timed in one session only"),
    ("model_corner.raw", "the model session is of corner FF, the flat one of SS"),
])
def test_readback_fails(model, message):
    status, output = readback([CASES / "flat_SS.raw"], [CASES / model])
    assert status == 1, output
    assert message in output, output


def blk_gds(path, label_layer=(40, 2), supply_shapes=1):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("blk")
    cell.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 10, 20))
    cell.shapes(layout.layer(*label_layer)).insert(db.DText("a", db.DTrans(db.DVector(0.1, 5.05))))
    cell.shapes(layout.layer(50, 2)).insert(db.DText("y", db.DTrans(db.DVector(4.05, 19.9))))
    for index in range(supply_shapes):
        cell.shapes(layout.layer(70, 251)).insert(db.DBox(2, 1, 2.5, 19))
    layout.write(str(path))


def lef_gds(tmp_path, **options):
    (tmp_path / "blk.lef").write_text(LEF)
    blk_gds(tmp_path / "blk.gds", **options)
    return run("scripts/lef_gds.py", "--lef", tmp_path / "blk.lef", "--gds", tmp_path / "blk.gds", "--design", "blk",
               "--layers", "M4:40", "M5:50", "M7:70")


def test_lef_gds_passes(tmp_path):
    status, output = lef_gds(tmp_path)
    assert status == 0, output
    assert "west    M4           1" in output and "north   M5           1" in output, output


def test_lef_gds_fails_on_a_label_on_another_layer(tmp_path):
    status, output = lef_gds(tmp_path, label_layer=(50, 2))
    assert status == 1, output
    assert "pin a: no GDS label on M4 inside its LEF shape" in output, output


def test_lef_gds_fails_on_missing_supply_shapes(tmp_path):
    status, output = lef_gds(tmp_path, supply_shapes=0)
    assert status == 1, output
    assert "1 supply shapes in the LEF, 0 pin shapes on M7 in the GDS" in output, output
