"""The spare figures script on a small synthetic layout: a good layout passes, and each bad one fails for
its own reason."""

import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "signoff" / "spares" / "spares.py"
GROUP = ROOT / "flow" / "spares" / "group.toml"

LEVEL = "spare_test"
UNITS = 1000
DIE = (140.0, 30.0)
ROW = 0.27
SITE = 0.054
LOGIC = ("INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R",
         "AO21x1_ASAP7_75t_R", "XOR2x2_ASAP7_75t_R")
# group corners: g00 in the west region, g01 in the east region
GROUP_AT = {"g00": (10.0, 10.8), "g01": (56.0, 10.8)}

PLAN = f"""
level = "{LEVEL}"
groups = 2

[[region]]
name = "west"
box = [0.0, 0.0, 40.0, 30.0]
reach_um = 40.0

[[region]]
name = "east"
box = [[40.0, 0.0, 80.0, 30.0], [80.0, 0.0, 120.0, 30.0]]
reach_um = 40.0

[[keep_out]]
name = "north band"
box = [0.0, 27.0, 140.0, 30.0]
"""


def lefs():
    """The kit's RVT cells and the register file macro; a missing kit fails the test, it is never skipped."""
    home = os.environ.get("FLOW_HOME")
    assert home, "FLOW_HOME is not set, so the kit's LEF files cannot be found"
    folder = Path(home) / "platforms" / "asap7" / "lef"
    found = [folder / "asap7sc7p5t_28_R_1x_220121a.lef", folder / "fakeregfile_128x64.lef"]
    for path in found:
        assert path.is_file(), f"{path} is missing"
    return [str(path) for path in found]


def dbu(value):
    return round(value * UNITS)


def spare_cells(drop=(), move=None):
    """(name, master, x, y) of the two groups, in two rows from each group's corner."""
    group = tomllib.loads(GROUP.read_text())
    kinds = [(cell["name"], cell["master"]) for cell in group["cell"]]
    kinds += [("tie_low", group["tie_low"]), ("tie_high", group["tie_high"])]
    cells = []
    for group_id, (x0, y0) in GROUP_AT.items():
        for number, (kind, master) in enumerate(kinds):
            name = f"spare_{group_id}_{kind}"
            if name in drop:
                continue
            x = x0 + (number % 9) * 1.512
            y = y0 + (number // 9) * ROW
            if move and name in move:
                x, y = move[name]
            cells.append((name, master, x, y))
    return cells


def registers(extra=()):
    """Registers on a grid over both regions, with escaped bus names as the flow writes them."""
    cells = []
    for column in range(10):
        for row in range(4):
            name = f"data_q\\[{column * 4 + row}\\]"
            cells.append((name, "SDFHx1_ASAP7_75t_R", 2.0 + column * 8.5, 2.16 + row * 6.48))
    return cells + list(extra)


def write_def(path, spares, regs, broken=False):
    rows = int(DIE[1] / ROW)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {LEVEL} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    for number in range(rows):
        orient = "FS" if number % 2 else "N"
        lines.append(f"ROW ROW_{number} asap7sc7p5t 0 {dbu(number * ROW)} {orient} DO {int(DIE[0] / SITE)} "
                     f"BY 1 STEP {dbu(SITE)} 0 ;")
    components = []
    for number in range(rows):
        orient = "FS" if number % 2 else "N"
        components.append(f"- TAP_{number} TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 {dbu(number * ROW)} ) "
                          f"{orient} ;")
    components.append("- u_rf fakeregfile_128x64 + FIXED ( 128000 0 ) N ;")
    # 1,600 logic cells: 2 groups of 17 cells are 2.0 % of the 1,640 released standard cells
    for number in range(1600):
        x, y = 1.0 + (number % 80) * 1.2, (1 + number // 80) * ROW
        components.append(f"- _{number:05d}_ {LOGIC[number % len(LOGIC)]} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for number in range(300):
        x, y = 1.0 + (number % 60) * 1.5, (40 + number // 60) * ROW
        components.append(f"- FILLER_{number} FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for name, master, x, y in regs + spares:
        components.append(f"- {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    if broken:
        # a component written over two lines, which the DEF reader does not take: the cell must not be lost
        components.append("- _odd_ INVx1_ASAP7_75t_R\n      + PLACED ( 5000 5000 ) N ;")
    # the spare named with escapes, as a DEF writer may give it
    components = [line.replace("- spare_g01_flop1 ", "- spare\\_g01\\_flop1 ") for line in components]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + line for line in components]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def run(tmp_path, spares=None, regs=None, plan=PLAN, broken=False, write=True):
    plan_file = tmp_path / "plan.toml"
    plan_file.write_text(plan)
    def_file = tmp_path / "6_final.def"
    if write:
        write_def(def_file, spare_cells() if spares is None else spares, registers() if regs is None else regs,
                  broken)
    out = tmp_path / "report" / "spares.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--plan", str(plan_file), "--group", str(GROUP),
                             "--def", str(def_file), "--lef", *lefs(), "--out", str(out)],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    last = result.stdout.strip().splitlines()[-1]
    return result, last, out


def line_of(stdout, name):
    """The report's line that starts with a figure's or a region's name."""
    for line in stdout.splitlines():
        if line.startswith(name + " "):
            return line
    raise AssertionError(f"the report has no line for {name}")


def value(stdout, name):
    """(value, result) of a figure's line; the report's columns are two or more spaces apart."""
    words = re.split(r"\s{2,}", line_of(stdout, name).strip())
    return words[1], words[-1]


def test_good_layout_passes(tmp_path):
    result, last, out = run(tmp_path)
    assert result.returncode == 0
    assert last == f"SPARES PASS {LEVEL}"
    assert out.read_text() == result.stdout
    assert value(result.stdout, "spare cells (without ties)") == ("30", "PASS")
    assert value(result.stdout, "tie cells") == ("4", "PASS")
    assert value(result.stdout, "complete groups") == ("2", "PASS")
    assert value(result.stdout, "released standard cells")[0] == "1640"
    assert value(result.stdout, "share of standard-cell count (%)") == ("2.07", "PASS")
    assert value(result.stdout, "spare and tie centres inside a keep-out") == ("0", "PASS")
    for region in ("west", "east"):
        words = line_of(result.stdout, region).split()
        assert words[1] == "20" and float(words[2]) <= 40.0 and words[6] == "PASS"


def test_missing_cell_fails(tmp_path):
    result, last, _ = run(tmp_path, spares=spare_cells(drop={"spare_g01_nand2"}))
    assert result.returncode == 1
    assert last.startswith(f"SPARES FAIL {LEVEL}:")
    assert "spare cells 29, planned 30" in last
    assert "complete groups 1, planned 2 (incomplete: g01)" in last
    assert "tie cells" not in last


def test_far_register_fails_the_reach(tmp_path):
    far = ("far_q\\[0\\]", "SDFHx1_ASAP7_75t_R", 115.0, 20.0)
    result, last, _ = run(tmp_path, regs=registers([far]))
    assert result.returncode == 1
    assert "reach of region 'east'" in last
    assert "west" not in last
    assert "far_q[0]" in line_of(result.stdout, "east")


def test_spare_in_keep_out_fails(tmp_path):
    result, last, _ = run(tmp_path, spares=spare_cells(move={"spare_g00_inv3": (20.0, 28.08)}))
    assert result.returncode == 1
    assert "spares inside a keep-out: spare_g00_inv3 in 'north band'" in last
    assert "complete groups" not in last


def test_register_outside_the_regions_fails(tmp_path):
    stray = ("stray_q", "SDFHx1_ASAP7_75t_R", 130.0, 5.0)
    result, last, _ = run(tmp_path, regs=registers([stray]))
    assert result.returncode == 1
    assert "1 registers outside the regions" in last


def test_unparsed_component_fails(tmp_path):
    result, last, _ = run(tmp_path, broken=True)
    assert result.returncode == 1
    assert last.startswith(f"SPARES FAIL {LEVEL}: DEF") and "were read with a placement" in last


def test_missing_def_fails(tmp_path):
    result, last, _ = run(tmp_path, write=False)
    assert result.returncode == 1
    assert last.startswith(f"SPARES FAIL {LEVEL}:") and "is missing" in last


def test_plan_without_regions_fails(tmp_path):
    plan = PLAN.split("[[region]]")[0]
    result, last, _ = run(tmp_path, plan=plan)
    assert result.returncode == 1
    assert last == f"SPARES FAIL {LEVEL}: plan {tmp_path / 'plan.toml'} has no [[region]]"


def test_no_registers_fails(tmp_path):
    result, last, _ = run(tmp_path, regs=[])
    assert result.returncode == 1
    assert "no registers found in the layout" in last
