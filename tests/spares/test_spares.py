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


def pin_directions():
    """{master: {pin: direction}} of the group's masters, read from the kit's RVT LEF."""
    group = tomllib.loads(GROUP.read_text())
    wanted = {cell["master"] for cell in group["cell"]}
    found, master, pin = {}, None, None
    for line in open(lefs()[0]):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1] if words[1] in wanted else None
        elif master and words[:1] == ["PIN"]:
            pin = words[1]
        elif master and words[:1] == ["DIRECTION"] and words[1] in ("INPUT", "OUTPUT"):
            found.setdefault(master, {})[pin] = words[1]
    assert set(found) == wanted, f"no pins in the LEF for {wanted - set(found)}"
    return found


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


def tie_nets(spares, wiring=None):
    """Net name to its (instance, pin) list: every spare input on its group's low net, each tie on its own net,
    then the changes of the wiring, {(instance, pin): net or None}."""
    directions = pin_directions()
    pins = {}
    for name, master, _, _ in spares:
        group = name.split("_")[1]
        if name.endswith("_tie_low"):
            pins[name, "L"] = f"spare_{group}_low"
        elif name.endswith("_tie_high"):
            pins[name, "H"] = f"spare_{group}_high"
        else:
            for pin, direction in directions[master].items():
                if direction == "INPUT":
                    pins[name, pin] = f"spare_{group}_low"
    pins.update(wiring or {})
    nets = {}
    for (instance, pin), net in pins.items():
        if net is not None:
            nets.setdefault(net, []).append((instance, pin))
    return nets


def escaped(name):
    return name.replace("_", "\\_") if name == "spare_g01_flop1" else name


def write_def(path, spares, regs, broken=False, wiring=None):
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
    components = [line.replace("- spare_g01_flop1 ", f"- {escaped('spare_g01_flop1')} ") for line in components]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + line for line in components]
    lines.append("END COMPONENTS")
    nets = tie_nets(spares, wiring)
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        connections = [f"( {escaped(instance)} {pin} )" for instance, pin in pins]
        # five connections a line, as the DEF writer folds long nets
        folded = ["      " + " ".join(connections[start:start + 5]) for start in range(0, len(connections), 5)]
        lines.append(f"    - {net}\n" + "\n".join(folded) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines += ["END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def run(tmp_path, spares=None, regs=None, plan=PLAN, broken=False, write=True, wiring=None, used=None,
        assume_used=False):
    plan_file = tmp_path / "plan.toml"
    plan_file.write_text(plan)
    def_file = tmp_path / "6_final.def"
    if write:
        write_def(def_file, spare_cells() if spares is None else spares, registers() if regs is None else regs,
                  broken, wiring)
    out = tmp_path / "report" / "spares.txt"
    options = []
    if used is not None:
        used_file = tmp_path / "used_spares.txt"
        used_file.write_text(used)
        options += ["--used", str(used_file)] + (["--assume-used"] if assume_used else [])
    result = subprocess.run([sys.executable, str(SCRIPT), "--plan", str(plan_file), "--group", str(GROUP),
                             "--def", str(def_file), "--lef", *lefs(), "--out", str(out), *options],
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


# a change that uses three spares of g00: an inverter, an AO21 with one input on the high net and one left
# on the low net, and a flip-flop on hclk
CHANGE = {
    ("_00000_", "Y"): "eco_sel",
    ("spare_g00_inv1", "A"): "eco_sel",
    ("spare_g00_inv1", "Y"): "eco_sel_n",
    ("spare_g00_ao21", "A1"): "eco_sel_n",
    ("spare_g00_ao21", "B"): "spare_g00_high",
    ("spare_g00_ao21", "Y"): "eco_next",
    ("spare_g00_flop0", "CLK"): "hclk",
    ("spare_g00_flop0", "D"): "eco_next",
    ("spare_g00_flop0", "QN"): "eco_q_n",
    ("_00001_", "A"): "eco_q_n",
}
USED = """# spares of the change
spare_g00_inv1
spare_g00_ao21   # B on the high net
spare_g00_flop0
"""
# g00 is no longer complete, so the west registers reach g01
WIDE_PLAN = PLAN.replace("reach_um = 40.0", "reach_um = 80.0")


def test_used_spares_pass(tmp_path):
    result, last, _ = run(tmp_path, plan=WIDE_PLAN, wiring=CHANGE, used=USED)
    assert result.returncode == 0
    assert last == f"SPARES PASS {LEVEL}"
    assert f"used  {tmp_path / 'used_spares.txt'}: 3 spares of the groups g00" in result.stdout
    assert value(result.stdout, "spare cells (without ties)") == ("27", "PASS")
    assert value(result.stdout, "used spares, left out of these figures") == ("3", "report")
    assert value(result.stdout, "complete groups") == ("1", "PASS")
    assert value(result.stdout, "groups with a used spare") == ("1", "report")
    assert value(result.stdout, "spares wired but not on the used list") == ("0", "PASS")
    assert value(result.stdout, "listed spares with all inputs still tied low") == ("0", "PASS")
    assert value(result.stdout, "spare inputs on no net") == ("0", "PASS")
    assert value(result.stdout, "share of standard-cell count (%)") == ("1.89", "PASS")
    assert value(result.stdout, "registers") == ("41", "PASS")
    assert value(result.stdout, "used spare flip-flops among the registers") == ("1", "report")
    west = line_of(result.stdout, "west").split()
    assert west[1] == "21" and 40.0 < float(west[2]) <= 80.0 and west[-1] == "(g01)"


def test_assumed_use_gives_the_same_figures(tmp_path):
    wired, _, _ = run(tmp_path, plan=WIDE_PLAN, wiring=CHANGE, used=USED)
    result, last, _ = run(tmp_path, plan=WIDE_PLAN, used=USED, assume_used=True)
    assert result.returncode == 0 and last == f"SPARES PASS {LEVEL}"
    assert value(result.stdout, "listed spares with all inputs still tied low") == ("-", "report")
    figures = [line for line in wired.stdout.splitlines()[5:] if "tied low" not in line]
    assert figures == [line for line in result.stdout.splitlines()[5:] if "tied low" not in line]


def test_unlisted_used_spare_fails(tmp_path):
    used = USED.replace("spare_g00_ao21", "# spare_g00_ao21")
    result, last, _ = run(tmp_path, plan=WIDE_PLAN, wiring=CHANGE, used=used)
    assert result.returncode == 1
    assert value(result.stdout, "spares wired but not on the used list") == ("1", "FAIL")
    assert last == (f"SPARES FAIL {LEVEL}: spares wired but not on the used list: "
                    "spare_g00_ao21 (A1 on eco_sel_n, B on spare_g00_high, Y on eco_next)")


def test_used_spares_without_a_list_fail(tmp_path):
    result, last, _ = run(tmp_path, plan=WIDE_PLAN, wiring=CHANGE)
    assert result.returncode == 1
    assert "spares wired but not on the used list: spare_g00_inv1 (A on eco_sel, Y on eco_sel_n)" in last
    assert "spare_g00_ao21" in last and "spare_g00_flop0 (CLK on hclk, D on eco_next, QN on eco_q_n)" in last


def test_listed_spare_still_tied_low_fails(tmp_path):
    result, last, _ = run(tmp_path, plan=WIDE_PLAN, wiring=CHANGE, used=USED + "spare_g01_nor2\n")
    assert result.returncode == 1
    assert last.startswith(f"SPARES FAIL {LEVEL}: listed spares with all inputs still tied low: spare_g01_nor2; ")


def test_spare_input_on_no_net_fails(tmp_path):
    result, last, _ = run(tmp_path, wiring={("spare_g00_hold", "A"): None, ("spare_g01_xor2", "B"): None})
    assert result.returncode == 1
    assert last == f"SPARES FAIL {LEVEL}: spare inputs on no net: spare_g00_hold/A, spare_g01_xor2/B"


def test_unread_nets_fail(tmp_path):
    def_file = write_def(tmp_path / "6_final.def", spare_cells(), registers())
    text = def_file.read_text()
    declared = re.search(r"^NETS (\d+) ;", text, re.M).group(1)
    def_file.write_text(text.replace(f"NETS {declared} ;", f"NETS {int(declared) + 1} ;"))
    result, last, _ = run(tmp_path, write=False)
    assert result.returncode == 1
    assert last == f"SPARES FAIL {LEVEL}: DEF {def_file}: NETS declares {int(declared) + 1} and {declared} entries were read"

    def_file.write_text(text[:text.index("NETS ")] + "END DESIGN\n")
    result, last, _ = run(tmp_path, write=False)
    assert result.returncode == 1
    assert last == f"SPARES FAIL {LEVEL}: DEF {def_file} has no NETS section"


def test_used_list_naming_no_spare_fails(tmp_path):
    for name in ("spare_g00_tie_low", "spare_g02_inv1", "spare_g00_inv1 spare_g00_ao21"):
        result, last, _ = run(tmp_path, wiring=CHANGE, used=name + "\n")
        assert result.returncode == 1
        assert last.startswith(f"SPARES FAIL {LEVEL}: ")
        assert "not a spare cell of the DEF" in last or "holds more than one name" in last
