"""The DRC coverage count of a change's boxes on a made-up 40 x 30 um die, a grid of 4 x 3 windows of 10 um,
with window clips written as the sign-off's DRC leaves them."""

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "spares" / "drc_windows.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

LEF = """VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx1_ASAP7_75t_R
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN spare_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 2 ;
    - spare_g00_inv1 INVx1_ASAP7_75t_R + PLACED ( 12096 12150 ) N ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 31000 21060 ) N ;
END COMPONENTS
END DESIGN
"""

# V1 per clip: a tile's own V1, cut a little outside it, or none (a clip over the mesh)
DRAWS = {
    "whole": [(0.2, 0.3, 9.8, 9.7), (9.6, 9.5, 20.4, 20.3)],
    "seed1": [(20.1, 0.4, 29.9, 9.9), None],
}

# c00r00 and c01r01 lie in windows of the whole run and c02r00 in one of seed1; c01r00 and c03r02 in none
BOXES = """# made-up change
added M2 1.0 1.0 3.0 1.2
removed V1 12.0 12.0 12.1 12.1
cell spare_g00_inv1 12.096 12.15 12.312 12.42
added M3 22.0 5.0 24.0 5.2
"""
UNCHECKED = """added M4 35.0 25.0 36.0 26.0   # c03r02 only
added M2 19.9 9.0 20.1 9.2       # c01r00 and c02r00
"""


def write_draws(tmp_path):
    options = []
    for draw, clips in DRAWS.items():
        folder = tmp_path / draw / "drc"
        options += ["--draw", f"{draw}={folder}"]
        if folder.exists():
            continue
        folder.mkdir(parents=True)
        for number, cut in enumerate(clips):
            layout = db.Layout()
            layout.dbu = 0.00025
            top = layout.create_cell("spare_test")
            top.shapes(layout.layer(19, 0)).insert(db.DBox(0.0, 0.0, 40.0, 30.0))
            if cut:
                top.shapes(layout.layer(21, 0)).insert(db.DBox(*cut))
            layout.write(str(folder / f"window{number}.gds"))
    return options


def run(tmp_path, boxes):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "final.def").write_text(DEF)
    box_file = tmp_path / "changed_shapes.txt"
    box_file.write_text(boxes)
    out = tmp_path / "coverage.txt"
    result = subprocess.run([PYTHON, str(SCRIPT), "--def", str(tmp_path / "final.def"), "--boxes", str(box_file),
                             *write_draws(tmp_path), "--out", str(out), str(tmp_path / "cells.lef")],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result, out


def window(stdout, name):
    """The window's line and the line of its boxes."""
    lines = stdout.splitlines()
    for number, line in enumerate(lines):
        if line.startswith(name + " "):
            return line, lines[number + 1]
    raise AssertionError(f"the report has no line for {name}")


def test_checked_boxes_pass(tmp_path):
    result, out = run(tmp_path, BOXES)
    assert result.returncode == 0
    assert out.read_text() == result.stdout
    line, boxes = window(result.stdout, "c00r00")
    assert line.endswith(" whole") and boxes.split() == ["boxes:", "added", "M2", "x1"]
    line, boxes = window(result.stdout, "c01r01")
    assert line.endswith(" whole") and boxes.strip() == "boxes: removed V1 x1, cell spare_g00_inv1"
    line, boxes = window(result.stdout, "c02r00")
    assert line.endswith(" seed1") and boxes.strip() == "boxes: added M3 x1"
    assert result.stdout.splitlines()[-1].startswith(
        "3 of 3 windows that the 4 boxes (2 added, 1 removed, 1 cell) touch were checked, from 2 draws of 4 "
        "windows, 1 of them with no V1")


def test_box_in_an_unchecked_window_fails(tmp_path):
    result, _ = run(tmp_path, BOXES + UNCHECKED)
    assert result.returncode == 1
    assert window(result.stdout, "c03r02")[0].endswith(" none")
    assert window(result.stdout, "c01r00")[0].endswith(" none")
    assert window(result.stdout, "c02r00")[1].strip() == "boxes: added M2 x1, added M3 x1"
    lines = result.stdout.splitlines()
    assert lines[-2].startswith("3 of 5 windows that the 6 boxes")
    assert lines[-1] == "unchecked: c01r00 c03r02"


def test_bad_box_files_fail(tmp_path):
    bad = {
        "moved M2 1 1 2 2": "is not KIND LAYER X0 Y0 X1 Y1",
        "added M2 1 1 2": "is not KIND LAYER X0 Y0 X1 Y1",
        "added M2 1 1 2 x": "not a number",
        "added M2 3 1 2 2": "X0 > X1",
        "added M2 39 29 41 30": "outside the die",
        "cell spare_g00_inv3 12 12 13 13": "which the DEF does not hold",
        "cell spare_g00_inv1 1 1 2 2": "outside its box",
        "# nothing": "holds no box",
    }
    for line, message in bad.items():
        result, _ = run(tmp_path, line + "\n")
        assert result.returncode == 1, line
        assert message in result.stderr, line


def test_missing_draw_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "final.def").write_text(DEF)
    (tmp_path / "changed_shapes.txt").write_text(BOXES)
    result = subprocess.run([PYTHON, str(SCRIPT), "--def", str(tmp_path / "final.def"), "--boxes",
                             str(tmp_path / "changed_shapes.txt"), "--draw", f"whole={tmp_path / 'none'}",
                             "--out", str(tmp_path / "coverage.txt"), str(tmp_path / "cells.lef")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1
    assert "no window clips in" in result.stderr
