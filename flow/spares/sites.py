"""Chooses the sites of a level's spare groups from its plan and its released layout, and writes them as
Tcl data for the spare stage.

Each group starts from the centre of one cluster of the level's registers (k-means from a farthest-point
start, so the result repeats exactly). Its first flip-flop takes the nearest free place where it fits
clear of the released M2, and the group's other cells take the free places nearest that flip-flop. A free
place lies under fill or decap, in a row outside the plan's keep-out boxes. The fill that the new cells
cover gives way, and the rest of each removed fill cell's sites get new fill.

usage: python3 flow/spares/sites.py PLAN GROUP DEF OUT_FOLDER LEF..."""

import math
import re
import sys
import tomllib
from collections import defaultdict

import defdata

SITE = 0.054
TRACKS = [0.045, 0.081, 0.117, 0.153, 0.189, 0.225]
FILL = [("FILLER_ASAP7_75t_R", 0.108), ("FILLERxp5_ASAP7_75t_R", 0.054)]


def clusters(points, count, rounds=100):
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    first = min(points, key=lambda p: math.dist(p, centre))
    centres = [first]
    nearest = [math.dist(p, first) for p in points]
    while len(centres) < count:
        index = max(range(len(points)), key=nearest.__getitem__)
        centres.append(points[index])
        nearest = [min(d, math.dist(p, points[index])) for d, p in zip(nearest, points)]

    for _ in range(rounds):
        members = [[] for _ in centres]
        for point in points:
            members[min(range(len(centres)), key=lambda k: math.dist(point, centres[k]))].append(point)
        moved = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group)) if group
                 else centres[k] for k, group in enumerate(members)]
        if moved == centres:
            break
        centres = moved
    return sorted(centres, key=lambda c: (round(c[1], 3), round(c[0], 3)))


def cell_shapes(lefs, masters):
    """M1 rectangles of each signal pin of the masters, and every M2 rectangle of theirs, pins and
    obstructions alike, from the cell LEFs."""
    pins, metal2 = defaultdict(list), defaultdict(list)
    for lef in lefs:
        master = pin = layer = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1] if words[1] in masters else None
            elif master and words[:1] == ["PIN"]:
                pin = words[1] if words[1] not in ("VDD", "VSS") else None
            elif master and words[:1] == ["OBS"]:
                pin = "OBS"
            elif master and words[:1] == ["LAYER"]:
                layer = words[1]
            elif master and pin and words[:1] == ["RECT"]:
                box = tuple(map(float, words[1:5]))
                if layer == "M1" and pin != "OBS":
                    pins[master].append((pin, *box))
                elif layer == "M2":
                    metal2[master].append(box)
    return pins, metal2


class Access:
    """Tells whether a cell at a place leaves the released M2 wiring alone. The router reaches M1 pins
    through V1 onto M2, and the released nets stay where they are, so a pin under another net's M2 wire
    can be shut in or crowd that wire's end."""

    def __init__(self, layout, tracks):
        self.tracks = tracks
        self.taken = defaultdict(list)
        for _, layer, x0, y0, x1, _ in layout.wires({"M2"}):
            self.taken[round(y0, 3)].append((min(x0, x1) - 0.009, max(x0, x1) + 0.009))
        body = defdata.section(layout.text, "NETS")
        for x, y in re.findall(r"M1 \( (-?\d+) (-?\d+) \) VIA12", body):
            x, y = int(x) / layout.units, int(y) / layout.units
            self.taken[round(y, 3)].append((x - 0.027, x + 0.027))

    def clear(self, boxes, x, y, flipped):
        """No M2 shape of the cell comes within a track of another net's M2 wire or via."""
        for x0, y0, x1, y1 in boxes:
            if flipped:
                y0, y1 = 0.27 - y1, 0.27 - y0
            low, high = x + x0 - 0.036, x + x1 + 0.036
            for offset in self.tracks:
                if y0 - 0.036 <= offset <= y1 + 0.036:
                    busy = self.taken.get(round(y + offset, 3), [])
                    if any(a < high and b > low for a, b in busy):
                        return False
        return True

    def reachable(self, shapes, x, y, width, flipped):
        """Every M2 track over each pin is free of other nets' wires and vias near the pin. With one or
        two free tracks the router was seen to end a tie wire too close to a held wire's end."""
        for pin, x0, y0, x1, y1 in shapes:
            if flipped:
                y0, y1 = 0.27 - y1, 0.27 - y0
            low, high = x + x0 - 0.036, x + x1 + 0.036
            for offset in self.tracks:
                if y0 <= offset <= y1:
                    busy = self.taken.get(round(y + offset, 3), [])
                    if any(a < high and b > low for a, b in busy):
                        return False
        return True


def free_spans(layout, keep_out):
    """Runs of abutting fill cells in each row: [x0, x1, y, orient]."""
    orient = {round(row.y, 3): row.orient for row in layout.rows}
    spans = []
    for cell in sorted((c for c in layout.cells if c.fill), key=lambda c: (c.y, c.x)):
        if any(defdata.inside(cell.centre, box) for box in keep_out):
            continue
        if spans and spans[-1][2] == cell.y and abs(spans[-1][1] - cell.x) < 1e-6:
            spans[-1][1] = cell.x + cell.width
        else:
            spans.append([cell.x, cell.x + cell.width, cell.y, orient[round(cell.y, 3)]])
    return spans


def take_site(spans, anchor, width, height, reachable):
    """The free place nearest the anchor for a cell of this width whose pins can be reached; the span is
    split around it."""
    best = None
    for index, (x0, x1, y, orient) in enumerate(spans):
        if x1 - x0 < width - 1e-6 or abs(y - anchor[1]) > 30:
            continue
        sites = round((x1 - x0 - width) / SITE)
        nearest = round((min(max(anchor[0] - width / 2, x0), x1 - width) - x0) / SITE)
        for step in sorted(range(sites + 1), key=lambda k: abs(k - nearest)):
            x = x0 + step * SITE
            distance = math.dist((x + width / 2, y + height / 2), anchor)
            if best is not None and distance >= best[0]:
                break
            if reachable(x, y, orient):
                best = (distance, index, x)
                break
    if best is None:
        sys.exit(f"no free site for a cell {width} um wide near {anchor}")
    _, index, x = best
    x0, x1, y, orient = spans.pop(index)
    for low, high in ((x0, x), (x + width, x1)):
        if high - low > 1e-6:
            spans.append([low, high, y, orient])
    return x, y, orient


def gaps(start, end, taken):
    """Parts of [start, end) that no new cell takes."""
    edges = sorted((max(start, a), min(end, b)) for a, b in taken if a < end and b > start)
    position = start
    for a, b in edges:
        if a - position > 1e-6:
            yield position, a
        position = max(position, b)
    if end - position > 1e-6:
        yield position, end


def main():
    plan_file, group_file, def_file, out, *lefs = sys.argv[1:]
    plan = tomllib.load(open(plan_file, "rb"))
    group = tomllib.load(open(group_file, "rb"))
    layout = defdata.Layout(def_file, lefs)
    units = layout.units
    keep_out = [entry["box"] for entry in plan.get("keep_out", [])]

    registers = [cell.centre for cell in layout.cells if cell.register
                 and not any(defdata.inside(cell.centre, box) for box in keep_out)]
    anchors = clusters(registers, plan["groups"])
    spans = free_spans(layout, keep_out)
    access = Access(layout, TRACKS)
    shapes, metal2 = cell_shapes(lefs, {cell["master"] for cell in group["cell"]} | {group["tie_low"], group["tie_high"]})

    # The flip-flops cover five of the six M2 tracks of their row over most of their width, so they fit
    # only where no held wire crosses them. Each group stands where its first flip-flop fits nearest the
    # cluster's centre, and its other cells gather round that flip-flop: the second flip-flop, then the
    # low tie, which drives the group's inputs, then the rest from the widest down.
    members = sorted(((cell["name"], cell["master"]) for cell in group["cell"]),
                     key=lambda member: -layout.sizes[member[1]][0])
    members.insert(2, ("tie_low", group["tie_low"]))
    members.append(("tie_high", group["tie_high"]))

    def fits(master, width, refused=()):
        return lambda x, y, orient: (round(x, 3), y) not in refused and access.reachable(
            shapes[master], x, y, width, orient == "FS") and access.clear(metal2[master], x, y, orient == "FS")

    # A first flip-flop whose partner finds no place within 10 um is refused, and the group starts again
    # from the next place.
    placed = []
    centres = []
    for number, anchor in enumerate(anchors):
        refused = set()
        while True:
            saved = [span[:] for span in spans]
            group_cells = []
            centre = anchor
            for name, master in members:
                width, height = layout.sizes[master]
                x, y, orient = take_site(spans, centre, width, height,
                                         fits(master, width, refused if not group_cells else ()))
                group_cells.append((f"spare_g{number:02d}_{name}", master, x, y, orient, width, f"g{number:02d}"))
                if len(group_cells) == 1:
                    centre = (x + width / 2, y + height / 2)
                elif len(group_cells) == 2 and math.dist((x + width / 2, y + height / 2), centre) > 10:
                    break
            if len(group_cells) == len(members):
                break
            spans[:] = saved
            refused.add((round(group_cells[0][2], 3), group_cells[0][3]))
        placed += group_cells
        centres.append(centre)

    # fill under the new cells gives way; its other sites get new fill
    by_row = {}
    for name, master, x, y, orient, width, _ in placed:
        by_row.setdefault(round(y, 3), []).append((x, x + width))
    removed, refill = [], []
    for cell in layout.cells:
        if not cell.fill:
            continue
        taken = [span for span in by_row.get(round(cell.y, 3), []) if span[0] < cell.x + cell.width - 1e-6
                 and span[1] > cell.x + 1e-6]
        if not taken:
            continue
        removed.append(cell.name)
        for low, high in gaps(cell.x, cell.x + cell.width, taken):
            position = low
            for master, width in FILL:
                while high - position >= width - 1e-6:
                    refill.append((master, position, cell.y, cell.orient))
                    position += width

    with open(f"{out}/sites.tcl", "w") as tcl:
        tcl.write("# written by flow/spares/sites.py\n")
        tcl.write("set spare_fill_removed {\n" + "".join(f"    {{{name}}}\n" for name in sorted(removed)) + "}\n")
        tcl.write("set spare_cells {\n")
        for name, master, x, y, orient, _, number in placed:
            tcl.write(f"    {{{name} {master} {round(x * units)} {round(y * units)} {orient} {number}}}\n")
        tcl.write("}\nset spare_fill_added {\n")
        for index, (master, x, y, orient) in enumerate(refill):
            tcl.write(f"    {{fill_spares_{index} {master} {round(x * units)} {round(y * units)} {orient}}}\n")
        tcl.write("}\n")
    with open(f"{out}/groups.txt", "w") as listing:
        for number, (anchor, centre) in enumerate(zip(anchors, centres)):
            cells = [p for p in placed if p[6] == f"g{number:02d}"]
            reach = max(math.dist((p[2] + p[5] / 2, p[3] + 0.135), centre) for p in cells)
            listing.write(f"g{number:02d} {anchor[0]:.2f} {anchor[1]:.2f} {centre[0]:.2f} {centre[1]:.2f} "
                          f"{reach:.2f}\n")
    with open(f"{out}/spare_flops.txt", "w") as flops:
        for name, master, *_ in placed:
            if master.startswith("SDF"):
                flops.write(name + "\n")
    print(f"{plan['level']}: {len(anchors)} groups, {len(placed)} cells, {len(removed)} fill cells give way, "
          f"{len(refill)} new fill cells")


if __name__ == "__main__":
    main()
