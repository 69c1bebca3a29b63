import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[1] / "flow" / "check_floorplan.py"

LEF = """
MACRO SDFHx1_T
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN QN
    DIRECTION OUTPUT ;
  END QN
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
  END CLK
END SDFHx1_T
MACRO BUFx2_T
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_T
MACRO RAM_T
  CLASS BLOCK ;
  SIZE 4.0 BY 2.0 ;
END RAM_T
"""

TARGETS = """
pin_tolerance_um = 0.5
[outline]
utilization_min = 0.01
utilization_max = 0.90
[[pins]]
ports = ["data_in"]
side = "west"
[[pins]]
ports = ["clk", "scan_*"]
side = "south"
[[macros]]
master = "RAM_T"
count = 1
orientations = ["R0", "MY"]
edge = "south"
edge_distance_um = 0.0
keepout_um = 0.5
[scan]
chains = 1
max_flops = 2
flop_pattern = "^SDF"
plain_flop_pattern = "^DFF"
[routing]
pin_layers = ["M4", "M5"]
"""


def design(ram_orientation="N", data_side_x=0, flops=2):
    components = [f"- ram RAM_T + PLACED ( 1000 1000 ) {ram_orientation} ;",
                  "- buffer BUFx2_T + PLACED ( 9000 9000 ) N ;"]
    nets = ["- clk ( PIN clk ) " + " ".join(f"( f{index} CLK )" for index in range(flops)) + " ;",
            "- chain_0 ( PIN scan_in ) ( f0 SI ) ;"]
    for index in range(flops):
        components.append(f"- f{index} SDFHx1_T + PLACED ( {2000 + 2000 * index} 6000 ) N ;")
        target = f"( f{index + 1} SI )" if index + 1 < flops else "( buffer A )"
        nets.append(f"- link_{index} ( f{index} QN ) {target} ;")
    nets.append("- chain_end ( buffer Y ) ( PIN scan_out ) ;")
    pins = [
        f"- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( {data_side_x} 10000 ) N ;",
        "- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( 0 0 ) ( 10 10 ) + PLACED ( 5000 0 ) N ;",
        "- scan_in + NET chain_0 + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( 0 0 ) ( 10 10 ) + PLACED ( 6000 0 ) N ;",
        "- scan_out + NET chain_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( 0 0 ) ( 10 10 ) + PLACED ( 7000 0 ) N ;",
    ]
    rows = "\n".join(f"ROW row_{index} site 1000 {1000 + 270 * index} N DO 370 BY 1 STEP 54 0 ;" for index in range(60))
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 22000 20000 ) ;", rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def run(tmp_path, text):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "targets.toml").write_text(TARGETS)
    (tmp_path / "placed.def").write_text(text)
    return subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "placed.def"),
                           "--lef", str(tmp_path / "cells.lef"), "--targets", str(tmp_path / "targets.toml")],
                          capture_output=True, text=True)


def test_good_design_passes(tmp_path):
    result = run(tmp_path, design())
    assert result.returncode == 0, result.stdout
    assert "FLOORPLAN PASS" in result.stdout


def test_rotated_macro_fails(tmp_path):
    result = run(tmp_path, design(ram_orientation="S"))
    assert result.returncode == 1
    assert "orientation S" in result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    result = run(tmp_path, design(data_side_x=22000))
    assert result.returncode == 1
    assert "pin data_in on east" in result.stdout


def test_long_chain_fails(tmp_path):
    result = run(tmp_path, design(flops=3))
    assert result.returncode == 1
    assert "3 flip-flops, more than 2" in result.stdout


def test_unreadable_def_is_an_error(tmp_path):
    result = run(tmp_path, "VERSION 5.8 ;\n")
    assert result.returncode == 2
