#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = [LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [LEF / "fakeregfile_128x64.lef"]
PARTITIONS = {"u_gearbox": "ofec_gearbox", "u_lane0": "ofec_lane", "u_lane1": "ofec_lane", "u_lane2": "ofec_lane",
              "u_lane3": "ofec_lane"}
LANES = [name for name, level in PARTITIONS.items() if level == "ofec_lane"]
# cells that are no logic: fill, decap, well taps and end caps
PHYSICAL = {"SPACER", "WELLTAP", "ENDCAP"}


class Missing(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.exists():
        raise Missing(f"{path} is missing")
    return path


def masters():
    found = {}
    for lef in CELL_LEFS:
        text = need(lef).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z]+)(?: ([A-Z]+))?", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            found[name] = (kind[1], kind[2] or "", float(size[1]) * float(size[2]))
    return found


def sites():
    text = need(CELL_LEFS[0]).read_text()
    return {name: (float(width), float(height))
            for name, width, height in re.findall(r"^SITE (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)}


def read_def(path):
    text = need(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows = [(site, int(x) / units, int(y) / units, int(across) * int(step) / units)
            for site, x, y, across, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        where = (int(place[1]) / units, int(place[2]) / units, place[3]) if place else None
        components[name.replace("\\", "")] = (master, where)
    return {"die": die, "rows": rows, "components": components}


def cells(layout, library):
    counted = {"cells": 0, "slvt": 0, "logic_area": 0.0, "hold": 0, "hold_area": 0.0, "placed_area": 0.0,
               "unknown": set()}
    for name, (master, _) in layout["components"].items():
        if master not in library:
            counted["unknown"].add(master)
            continue
        kind, subtype, area = library[master]
        if kind == "BLOCK":
            counted["placed_area"] += area
            continue
        if kind != "CORE":
            continue
        if subtype != "SPACER":
            counted["placed_area"] += area
        if subtype in PHYSICAL:
            continue
        counted["cells"] += 1
        counted["slvt"] += master.endswith("_SL")
        if not subtype:
            counted["logic_area"] += area
            # Hold repair names every cell that it inserts hold<N>, and no other step uses that name.
            if re.fullmatch(r"hold\d+", name):
                counted["hold"] += 1
                counted["hold_area"] += area
    return counted


def clock_figures(session):
    sinks = {}
    for line in need(session / "clock_sinks.txt").read_text().splitlines():
        pin, cell, early, late = line.split()
        sinks[pin] = (cell, float(early), float(late))
    if not sinks:
        raise Missing(f"{session / 'clock_sinks.txt'} lists no clock pin")
    pins = {}
    for line in need(session / "clock_partitions.txt").read_text().splitlines():
        partition, load, early, late = line.split()
        pins.setdefault(partition, []).append(float(late))
    # The timer counts the setup uncertainty into a pair's skew. It is read from its skew report and taken out.
    text = need(session / "clock_skew.rpt").read_text()
    margin = re.search(r"^Clock clk\n.*?^\s*(-?[\d.]+) clock uncertainty", text, re.M | re.S)
    pair = need(session / "clock_pairs.txt").read_text().split()
    skew = (float(pair[0]) - float(margin[1]), pair[1], pair[2]) if margin and len(pair) == 3 else None
    return sinks, pins, skew


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description="clock, area and floorplan figures of ofec_top and its partitions")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat timing run")
    parser.add_argument("--limits", default=str(Path(__file__).with_name("limits.json")))
    options = parser.parse_args()
    flat = ROOT / options.flat
    rows = []

    def judge(name, value, unit, passes, limit):
        rows.append((name, f"{value:.1f} {unit}", limit, "PASS" if passes else "FAIL"))

    try:
        limits = json.loads(need(options.limits).read_text())
        if not (flat / "inputs.json").exists():
            raise Missing(f"{flat / 'inputs.json'} is missing: run the flat timing first (make flat-timing)")
        inputs = json.loads((flat / "inputs.json").read_text())
        session = flat / "func.slow"
        done = need(session / "summary.txt").stat().st_mtime
        for level, found in inputs.items():
            for key in ("netlist", "def", "SS"):
                if need(found[key]).stat().st_mtime > done:
                    raise Missing(f"{found[key]} is newer than the flat run in {session}: run the flat timing again")
        sinks, pins, skew = clock_figures(session)
        library = masters()
        library |= {level: ("BLOCK", "", 0.0) for level in set(PARTITIONS.values())}
        site_sizes = sites()
        layouts = {level: read_def(found["def"]) for level, found in inputs.items()}
    except Missing as fault:
        print(f"MISSING {fault}")
        print("FIGURES FAIL: missing input")
        return 2

    # clock insertion and skew, at SS with derates
    def level_of(pin):
        return pin.split("/", 1)[0] if pin.split("/", 1)[0] in PARTITIONS and "/" in pin else "top"
    flops = {pin: value for pin, value in sinks.items() if value[0] != "fakeregfile_128x64"}
    worst = max(sinks.items(), key=lambda item: item[1][2])
    judge("clock insertion, corner pin to any flop or bank", worst[1][2], "ps",
          worst[1][2] <= limits["insertion_ps"], f"<= {limits['insertion_ps']} ps")
    if skew is None:
        rows.append(("clock skew, worst pair", "unparsed", f"<= {limits['skew_ps']} ps", "FAIL"))
    else:
        judge("clock skew, worst pair", skew[0], "ps", skew[0] <= limits["skew_ps"],
              f"<= {limits['skew_ps']} ps")
    # The lanes' pins are matched to each other. The gearbox's pin is clocked earlier by the difference of its
    # tree and a lane's, and is judged by its registers below.
    if sorted(pins) != sorted(PARTITIONS):
        rows.append(("lane clock pins matched", f"{len(pins)} of 5 partition pins found",
                     f"<= {limits['lane_pin_match_ps']} ps", "FAIL"))
    else:
        arrivals = [mean(pins[name]) for name in LANES]
        spread = max(arrivals) - min(arrivals)
        judge("lane clock pins matched", spread, "ps", spread <= limits["lane_pin_match_ps"],
              f"<= {limits['lane_pin_match_ps']} ps")
    groups = {}
    for pin, (_, _, late) in flops.items():
        groups.setdefault(level_of(pin), []).append(late)
    lanes = [late for name in LANES for late in groups.get(name, [])]
    for name, label, limit in (("top", "top registers against the lanes' mean", "top_vs_lanes_ps"),
                               ("u_gearbox", "gearbox registers against the lanes' mean", "gearbox_vs_lanes_ps")):
        if not groups.get(name) or not lanes:
            rows.append((label, "no registers", f"<= {limits[limit]} ps", "FAIL"))
            continue
        gap = abs(mean(groups[name]) - mean(lanes))
        judge(label, gap, "ps", gap <= limits[limit], f"<= {limits[limit]} ps")

    # cells of each level
    counted = {level: cells(layout, library) for level, layout in layouts.items()}
    for level, found in counted.items():
        if found["unknown"]:
            rows.append((f"{level} cells", f"unknown {sorted(found['unknown'])[0]}", "", "FAIL"))
    for level, found in counted.items():
        share = 100 * found["hold_area"] / found["logic_area"] if found["logic_area"] else float("nan")
        judge(f"hold buffer area, {level} ({found['hold']} cells)", share, "%",
              share < limits["hold_area_pct"], f"< {limits['hold_area_pct']} %")
    copies = {"ofec_top": 1, "ofec_lane": len(LANES), "ofec_gearbox": 1}
    for level, found in counted.items():
        share = 100 * found["slvt"] / found["cells"] if found["cells"] else float("nan")
        judge(f"SLVT share, {level}", share, "%", share <= limits["slvt_pct"], f"<= {limits['slvt_pct']} %")
    total = sum(copies[level] * found["cells"] for level, found in counted.items())
    slvt = sum(copies[level] * found["slvt"] for level, found in counted.items())
    share = 100 * slvt / total if total else float("nan")
    judge(f"SLVT share, whole die ({total} cells)", share, "%", share <= limits["slvt_pct"],
          f"<= {limits['slvt_pct']} %")

    # utilization of each partition
    for level in ("ofec_gearbox", "ofec_lane"):
        layout = layouts[level]
        # the core is the box around the rows, as the placer reports it
        placed_rows = layout["rows"]
        core = 0.0
        if placed_rows and placed_rows[0][0] in site_sizes:
            height = site_sizes[placed_rows[0][0]][1]
            core = (max(x + length for _, x, _, length in placed_rows) - min(x for _, x, _, _ in placed_rows)) * \
                (max(y for _, _, y, _ in placed_rows) + height - min(y for _, _, y, _ in placed_rows))
        value = 100 * counted[level]["placed_area"] / core if core else float("nan")
        rows.append((f"utilization, {level}", f"{value:.1f} %", f"started at {limits['start_utilization_pct'][level]} %",
                     "INFO"))

    # plain channels and outline from the top's layout
    top = layouts["ofec_top"]
    placed = []
    for instance, level in PARTITIONS.items():
        if instance not in top["components"] or top["components"][instance][1] is None:
            rows.append((f"placement of {instance}", "missing", "", "FAIL"))
            continue
        x, _, orient = top["components"][instance][1]
        width, height = (layouts[level]["die"][2] - layouts[level]["die"][0], layouts[level]["die"][3] - layouts[level]["die"][1])
        if orient in ("E", "W", "FE", "FW"):
            width = height
        placed.append((x, x + width, instance))
    placed.sort()
    for (_, right, west), (left, _, east) in zip(placed, placed[1:]):
        gap = left - right
        judge(f"plain channel {west} to {east}", gap, "um", 0 <= gap <= limits["channel_um"],
              f"<= {limits['channel_um']} um")
    width, height = top["die"][2] - top["die"][0], top["die"][3] - top["die"][1]
    low, high = limits["aspect"]
    ratio = width / height
    rows.append((f"die aspect, {width:.1f} x {height:.1f} um", f"{ratio:.2f} : 1", f"{low} to {high}, long side east-west",
                 "PASS" if low <= ratio <= high else "FAIL"))

    print(f"figures of ofec_top from {flat.relative_to(ROOT) if flat.is_relative_to(ROOT) else flat}, clocks at SS with derates")
    for level, found in inputs.items():
        print(f"  {level:<13} {found['source']}")
    print(f"\n{'figure':<58} {'value':>14}  {'limit':<34} result")
    for name, value, limit, result in rows:
        print(f"{name:<58} {value:>14}  {limit:<34} {result}")
    print("\nhold buffers are the cells that hold repair named hold<N>")
    print(f"latest clock pin: {worst[0]}")
    if skew:
        print(f"worst pair: {skew[1]} to {skew[2]}")
    for partition, times in sorted(pins.items()):
        print(f"clock pin of {partition}: {mean(times):.1f} ps")
    for name, times in sorted(groups.items()):
        print(f"registers of {name}: {len(times)}, mean insertion {mean(times):.1f} ps")
    failed = [row for row in rows if row[3] == "FAIL"]
    judged = [row for row in rows if row[3] != "INFO"]
    if failed:
        print(f"FIGURES FAIL: {len(failed)} of {len(judged)} figures outside their limits")
        return 1
    print(f"FIGURES PASS: {len(judged)} of {len(judged)} figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
