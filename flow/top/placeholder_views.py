#!/usr/bin/env python3
import os
import sys

SITE_X, ROW_Y = 0.054, 0.27
M4_PITCH, M5_PITCH = 0.048, 0.048

def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]

LANE = dict(
    name="ofec_lane", width=71.064, height=103.95,
    west=["pay_valid", "pay_restart"] + bus("pay_data", 222),
    east=["row_valid", "row_bstart"] + bus("row_data", 256),
    south=(["clk", "rst_n", "lane_id[0]", "lane_id[1]", "scan_en"] + bus("scan_in", 4) + bus("scan_out", 4)
           + bus("hist_out", 256) + bus("hist_in", 256)),
    north=[],
    outputs=set(["row_valid", "row_bstart"] + bus("row_data", 256) + bus("hist_out", 256) + bus("scan_out", 4)),
)
GEARBOX = dict(
    name="ofec_gearbox", width=56.052, height=103.95,
    west=["beat_valid", "beat_sof"] + bus("beat_data", 1024),
    north=["cfg_enable", "cfg_align", "cfg_relock", "stat_accept", "stat_drop", "stat_slip", "stat_locked"],
    east=["set_valid", "set_restart"] + bus("set_data", 888),
    south=["clk", "rst_n", "scan_en"] + bus("scan_in", 16) + bus("scan_out", 16),
    outputs=set(["set_valid", "set_restart"] + bus("set_data", 888) + bus("scan_out", 16)
                + ["stat_accept", "stat_drop", "stat_slip", "stat_locked"]),
)

# clock to output, or setup at the input, in ps: what each port budget leaves inside the partition
PERIOD, UNCERTAINTY = 941, 28

# The tree inside a partition is budgeted at 285 ps behind the top's taps, and the top's tree balances its
# registers against the partitions' pins plus that insertion.
INSERTION = 285
def inside(budget):
    return PERIOD - UNCERTAINTY - budget

def lane_budget(pin):
    base = pin.split("[")[0]
    return {"row_valid": inside(640), "row_bstart": inside(640), "row_data": inside(640),
            "hist_out": inside(700), "hist_in": inside(700),
            "pay_valid": inside(640), "pay_restart": inside(640), "pay_data": inside(640),
            "rst_n": inside(450), "scan_en": inside(450), "scan_in": 100, "scan_out": 150}.get(base)

def gearbox_budget(pin):
    base = pin.split("[")[0]
    if base.startswith("stat_") or base.startswith("set_"):
        return inside(640)
    return {"beat_valid": inside(450), "beat_sof": inside(450), "beat_data": inside(450),
            "rst_n": inside(450), "scan_en": inside(450), "cfg_enable": inside(450),
            "cfg_align": inside(450), "cfg_relock": inside(450), "scan_in": 100, "scan_out": 150}.get(base)

def snap(v, step):
    return round(round(v / step) * step, 4)

def spread(pins, length, pitch, margin):
    n = len(pins)
    tracks = int((length - 2 * margin) / pitch)
    step = max(1, tracks // max(n, 1))
    first = margin + (tracks - step * (n - 1)) // 2 * pitch
    return [(p, snap(first + i * step * pitch, pitch) + 0.012) for i, p in enumerate(pins)]

def lef(block, out):
    w, h = block["width"], block["height"]
    lines = [f"VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", f"MACRO {block['name']}",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {block['name']} 0 0 ;", f"  SIZE {w} BY {h} ;",
             "  SYMMETRY X Y ;"]
    straps = []
    pitch = 10.8
    x = 2.0
    while x + 5.4 < w - 1:
        straps.append(("VDD", snap(x, 0.048) + 0.012))
        straps.append(("VSS", snap(x + 5.4, 0.048) + 0.012))
        x += pitch
    blocked = [s[1] for s in straps]

    def free(xs):
        return all(abs(xs - b) > 0.3 for b in blocked)

    def pin(name, layer, rect):
        d = "OUTPUT" if name in block["outputs"] else "INPUT"
        use = "    USE CLOCK ;\n" if name == "clk" else "    USE SIGNAL ;\n"
        return (f"  PIN {name}\n    DIRECTION {d} ;\n{use}    PORT\n      LAYER {layer} ;\n"
                f"        RECT {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;\n    END\n  END {name}")

    body = []
    for name, y in spread(block["west"], h, 2 * M4_PITCH, 1.0):
        body.append(pin(name, "M4", (0, y - 0.012, 0.2, y + 0.012)))
    for name, y in spread(block["east"], h, 2 * M4_PITCH, 1.0):
        body.append(pin(name, "M4", (w - 0.2, y - 0.012, w, y + 0.012)))
    south = block["south"]
    candidates = [snap(1.0 + i * 2 * M5_PITCH, M5_PITCH) + 0.012 for i in range(int((w - 2) / (2 * M5_PITCH)))]
    candidates = [c for c in candidates if free(c)]
    if len(candidates) < len(south):
        sys.exit(f"{block['name']}: {len(south)} south pins, {len(candidates)} places")
    step = len(candidates) / len(south)
    for i, name in enumerate(south):
        x = candidates[int(i * step)]
        body.append(pin(name, "M5", (x - 0.012, 0, x + 0.012, 0.2)))
    if block["north"]:
        for i, name in enumerate(block["north"]):
            x = candidates[int(2 + i * 4)]
            body.append(pin(name, "M5", (x - 0.012, h - 0.2, x + 0.012, h)))
    for net in ("VDD", "VSS"):
        use = "POWER" if net == "VDD" else "GROUND"
        rects = "\n".join(f"      LAYER M5 ;\n        RECT {x - 0.06:.3f} 0.500 {x + 0.06:.3f} {h - 0.5:.3f} ;"
                          for n, x in straps if n == net)
        body.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n{rects}\n    END\n  END {net}")
    lines += body
    obs = ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        obs.append(f"    LAYER {layer} ;\n      RECT 0 0 {w} {h} ;")
    obs.append(f"    LAYER M4 ;\n      RECT 0.3 0.3 {w - 0.3:.3f} {h - 0.3:.3f} ;")
    obs.append(f"    LAYER M5 ;\n      RECT 0.3 0.3 {w - 0.3:.3f} {h - 0.3:.3f} ;")
    obs.append("  END")
    lines += obs
    lines += [f"END {block['name']}", "END LIBRARY", ""]
    open(out, "w").write("\n".join(lines))

def liberty(block, budget, out):
    pins = block["west"] + block["east"] + block["south"] + block["north"]
    buses = {}
    for p in pins:
        if "[" in p:
            base = p.split("[")[0]
            buses.setdefault(base, 0)
            buses[base] = max(buses[base], int(p.split("[")[1][:-1]) + 1)
    text = [f"library ({block['name']}_budget) {{", "  delay_model : table_lookup ;", "  time_unit : \"1ps\" ;",
            "  voltage_unit : \"1V\" ;", "  current_unit : \"1mA\" ;", "  pulling_resistance_unit : \"1kohm\" ;",
            "  leakage_power_unit : \"1nW\" ;", "  capacitive_load_unit (1, ff) ;",
            "  nom_process : 1 ;", "  nom_voltage : 0.63 ;", "  nom_temperature : 100 ;",
            "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
            "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
            "  slew_lower_threshold_pct_rise : 10 ;", "  slew_lower_threshold_pct_fall : 10 ;",
            "  slew_upper_threshold_pct_rise : 90 ;", "  slew_upper_threshold_pct_fall : 90 ;",
            "  slew_derate_from_library : 1 ;", "  default_max_transition : 320 ;",
            "  lu_table_template (load) {", "    variable_1 : total_output_net_capacitance ;",
            "    index_1 (\"1, 50\") ;", "  }"]
    for base, width in buses.items():
        text += [f"  type ({base}_t) {{", "    base_type : array ;", "    data_type : bit ;",
                 f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                 "    downto : true ;", "  }"]
    text += [f"  cell ({block['name']}) {{", "    area : %.3f ;" % (block["width"] * block["height"]),
             "    is_macro_cell : true ;", "    dont_touch : true ;", "    dont_use : true ;",
             "    pin (clk) {", "      direction : input ;", "      clock : true ;", "      capacitance : 5 ;"]
    for role in ("min_clock_tree_path", "max_clock_tree_path"):
        text += ["      timing () {", "        related_pin : \"clk\" ;", f"        timing_type : {role} ;",
                 "        timing_sense : positive_unate ;",
                 f"        cell_rise (scalar) {{ values (\"{INSERTION}\") ; }}",
                 f"        cell_fall (scalar) {{ values (\"{INSERTION}\") ; }}", "      }"]
    text += ["    }"]

    def arcs(p):
        b = budget(p)
        if b is None:
            return ""
        if p in block["outputs"]:
            return (f"      timing () {{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;\n"
                    f"        cell_rise (load) {{ values (\"{b}, {b + 150}\") ; }}\n"
                    f"        cell_fall (load) {{ values (\"{b}, {b + 150}\") ; }}\n"
                    f"        rise_transition (load) {{ values (\"15, 300\") ; }}\n"
                    f"        fall_transition (load) {{ values (\"15, 300\") ; }}\n      }}\n")
        return (f"      timing () {{\n        related_pin : \"clk\" ;\n        timing_type : setup_rising ;\n"
                f"        rise_constraint (scalar) {{ values (\"{b}\") ; }}\n"
                f"        fall_constraint (scalar) {{ values (\"{b}\") ; }}\n      }}\n"
                f"      timing () {{\n        related_pin : \"clk\" ;\n        timing_type : hold_rising ;\n"
                f"        rise_constraint (scalar) {{ values (\"0\") ; }}\n"
                f"        fall_constraint (scalar) {{ values (\"0\") ; }}\n      }}\n")

    done = set()
    for p in pins:
        if p == "clk":
            continue
        d = "output" if p in block["outputs"] else "input"
        cap = "" if d == "output" else "      capacitance : 0.6 ;\n"
        if "[" in p:
            base = p.split("[")[0]
            if base in done:
                continue
            done.add(base)
            members = [q for q in pins if q.split("[")[0] == base]
            text.append(f"    bus ({base}) {{\n      bus_type : {base}_t ;\n      direction : {d} ;\n{cap}")
            for q in members:
                text.append(f"      pin ({q}) {{\n{arcs(q)}      }}")
            text.append("    }")
        else:
            text.append(f"    pin ({p}) {{\n      direction : {d} ;\n{cap}{arcs(p)}    }}")
    text += ["  }", "}", ""]
    open(out, "w").write("\n".join(text))

if __name__ == "__main__":
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for block, budget in ((LANE, lane_budget), (GEARBOX, gearbox_budget)):
        lef(block, f"{folder}/{block['name']}.lef")
        liberty(block, budget, f"{folder}/{block['name']}.lib")
