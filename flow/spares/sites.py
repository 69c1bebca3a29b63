"""Chooses the sites of a level's spare groups from its plan and its released layout, and writes them as
Tcl data for the spare stage.

Each group stands at the centre of one cluster of the level's registers (k-means from a farthest-point
start, so the result repeats exactly), and its cells take the free sites nearest that centre: sites under
fill or decap, in rows outside the plan's keep-out boxes. The fill that they cover gives way, and the
rest of each removed fill cell's sites get new fill.

usage: python3 flow/spares/sites.py PLAN GROUP DEF OUT_FOLDER LEF..."""

import math
import sys
import tomllib

import defdata

SITE = 0.054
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


def take_site(spans, anchor, width, height):
    """The free place nearest the anchor for a cell of this width; the span is split around it."""
    best = None
    for index, (x0, x1, y, _) in enumerate(spans):
        if x1 - x0 < width - 1e-6 or abs(y - anchor[1]) > 30:
            continue
        x = min(max(anchor[0] - width / 2, x0), x1 - width)
        x = x0 + round((x - x0) / SITE) * SITE
        distance = math.dist((x + width / 2, y + height / 2), anchor)
        if best is None or distance < best[0]:
            best = (distance, index, x)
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

    # the low tie drives the group's inputs, so it stands nearest the centre, then the widest cells
    members = [("tie_low", group["tie_low"])]
    members += sorted(((cell["name"], cell["master"]) for cell in group["cell"]),
                      key=lambda member: -layout.sizes[member[1]][0])
    members += [("tie_high", group["tie_high"])]

    placed = []
    for number, anchor in enumerate(anchors):
        for name, master in members:
            width, height = layout.sizes[master]
            x, y, orient = take_site(spans, anchor, width, height)
            placed.append((f"spare_g{number:02d}_{name}", master, x, y, orient, width, f"g{number:02d}", anchor))

    # fill under the new cells gives way; its other sites get new fill
    by_row = {}
    for name, master, x, y, orient, width, *_ in placed:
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
        for name, master, x, y, orient, _, number, _ in placed:
            tcl.write(f"    {{{name} {master} {round(x * units)} {round(y * units)} {orient} {number}}}\n")
        tcl.write("}\nset spare_fill_added {\n")
        for index, (master, x, y, orient) in enumerate(refill):
            tcl.write(f"    {{spare_fill_{index} {master} {round(x * units)} {round(y * units)} {orient}}}\n")
        tcl.write("}\n")
    with open(f"{out}/groups.txt", "w") as listing:
        for number, anchor in enumerate(anchors):
            cells = [p for p in placed if p[6] == f"g{number:02d}"]
            reach = max(math.dist((p[2] + p[5] / 2, p[3] + 0.135), anchor) for p in cells)
            listing.write(f"g{number:02d} {anchor[0]:.2f} {anchor[1]:.2f} {reach:.2f}\n")
    with open(f"{out}/spare_flops.txt", "w") as flops:
        for name, master, *_ in placed:
            if master.startswith("SDF"):
                flops.write(name + "\n")
    print(f"{plan['level']}: {len(anchors)} groups, {len(placed)} cells, {len(removed)} fill cells give way, "
          f"{len(refill)} new fill cells")


if __name__ == "__main__":
    main()
