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
    status, output = readback([CASES / "flat_func_SS.raw"], [CASES / "model_func_SS.raw"])
    assert status == 0, output
    assert "mode   corner  ports         check         flat     model  difference" in output, output
    assert "func   SS      output deq    setup          1.1       2.0        +0.9" in output, output


def test_readback_pairs_the_sessions_by_mode_and_corner():
    flats = [CASES / "flat_func_SS.raw", CASES / "flat_shift_SS.raw"]
    models = [CASES / "model_shift_SS.raw", CASES / "model_func_SS.raw"]
    status, output = readback(flats, models)
    assert status == 0, output
    lines = output.splitlines()
    for line in ("func   SS      output deq    setup          1.1       2.0        +0.9",
                 "shift  SS      output deq    setup       6471.3    6470.9        -0.4",
                 "shift  SS      input scan    hold          59.5      59.6        +0.1",
                 "shift  SS      output scan   setup       6229.3    6229.3        +0.0"):
        assert line in lines, output
    assert lines.index("func   SS      output ring   hold         300.0     300.0        +0.0") < \
        lines.index("shift  SS      input pcs     setup       6524.1    6524.1        +0.0"), output
    assert lines[-1] == "readback: PASS", output


@pytest.mark.parametrize("model, message", [
    ("model_far.raw", "func SS output deq setup: the model's slack 9.0 ps differs from the flat 1.1 ps by +7.9 ps"),
    ("model_truncated.raw", "was not written to the end"),
    ("model_missing.raw", "sections missing: output ring"),
    ("model_untimed.raw", "func SS input pcs hold: timed in one session only"),
    ("model_corner.raw", "flat_func_SS.raw: no model session of func at SS"),
])
def test_readback_fails(model, message):
    status, output = readback([CASES / "flat_func_SS.raw"], [CASES / model])
    assert status == 1, output
    assert message in output, output


def test_readback_fails_on_a_shift_group(tmp_path):
    model = tmp_path / "model_shift_SS.raw"
    model.write_text((CASES / "model_shift_SS.raw").read_text().replace("output scan 6229.30 221.90",
                                                                         "output scan 6229.30 212.90"))
    status, output = readback([CASES / "flat_shift_SS.raw"], [model])
    assert status == 1, output
    assert "shift SS output scan hold: the model's slack 212.9 ps differs from the flat 221.9 ps by -9.0 ps" in output


@pytest.mark.parametrize("flats, models, edit, message", [
    # a shift flat session paired with the func model of its corner
    (["flat_shift_SS.raw"], ["model_func_SS.raw"], None,
     "{flat} (shift at SS) and {model} (func at SS) are of different modes"),
    (["flat_func_SS.raw"], ["model_func_SS.raw"], ("mode func\n", ""), "model_func_SS.raw: sections missing: mode"),
    (["flat_func_SS.raw"], ["model_func_SS.raw"], ("mode func\n", "mode scan\n"), "mode scan is neither func nor shift"),
    (["flat_shift_SS.raw"], ["model_shift_SS.raw"], ("ilrx_shift_SS.sdc", "ilrx_func_SS.sdc"),
     "the constraints build/views/ilrx_func_SS.sdc are not those of shift at SS"),
    (["flat_shift_SS.raw"], ["model_shift_SS.raw"], ("group input scan 1459.30 59.60\n", ""),
     "model_shift_SS.raw: sections missing: input scan"),
    (["flat_func_SS.raw"], ["model_func_SS.raw"], ("end\n", "group output scan 800.00 none\nend\n"),
     "model_func_SS.raw: output scan is no port group of func mode"),
    (["flat_shift_SS.raw", "flat_shift_SS.raw"], ["model_shift_SS.raw"], None, "a second flat session of shift at SS"),
    (["flat_func_SS.raw"], ["model_func_SS.raw", "model_shift_SS.raw"], None,
     "model_shift_SS.raw: no flat session of shift at SS"),
])
def test_readback_cannot_run(tmp_path, flats, models, edit, message):
    flats = [CASES / name for name in flats]
    models = [CASES / name for name in models]
    if edit:
        text = models[0].read_text()
        assert edit[0] in text
        models[0] = tmp_path / models[0].name
        models[0].write_text(text.replace(*edit))
    status, output = readback(flats, models)
    assert status == 1, output
    assert message.format(flat=flats[0], model=models[0]) in output, output
    assert "readback: FAIL: cannot run: " in output, output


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
