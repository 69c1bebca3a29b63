#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
import classify  # noqa: E402
from study import RUNS  # noqa: E402

PLACED = re.compile(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PARTITION = re.compile(r"^(u_lane\d|u_gearbox)/(.*)$")


def places(level):
    found = {}
    with open(ROOT / RUNS[level] / "layout" / "final.def") as handle:
        for line in handle:
            match = PLACED.match(line)
            if match:
                found[match[1].replace("\\", "")] = (int(match[2]) / 1000, int(match[3]) / 1000)
    return found


def main():
    parser = argparse.ArgumentParser(description="slack and distance of one register stage of a flat run, by source partition")
    parser.add_argument("endpoints", help="endpoints.tsv of a flat session")
    parser.add_argument("start", help="startpoint pins, as a pattern")
    parser.add_argument("end", help="endpoint pins, as a pattern")
    options = parser.parse_args()

    # every partition is placed unmirrored, so a cell's place is its partition's origin plus its own
    top, inside = places("ofec_top"), {"u_lane": places("ofec_lane"), "u_gearbox": places("ofec_gearbox")}

    def where(pin):
        match = PARTITION.match(pin)
        if not match:
            return top[pin.rsplit("/", 1)[0]]
        x, y = top[match[1]]
        dx, dy = inside[match[1].rstrip("0123456789")][match[2].rsplit("/", 1)[0]]
        return x + dx, y + dy

    groups = {}
    for row in classify.read(options.endpoints):
        if fnmatch.fnmatchcase(row["start"], options.start) and fnmatch.fnmatchcase(row["end"], options.end):
            (x1, y1), (x2, y2) = where(row["start"]), where(row["end"])
            source = PARTITION.match(row["start"])[1] if PARTITION.match(row["start"]) else "top"
            groups.setdefault(source, []).append((row["slack"], abs(x1 - x2) + abs(y1 - y2)))
    if not groups:
        print("no endpoint matches")
        return 1

    def spread(values):
        values = sorted(values)
        return [values[0], values[len(values) // 10], values[len(values) // 2], values[-1]]

    print(f"{'source':<10} {'paths':>6}   slack (ps) worst, 10%, median, best   distance (um) least, 10%, median, most")
    for source, rows in sorted(groups.items()):
        slack, distance = spread([row[0] for row in rows]), spread([row[1] for row in rows])
        print(f"{source:<10} {len(rows):>6}   {'  '.join(f'{value:8.1f}' for value in slack)}   "
              f"{'  '.join(f'{value:6.1f}' for value in distance)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
