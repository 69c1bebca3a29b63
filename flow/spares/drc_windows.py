"""Counts which spare groups the sign-off's DRC draws have covered. Each draw checks a sample of the
die's windows, the tiles of a grid of ceil(width / 10) by ceil(height / 10), and leaves each window's clip
in its drc folder as window*.gds, flat. A clip keeps whole the cells and long wires that cross the
window's edge, but cuts the V1 cuts (layer 21/0) to a margin of under a micron, so a clip whose V1 lies
within a tile and a micron round it is taken as that tile. Any other clip is taken as the box of its V1
shrunk by 0.7 um on every side. A clip with no V1 (over the banks or the mesh band) holds no standard cell,
is counted and covers nothing. A group is covered when every point of the box around its cells and tie
wiring lies in a window of some draw. The exit status is 1 while any group is unchecked.

With --boxes, the count covers the windows that a change's shapes and used cells touch, in place of the
groups. The file holds one box a line, KIND LAYER X0 Y0 X1 Y1 in um, where KIND is added, removed or cell
and LAYER is a layer name, or the instance name for a cell. A window is checked when every point of its
tile lies in a window of some draw. The exit status is 1 while any such window is unchecked.

usage: $PYTHON_EXE flow/spares/drc_windows.py --def FINAL_DEF [--boxes FILE] --draw NAME=DRC_FOLDER... --out FILE LEF..."""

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
EDGE = 0.01


def grid(die):
    columns, rows = math.ceil(die[2] / 10), math.ceil(die[3] / 10)
    return columns, rows, die[2] / columns, die[3] / rows


def windows(folder, die):
    columns, rows, width, height = grid(die)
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


KINDS = ("added", "removed", "cell")


def changes(path, layout):
    """(kind, layer, box) of every line of the box file; a line that does not read fails the count."""
    if not Path(path).is_file():
        sys.exit(f"box file {path} is missing")
    cells = {cell.name: cell for cell in layout.cells}
    found = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        if len(words) != 6 or words[0] not in KINDS:
            sys.exit(f"{where} is not KIND LAYER X0 Y0 X1 Y1 with KIND one of {', '.join(KINDS)}: {line.strip()}")
        try:
            box = tuple(float(word) for word in words[2:])
        except ValueError:
            sys.exit(f"{where} has a coordinate that is not a number: {line.strip()}")
        if box[0] > box[2] or box[1] > box[3]:
            sys.exit(f"{where} has a box with X0 > X1 or Y0 > Y1: {line.strip()}")
        if box[0] < layout.die[0] or box[1] < layout.die[1] or box[2] > layout.die[2] or box[3] > layout.die[3]:
            sys.exit(f"{where} has a box outside the die: {line.strip()}")
        kind, layer = words[0], words[1].replace("\\", "")
        if kind == "cell":
            cell = cells.get(layer)
            if cell is None:
                sys.exit(f"{where} names the cell {layer}, which the DEF does not hold")
            if (cell.x > box[2] or cell.x + cell.width < box[0] or cell.y > box[3]
                    or cell.y + cell.height < box[1]):
                sys.exit(f"{where}: the cell {layer} is placed at ({cell.x:.3f}, {cell.y:.3f}), outside its box")
        found.append((kind, layer, box))
    if not found:
        sys.exit(f"box file {path} holds no box")
    return found


def touched(box, die):
    """(column, row) of every tile that the box touches, edges included."""
    columns, rows, width, height = grid(die)
    first_column = max(0, math.ceil(box[0] / width) - 1)
    last_column = min(columns - 1, math.floor(box[2] / width))
    first_row = max(0, math.ceil(box[1] / height) - 1)
    last_row = min(rows - 1, math.floor(box[3] / height))
    return [(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)]


def change_lines(changed, draws, die):
    _, _, width, height = grid(die)
    tiles = {}
    for kind, layer, box in changed:
        for tile in touched(box, die):
            tiles.setdefault(tile, []).append((kind, layer))

    lines = [f"{'window':9} {'tile (um)':38} draws that checked it, then the boxes in it"]
    unchecked = []
    for (column, row), held in sorted(tiles.items()):
        name = f"c{column:02d}r{row:02d}"
        tile = (column * width, row * height, (column + 1) * width, (row + 1) * height)
        # sample just inside the tile, so that a window that is the tile itself covers it in spite of rounding
        inner = (tile[0] + EDGE, tile[1] + EDGE, tile[2] - EDGE, tile[3] - EDGE)
        hits = [draw for draw, boxes in draws.items() if covered(inner, boxes)]
        if not hits:
            together = [w for boxes in draws.values() for w in boxes]
            hits = ["windows of several draws"] if covered(inner, together) else []
        if not hits:
            unchecked.append(name)
        counts = {}
        for kind, layer in sorted(held, key=lambda change: (KINDS.index(change[0]), change[1])):
            counts[kind, layer] = counts.get((kind, layer), 0) + 1
        shown = ", ".join(f"cell {layer}" if kind == "cell" else f"{kind} {layer} x{count}"
                          for (kind, layer), count in counts.items())
        where = f"({tile[0]:.2f}, {tile[1]:.2f}) to ({tile[2]:.2f}, {tile[3]:.2f})"
        lines.append(f"{name:9} {where:38} {', '.join(hits) if hits else 'none'}")
        lines.append(f"{'':9} boxes: {shown}")

    windows_checked = sum(len(boxes) for boxes in draws.values())
    empty = sum(1 for boxes in draws.values() for box in boxes if box[1] is None)
    kinds = ", ".join(f"{sum(1 for change in changed if change[0] == kind)} {kind}" for kind in KINDS)
    lines.append(f"{len(tiles) - len(unchecked)} of {len(tiles)} windows that the {len(changed)} boxes ({kinds}) "
                 f"touch were checked, from {len(draws)} draws of {windows_checked} windows, {empty} of them with "
                 f"no V1 and so no standard cell")
    if unchecked:
        lines.append("unchecked: " + " ".join(unchecked))
    return lines, unchecked


def samples(low, high):
    count = max(1, int((high - low) / STEP))
    return [low + (high - low) * k / count for k in range(count + 1)]


def covered(box, boxes):
    return all(any(w[1] is not None and w[1] <= x <= w[3] and w[2] <= y <= w[4] for w in boxes)
               for x in samples(box[0], box[2]) for y in samples(box[1], box[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--boxes", help="a change's shapes and used cells, KIND LAYER X0 Y0 X1 Y1 a line")
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--out", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    for path in [args.def_file] + args.lefs:
        if not Path(path).is_file():
            sys.exit(f"{path} is missing")
    layout = defdata.Layout(args.def_file, args.lefs)
    if args.boxes:
        changed = changes(args.boxes, layout)
    else:
        spare_groups = groups(layout)
        if not spare_groups:
            sys.exit(f"no spare group in {args.def_file}")
    draws = {}
    for entry in args.draw:
        name, folder = entry.split("=", 1)
        draws[name] = windows(folder, layout.die)

    if args.boxes:
        lines, unchecked = change_lines(changed, draws, layout.die)
        return report(lines, unchecked, args.out)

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
    return report(lines, unchecked, args.out)


def report(lines, unchecked, out):
    text = "\n".join(lines) + "\n"
    Path(out).write_text(text)
    print(text, end="")
    return 1 if unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
