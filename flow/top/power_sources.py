#!/usr/bin/env python3
"""Usage: power_sources.py GRID.def OUT.toml"""
import re
import sys

# bumps of each rail on a 40 um pitch, VDD and VSS in a checkerboard, 16 um pads
PITCH = 40.0
PAD = 16.0
STEP = 2.0
FIRST = {"VDD": (20.0, 20.0), "VSS": (40.0, 40.0)}


def read_grid(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", special, re.S | re.M):
        name, body = net.group(1), net.group(2)
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body):
            width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            straps.setdefault(name, []).append(
                (int(x0) / scale, int(width) / scale, min(int(y0), int(y1)) / scale, max(int(y0), int(y1)) / scale))
    return die, straps


def bumps(net, die):
    x0, y0, x1, y1 = die
    first_x, first_y = FIRST[net]
    y = y0 + first_y
    while y + PAD / 2 <= y1:
        x = x0 + first_x
        while x + PAD / 2 <= x1:
            yield x, y
            x += PITCH
        y += PITCH


def points(net, die, straps):
    found = []
    for cx, cy in bumps(net, die):
        for x, width, low, high in straps.get(net, []):
            if abs(x - cx) > PAD / 2:
                continue
            y = cy - PAD / 2
            while y <= cy + PAD / 2 + 1e-9:
                if low <= y <= high:
                    found.append((x, round(y, 3)))
                y += STEP
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    die, straps = read_grid(sys.argv[1])
    lines = ["[power.sources]"]
    for net in ("VDD", "VSS"):
        found = points(net, die, straps)
        if not found:
            sys.exit(f"no M9 strap of {net} under any bump")
        lines.append(f"{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in found]
        lines.append("]")
        print(f"{net}: {len(found)} points, {len(list(bumps(net, die)))} bumps")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
