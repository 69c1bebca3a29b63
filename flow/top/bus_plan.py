#!/usr/bin/env python3
"""Write the bus plan of the routed top from its DEF: stations, repeaters and layers of every bus."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = 4
BUFFER = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile|ofec_)")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in body.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unparsed component text: {statement[:60]}")
        place = None
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                place = (int(words[at + 1]) / scale, int(words[at + 2]) / scale)
        components[words[1]] = (words[2], place)

    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise ValueError(f"unparsed net text: {statement[:60]}")
        head, _, routing = statement.partition("+")
        name = head.split()[1]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        lengths = defaultdict(float)
        for segment in re.split(r"\bNEW\b|\+ ROUTED\b", routing):
            words = segment.split()
            if not words or words[0] not in LAYERS:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[words[0]] += (abs(current[0] - last[0]) + abs(current[1] - last[1])) / scale
                last = current
        nets[name] = (terminals, dict(lengths))
    return components, nets


class Design:
    def __init__(self, components, nets):
        self.components = components
        self.nets = nets
        self.pin_net = {}
        for net, (terminals, _) in nets.items():
            for instance, pin in terminals:
                self.pin_net[(instance, pin)] = net

    def follow(self, instance, pin, stop):
        """Nets and cells on the shortest combinational path from an output pin to a load that stop() takes."""
        first = self.pin_net.get((instance, pin))
        if first is None:
            return [], [], None
        parent = {first: None}
        queue = [first]
        while queue:
            net = queue.pop(0)
            terminals = self.nets[net][0]
            for load, load_pin in terminals:
                if stop(load, load_pin):
                    nets = []
                    cells = []
                    while net is not None:
                        nets.append(net)
                        step = parent[net]
                        if step is not None:
                            cells.append(step[1])
                            net = step[0]
                        else:
                            net = None
                    return nets[::-1], cells[::-1], (load, load_pin)
            if len(parent) > 64:
                continue
            for load, load_pin in terminals:
                if load in ("PIN", instance) or load not in self.components:
                    continue
                if SEQUENTIAL.match(self.components[load][0]):
                    continue
                driven = self.pin_net.get((load, "Y"))
                if driven is not None and driven not in parent:
                    parent[driven] = (net, load)
                    queue.append(driven)
        return [], [], None

    def lengths(self, nets):
        total = defaultdict(float)
        for net in nets:
            for layer, length in self.nets[net][1].items():
                total[layer] += length
        return total


def centre(design, names):
    points = [design.components[name][1] for name in names if design.components[name][1]]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def layer_text(lengths):
    total = sum(lengths.values())
    if not total:
        return "none"
    shares = sorted(((length / total, layer) for layer, length in lengths.items()), reverse=True)
    return ", ".join(f"{layer} {100 * share:.0f}%" for share, layer in shares if share >= 0.05)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True, help="the run and commit that made the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    components, nets = read_def(args.def_path)
    design = Design(components, nets)
    lines = []

    # mesh links
    rows = []
    for source in range(LANES):
        for destination in range(LANES):
            prefix = f"u_mesh.u_link_{source}_{destination}."
            station_a = sorted(name for name in components if name.startswith(prefix + "station_a"))
            station_b = sorted(name for name in components if name.startswith(prefix + "station_b"))
            if not station_a or not station_b:
                print(f"link {source} to {destination}: stations not found", file=sys.stderr)
                return 1
            starts = []
            for bit in range(64):
                pin = f"hist_out[{64 * destination + bit}]"
                starts.append((f"u_lane{source}", pin,
                               lambda load, load_pin: load.startswith(prefix + "station_a") and load_pin == "D"))
            for name in station_a:
                starts.append((name, "QN", lambda load, load_pin: load.startswith(prefix + "station_b") and load_pin == "D"))
            for name in station_b:
                starts.append((name, "QN", lambda load, load_pin: load == f"u_lane{destination}" and load_pin.startswith("hist_in")))
            all_nets = []
            repeaters = 0
            gates = 0
            broken = 0
            for instance, pin, stop in starts:
                path, cells, end = design.follow(instance, pin, stop)
                all_nets += path
                repeaters += sum(1 for cell in cells if BUFFER.match(components[cell][0]))
                gates += sum(1 for cell in cells if not BUFFER.match(components[cell][0]))
                broken += end is None
            if broken:
                print(f"link {source} to {destination}: {broken} paths not traced", file=sys.stderr)
                return 1
            a_x, a_y = centre(design, station_a)
            b_x, b_y = centre(design, station_b)
            lengths = design.lengths(all_nets)
            rows.append((f"{source} to {destination}", f"{a_x:.0f}, {a_y:.0f}", f"{b_x:.0f}, {b_y:.0f}",
                         str(repeaters), str(gates), f"{sum(lengths.values()) / 64:.0f}", layer_text(lengths)))

    # payload and row buses
    def trace_bus(starts, name):
        nets_seen = []
        repeaters = 0
        for instance, pin, stop in starts:
            path, cells, end = design.follow(instance, pin, stop)
            if end is None:
                print(f"{name}: {instance}/{pin} not traced", file=sys.stderr)
                return None
            nets_seen += path
            repeaters += sum(1 for cell in cells if BUFFER.match(components[cell][0]))
        return str(repeaters), layer_text(design.lengths(nets_seen))

    payload = trace_bus([("u_gearbox", f"set_data[{222 * lane + bit}]",
                          lambda load, load_pin, lane=lane: load == f"u_lane{lane}")
                         for lane in range(LANES) for bit in range(222)], "payload")
    rows_bus = trace_bus([(f"u_lane{lane}", f"row_data[{bit}]",
                           lambda load, load_pin: load.startswith("u_out_station") and load_pin == "D")
                          for lane in range(LANES) for bit in range(256)], "coded rows")
    if payload is None or rows_bus is None:
        return 1
    buses = [("payload, gearbox to lanes", "888", *payload),
             ("coded rows, lanes to the output station", "1,024", *rows_bus)]

    lines += [
        "Bus plan",
        "========",
        "",
        f"This page is written by ``flow/top/bus_plan.py`` from the routed top of run {args.run}. It gives what",
        "the layout holds, traced from each bus's driving pin to its register, not what was planned.",
        "",
        "History mesh",
        "------------",
        "",
        "Each link carries 64 bits from a lane's ``hist_out`` pins through station A and station B to a lane's",
        "``hist_in`` pins. Positions are the centres of the stations' registers, in um from the die's",
        "southwest corner. Repeaters are the buffers and inverters on the link's nets, gates are the reset",
        "gating in front of the station registers, and wire length is for one bit from pin to pin.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - link",
        "     - station A (x, y)",
        "     - station B (x, y)",
        "     - repeaters",
        "     - gates",
        "     - wire a bit (um)",
        "     - layers",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    lines += [
        "",
        "Payload and coded-row buses",
        "---------------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - bus",
        "     - wires",
        "     - repeaters",
        "     - layers",
    ]
    for bus in buses:
        lines.append(f"   * - {bus[0]}")
        lines += [f"     - {value}" for value in bus[1:]]
    lines.append("")
    Path(args.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
