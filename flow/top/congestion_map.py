#!/usr/bin/env python3
"""Tracks that the global route uses across vertical cuts of the top, by layer and band.

usage: congestion_map.py DEF GUIDES REPORT
"""
import re
import sys
from collections import defaultdict

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}


def read_def(path):
    units, die, blocks = 1000, None, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            else:
                match = re.match(r"\s+- (u_gearbox|u_lane\d) (\S+) .*\( (\d+) (\d+) \)", line)
                if match:
                    blocks[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return units, die, blocks


def read_size(lef_paths, master):
    for path in lef_paths:
        text = open(path).read()
        match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % master, text, re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    return None


def main():
    def_path, guide_path, report = sys.argv[1:4]
    units, die, blocks = read_def(def_path)
    lefs = [path for path in sys.argv[4:]]
    sizes = {"u_gearbox": read_size(lefs, "ofec_gearbox")}
    for name in blocks:
        if name.startswith("u_lane"):
            sizes[name] = read_size(lefs, "ofec_lane")
    bottom = min(y for x, y in blocks.values())
    top = max(y + sizes[name][1] for name, (x, y) in blocks.items())

    # cuts: the middle of every partition and of every channel between them
    order = sorted(blocks, key=lambda name: blocks[name][0])
    cuts = []
    for index, name in enumerate(order):
        x, y = blocks[name]
        width = sizes[name][0]
        cuts.append((f"over {name}", x + width / 2, "partitions", bottom, top))
        if index + 1 < len(order):
            following = blocks[order[index + 1]][0]
            cuts.append((f"channel after {name}", (x + width + following) / 2, "partitions", bottom, top))
    for index, name in enumerate(order):
        x, y = blocks[name]
        width = sizes[name][0]
        cuts.append((f"corridor under {name}", x + width / 2, "corridor", 0.0, bottom))
        if index + 1 < len(order):
            following = blocks[order[index + 1]][0]
            cuts.append((f"corridor after {name}", (x + width + following) / 2, "corridor", 0.0, bottom))

    # a net counts once in each gcell row where it crosses a cut
    crossings = set()
    net = None
    with open(guide_path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 1 and parts[0] not in "()":
                net = parts[0]
                continue
            if len(parts) != 5 or parts[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(value) / units for value in parts[:4])
            layer = parts[4]
            for label, x, band, low, high in cuts:
                if x0 < x < x1 and low <= (y0 + y1) / 2 < high:
                    crossings.add((label, layer, round(y0, 3), net))
    demand = defaultdict(int)
    peak = defaultdict(lambda: defaultdict(int))
    for label, layer, row, net in crossings:
        demand[(label, layer)] += 1
        peak[(label, layer)][row] += 1

    with open(report, "w") as out:
        out.write(f"{'cut':34} {'layer':5} {'tracks':>7} {'used':>6} {'share':>6} {'gcell peak':>10}\n")
        for label, x, band, low, high in cuts:
            for layer in ("M2", "M4", "M6") if band == "corridor" else ("M6",):
                tracks = int((high - low) / PITCH[layer])
                used = demand[(label, layer)]
                rows = peak[(label, layer)]
                most = max(rows.values()) if rows else 0
                out.write(f"{label:34} {layer:5} {tracks:7d} {used:6d} {100.0 * used / tracks:5.1f}% {most:10d}\n")


if __name__ == "__main__":
    main()
