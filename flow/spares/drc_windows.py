"""Counts which spare groups the sign-off's DRC draws have covered. Each draw checks a sample of the
die's windows, the tiles of a grid of ceil(width / 10) by ceil(height / 10), and leaves each window's clip
in its drc folder as window*.gds, flat. A clip keeps whole the cells and long wires that cross the
window's edge, but cuts the V1 cuts (layer 21/0) to a margin of under a micron, so a clip whose V1 lies
within a tile and a micron round it is taken as that tile. Any other clip is taken as the box of its V1
shrunk by 0.7 um on every side. A clip with no V1 (over the banks or the mesh band) holds no standard cell,
is counted and covers nothing. A group is covered when every point of the box around its cells and tie
wiring lies in a window of some draw. The exit status is 1 while any group is unchecked.

usage: $PYTHON_EXE flow/spares/drc_windows.py --def FINAL_DEF --draw NAME=DRC_FOLDER... --out FILE LEF..."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defdata  # noqa: E402

STEP = 0.25
SMALL_SHAPES = (21, 0)
MARGIN = 0.7
TOLERANCE = 1.0


def windows(folder, die):
    columns, rows = math.ceil(die[2] / 10), math.ceil(die[3] / 10)
    width, height = die[2] / columns, die[3] / rows
    boxes = []
    clips = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not clips:
        sys.exit(f"no window clips in {folder}")
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        box = layout.top_cell().dbbox_per_layer(layout.layer(*SMALL_SHAPES))
        if box.empty():
            boxes.append((clip.stem, None, None, None, None))
            continue
        column = min(columns - 1, int(box.center().x / width))
        row = min(rows - 1, int(box.center().y / height))
        tile = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
        if box.inside(tile.enlarged(TOLERANCE, TOLERANCE)):
            boxes.append((clip.stem, tile.left, tile.bottom, tile.right, tile.top))
        else:
            boxes.append((clip.stem, box.left + MARGIN, box.bottom + MARGIN, box.right - MARGIN,
                          box.top - MARGIN))
    return boxes


def groups(layout):
    found = {}
    for cell in layout.cells:
        match = re.match(r"spare_(g\d+)_", cell.name)
        if match:
            found.setdefault(match.group(1), []).append((cell.x, cell.y, cell.x + cell.width, cell.y + cell.height))
    for net, _, x0, y0, x1, y1 in layout.wires({"M1", "M2", "M3"}):
        match = re.match(r"spare_(g\d+)_(low|high)$", net)
        if match:
            found[match.group(1)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return {name: (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                   max(b[3] for b in boxes)) for name, boxes in sorted(found.items())}


def samples(low, high):
    count = max(1, int((high - low) / STEP))
    return [low + (high - low) * k / count for k in range(count + 1)]


def covered(box, boxes):
    return all(any(w[1] is not None and w[1] <= x <= w[3] and w[2] <= y <= w[4] for w in boxes)
               for x in samples(box[0], box[2]) for y in samples(box[1], box[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--out", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    layout = defdata.Layout(args.def_file, args.lefs)
    spare_groups = groups(layout)
    if not spare_groups:
        sys.exit(f"no spare group in {args.def_file}")
    draws = {}
    for entry in args.draw:
        name, folder = entry.split("=", 1)
        draws[name] = windows(folder, layout.die)

    lines = [f"{'group':6} {'box (um)':36} draws that cover it"]
    unchecked = []
    for name, box in spare_groups.items():
        hits = [draw for draw, boxes in draws.items() if covered(box, boxes)]
        if not hits:
            together = [w for boxes in draws.values() for w in boxes]
            hits = ["windows of several draws"] if covered(box, together) else []
        if not hits:
            unchecked.append(name)
        where = f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"
        lines.append(f"{name:6} {where:36} {', '.join(hits) if hits else 'none'}")
    windows_checked = sum(len(boxes) for boxes in draws.values())
    empty = sum(1 for boxes in draws.values() for box in boxes if box[1] is None)
    lines.append(f"{len(spare_groups) - len(unchecked)} of {len(spare_groups)} groups lie in checked windows, "
                 f"from {len(draws)} draws of {windows_checked} windows, {empty} of them with no V1 and so no standard cell")
    if unchecked:
        lines.append("unchecked: " + " ".join(unchecked))
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
