#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of its level.

Exit status 0 when every target holds, 1 when any fails, 2 when an input cannot be read. Every line it
cannot parse is an error, never a skip.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

SIDES = ("west", "east", "south", "north")
DEF_ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


class InputError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    outputs = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = []
                inputs[macro] = []
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and pin and words[0] == "DIRECTION":
                if words[1] == "OUTPUT":
                    outputs[macro].append(pin)
                elif words[1] == "INPUT":
                    inputs[macro].append(pin)
    return sizes, classes, outputs, inputs


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise InputError(f"no {section} section")
    body = match.group(1)
    statements = []
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk:
            continue
        if not chunk.startswith("-"):
            raise InputError(f"unparsed {section} text: {chunk[:60]}")
        statements.append(chunk)
    return statements


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not rows:
        raise InputError("no ROW statements")

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        name, master = words[1], words[2]
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                place = (int(words[at + 1]) / scale, int(words[at + 2]) / scale, words[at + 3])
        components[name] = (master, place)

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        place = None
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                place = (int(words[at + 1]) / scale, int(words[at + 2]) / scale)
        pins[name] = (layer, place, direction)

    nets = {}
    for statement in def_statements(text, "NETS"):
        head = statement.split("+")[0]
        words = head.split()
        name = words[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return scale, die_box, rows, components, pins, nets


def side_of(point, die_box, tolerance):
    x, y = point
    x0, y0, x1, y1 = die_box
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else None


BUFFER_PATTERN = re.compile(r"^(BUF|INV|HB)")


def next_link(net, port, nets, components, outputs, pin_net, depth=6):
    """The next flop's SI pin or the chain's scan output, through buffers and inverters only."""
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            terminals = nets[current]
            for instance, pin in terminals:
                if instance == "PIN" and pin.startswith("scan_out"):
                    return ("end", pin)
            for instance, pin in terminals:
                if instance != "PIN" and pin == "SI":
                    return ("flop", instance)
            for instance, pin in terminals:
                if instance == "PIN":
                    continue
                master = components[instance][0]
                if BUFFER_PATTERN.match(master) and pin not in outputs.get(master, []):
                    for driven in outputs.get(master, []):
                        following.append(pin_net.get((instance, driven)))
        frontier = [item for item in following if item is not None]
    return None


def trace_chains(scan_ports, components, nets, outputs, pin_net):
    chains = []
    for port in scan_ports:
        net = pin_net.get(("PIN", port))
        flops = []
        visited = set()
        end = None
        while net is not None:
            link = next_link(net, port, nets, components, outputs, pin_net)
            if link is None:
                break
            kind, name = link
            if kind == "end":
                end = name
                break
            if name in visited:
                break
            visited.add(name)
            flops.append(name)
            master = components[name][0]
            driven = outputs.get(master, [])
            net = pin_net.get((name, driven[0])) if driven else None
        chains.append((port, end, flops))
    return chains


def clock_root(instance, components, nets, outputs, pin_net, driver_of):
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        upstream = "CLK" if (driver[0], "CLK") in pin_net else "A"
        net = pin_net.get((driver[0], upstream))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", required=True)
    args = parser.parse_args()

    try:
        targets = tomllib.loads(Path(args.targets).read_text())
        sizes, classes, outputs, inputs = read_lef_sizes(args.lef)
        scale, die_box, rows, components, pins, nets = read_def(args.def_path)
    except (OSError, InputError, tomllib.TOMLDecodeError, ValueError, IndexError) as error:
        print(f"FLOORPLAN ERROR: {error}")
        return 2

    failures = []
    notes = []

    # core and utilization
    core_x0 = min(x for x, y, width in rows)
    core_y0 = min(y for x, y, width in rows)
    core_x1 = max(x + width for x, y, width in rows)
    row_height = sorted({y for x, y, width in rows})
    core_y1 = max(row_height) + (row_height[1] - row_height[0] if len(row_height) > 1 else 0)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, place) in components.items():
        if master not in sizes:
            failures.append(f"component {name}: master {master} in no LEF")
            continue
        width, height = sizes[master]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
            continue
        else:
            cell_area += width * height
        if place is None:
            failures.append(f"component {name} is not placed")
    utilization = (cell_area + macro_area) / core_area
    outline = targets["outline"]
    notes.append(f"die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um, core {core_area:.0f} um2, "
                 f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%")
    if not outline["utilization_min"] <= utilization <= outline["utilization_max"]:
        failures.append(f"utilization {100 * utilization:.1f}% outside "
                        f"{100 * outline['utilization_min']:.0f} to {100 * outline['utilization_max']:.0f}%")

    # pin sides and layers
    tolerance = targets.get("pin_tolerance_um", 1.0)
    allowed_layers = set(targets["routing"]["pin_layers"])
    for group in targets["pins"]:
        matched = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["ports"])]
        if not matched:
            failures.append(f"pin group {group['ports']} matches no port")
        for name in matched:
            layer, place, direction = pins[name]
            if place is None:
                failures.append(f"pin {name} is not placed")
                continue
            side = side_of(place, die_box, tolerance)
            if side != group["side"]:
                failures.append(f"pin {name} on {side or 'no edge'}, expected {group['side']}")
            if layer not in allowed_layers:
                failures.append(f"pin {name} on layer {layer}, allowed {sorted(allowed_layers)}")
            if "span" in group:
                low, high = group["span"]
                along = place[1] if group["side"] in ("west", "east") else place[0]
                if not low <= along <= high:
                    failures.append(f"pin {name} at {along:.2f} um, outside {low} to {high}")

    # macros: count, orientation, edge, keep-out
    for group in targets.get("macros", []):
        placed = [(name, place) for name, (master, place) in components.items() if master == group["master"]]
        if len(placed) != group["count"]:
            failures.append(f"{len(placed)} instances of {group['master']}, expected {group['count']}")
        allowed = {DEF_ORIENTATIONS[value] for value in group["orientations"]}
        width, height = sizes.get(group["master"], (0.0, 0.0))
        boxes = []
        for name, place in placed:
            if place is None:
                continue
            x, y, orientation = place
            if orientation not in allowed:
                failures.append(f"macro {name} in orientation {orientation}, allowed {sorted(allowed)}")
            if group.get("edge") == "south" and y - core_y0 > group.get("edge_distance_um", 0.0) + 1e-6:
                failures.append(f"macro {name} at y {y:.2f}, not on the south edge of the core")
            boxes.append((name, x, y, x + width, y + height))
        keepout = group.get("keepout_um", 0.0)
        for name, (master, place) in components.items():
            if place is None or classes.get(master, "").startswith("BLOCK") or master.startswith("TAPCELL"):
                continue
            cell_width, cell_height = sizes.get(master, (0.0, 0.0))
            x, y, _ = place
            for macro, x0, y0, x1, y1 in boxes:
                if x < x1 + keepout and x + cell_width > x0 - keepout and y < y1 + keepout and y + cell_height > y0 - keepout:
                    failures.append(f"cell {name} inside the {keepout} um keep-out of {macro}")
                    break

    # scan chains
    scan = targets["scan"]
    ports = sorted((name for name in pins if name.startswith("scan_in")),
                   key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if len(ports) != scan["chains"]:
        failures.append(f"{len(ports)} scan inputs, expected {scan['chains']}")
    pin_net = {}
    driver_of = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            pin_net[(instance, pin)] = net
            if instance == "PIN" and pins.get(pin, (None, None, None))[2] == "INPUT":
                driver_of[net] = ("PIN", pin)
            elif instance != "PIN" and pin in outputs.get(components[instance][0], []):
                driver_of[net] = (instance, pin)
    chains = trace_chains(ports, components, nets, outputs, pin_net)
    on_chain = set()
    for port, end, flops in chains:
        if end is None:
            failures.append(f"chain from {port} does not reach a scan output")
        if len(flops) > scan["max_flops"]:
            failures.append(f"chain from {port} has {len(flops)} flip-flops, more than {scan['max_flops']}")
        roots = {clock_root(flop, components, nets, outputs, pin_net, driver_of) for flop in flops}
        if len(roots) > 1:
            failures.append(f"chain from {port} mixes clocks {sorted(str(root) for root in roots)}")
        on_chain.update(flops)
        notes.append(f"chain {port} -> {end}: {len(flops)} flip-flops, clock {sorted(str(root) for root in roots)}")
    flops = [name for name, (master, place) in components.items() if re.match(scan["flop_pattern"], master)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        failures.append(f"{len(missing)} flip-flops on no chain, for example {missing[0]}")
    plain = [name for name, (master, place) in components.items() if re.match(scan["plain_flop_pattern"], master)]
    if plain:
        failures.append(f"{len(plain)} flip-flops without scan, for example {plain[0]}")

    # flow settings
    for setting in targets.get("settings", []):
        try:
            text = Path(setting["file"]).read_text()
        except OSError as error:
            failures.append(f"settings file {setting['file']}: {error}")
            continue
        if "variable" in setting:
            found = re.search(rf"^set\s+{re.escape(setting['variable'])}\s+(\S+)", text, re.M)
            value = found.group(1) if found else None
            if value != setting["value"]:
                failures.append(f"{setting['file']}: {setting['variable']} is {value}, expected {setting['value']}")
        if "contains" in setting and setting["contains"] not in text:
            failures.append(f"{setting['file']}: no line with '{setting['contains']}'")

    for line in notes:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    print("FLOORPLAN PASS" if not failures else f"FLOORPLAN FAIL ({len(failures)})")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
