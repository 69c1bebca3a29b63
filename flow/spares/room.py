"""Counts the room that a level's released layout leaves for spare groups, region by region: registers,
free sites (sites under fill and decap), free spans that hold a whole group, places where a spare scan
flip-flop fits clear of the released M2 wiring, and the share of M2 and M3 track length that no signal
wire takes.

usage: python3 flow/spares/room.py PLAN DEF LEF... [--group flow/spares/group.toml]"""

import argparse
import tomllib

import defdata
import sites

SITE = 0.054
TRACK = {"M2": 0.036, "M3": 0.036}


def boxes(region):
    box = region["box"]
    return box if isinstance(box[0], list) else [box]


def row_spans(layout, box):
    """Free spans (x0, x1, y, flipped) of the rows inside the box: runs of abutting fill cells."""
    fill = sorted((cell.y, cell.x, cell.x + cell.width, cell.orient == "FS") for cell in layout.cells
                  if cell.fill and defdata.inside(cell.centre, box))
    spans = []
    for y, x0, x1, flipped in fill:
        if spans and spans[-1][2] == y and abs(spans[-1][1] - x0) < 1e-6:
            spans[-1][1] = x1
        else:
            spans.append([x0, x1, y, flipped])
    return spans


def clipped_length(segment, box):
    _, layer, x0, y0, x1, y1 = segment
    if layer == "M2":
        if not box[1] <= y0 <= box[3]:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, box[2]) - max(low, box[0]))
    if not box[0] <= x0 <= box[2]:
        return 0.0
    low, high = sorted((y0, y1))
    return max(0.0, min(high, box[3]) - max(low, box[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--group", default="flow/spares/group.toml")
    args = parser.parse_args()

    plan = tomllib.load(open(args.plan, "rb"))
    group = tomllib.load(open(args.group, "rb"))
    layout = defdata.Layout(args.def_file, args.lefs)
    masters = [cell["master"] for cell in group["cell"]] + [group["tie_low"], group["tie_high"]]
    group_width = sum(layout.sizes[master][0] for master in masters)
    segments = list(layout.wires(set(TRACK)))
    flop = next(cell["master"] for cell in group["cell"] if cell["master"].startswith("SDF"))
    flop_width = layout.sizes[flop][0]
    pins, metal2 = sites.cell_shapes(args.lefs, {flop})
    access = sites.Access(layout, sites.TRACKS)

    print(f"{plan['level']}: a group is {len(masters)} cells, {group_width:.2f} um of row")
    print(f"{'region':22} {'registers':>9} {'sites':>8} {'free':>8} {'free %':>6} {'spans>=group':>12} "
          f"{'longest um':>10} {'flop places':>11} {'M2 free %':>9} {'M3 free %':>9}")
    for region in plan["region"] + plan.get("keep_out", []):
        registers = free_sites = free = whole = places = 0
        longest = 0.0
        track_length = {layer: 0.0 for layer in TRACK}
        used = {layer: 0.0 for layer in TRACK}
        for box in boxes(region):
            registers += sum(1 for cell in layout.cells if cell.register and defdata.inside(cell.centre, box))
            for row in layout.rows:
                if box[1] <= row.y + row.height / 2 <= box[3]:
                    overlap = min(row.x_end, box[2]) - max(row.x, box[0])
                    free_sites += max(0, round(overlap / SITE))
            for x0, x1, y, flipped in row_spans(layout, box):
                free += round((x1 - x0) / SITE)
                whole += (x1 - x0) >= group_width
                longest = max(longest, x1 - x0)
                x = x0
                while x + flop_width <= x1 + 1e-6:
                    if access.reachable(pins[flop], x, y, flop_width, flipped) and \
                            access.clear(metal2[flop], x, y, flipped):
                        places += 1
                        x += flop_width
                    else:
                        x += SITE
            width, height = box[2] - box[0], box[3] - box[1]
            track_length["M2"] += width * int(height / TRACK["M2"])
            track_length["M3"] += height * int(width / TRACK["M3"])
            for segment in segments:
                used[segment[1]] += clipped_length(segment, box)
        share = 100.0 * free / free_sites if free_sites else 0.0
        tracks = [100.0 * (1 - used[layer] / track_length[layer]) if track_length[layer] else 0.0
                  for layer in TRACK]
        print(f"{region['name']:22} {registers:9d} {free_sites:8d} {free:8d} {share:6.1f} {whole:12d} {longest:10.2f} "
              f"{places:11d} {tracks[0]:9.1f} {tracks[1]:9.1f}")


if __name__ == "__main__":
    main()
