"""Map of the cells around an ECO: new cells in red, the start database's cells in grey, fill in pale blue."""

# usage: $PYTHON_EXE flow/eco/region_map.py DEF ADDED_LIST PNG LEF...

import re
import sys

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", body):
        name, master, x, y, orient = match.groups()
        yield name, master, int(x) / units, int(y) / units, orient


def main():
    def_file, added_list, png, *lefs = sys.argv[1:]
    added = {line.split()[0] for line in open(added_list) if line.strip()}
    sizes = cell_sizes(lefs)
    cells = list(components(def_file))
    placed = [cell for cell in cells if cell[0] in added]
    margin = 3.0
    x0 = max(min(c[2] for c in placed) - margin, 0)
    y0 = max(min(c[3] for c in placed) - margin, 0)
    x1 = max(c[2] + sizes[c[1]][0] for c in placed) + margin
    y1 = max(c[3] + sizes[c[1]][1] for c in placed) + margin

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("region")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["start", "new", "fill"], 1)}
    for name, master, x, y, _ in cells:
        if master not in sizes or x > x1 or y > y1:
            continue
        width, height = sizes[master]
        if x + width < x0 or y + height < y0:
            continue
        kind = "new" if name in added else "fill" if master.startswith(("FILLER", "DECAP")) else "start"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    for kind, colour in (("fill", 0xcfe3f5), ("start", 0x9a9a9a), ("new", 0xd62728)):
        props = lay.LayerPropertiesNode()
        props.source = f"{list(layers).index(kind) + 1}/0@1"
        props.fill_color = colour
        props.frame_color = 0x303030
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 1600
    view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))
    print(f"{png}: ({x0:.2f} {y0:.2f}) to ({x1:.2f} {y1:.2f}) um, {len(placed)} new cells")


if __name__ == "__main__":
    main()
