"""Picture of the release 1.3 change's region: released cells in grey, spare cells in pink, the used
spares in red, released wiring of the touched nets in light blue, the new wires in blue and the removed
pieces in orange, with the register block's hclk leaf below.

usage: $PYTHON_EXE flow/revision/picture.py FINAL_DEF SHAPES PNG X0 Y0 X1 Y1 LEF..."""

import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "spares"))
import defdata  # noqa: E402


def main():
    def_file, shapes_file, png, *rest = sys.argv[1:]
    window = tuple(float(value) for value in rest[:4])
    lefs = rest[4:]
    layout_data = defdata.Layout(def_file, lefs)
    used = set()
    added, removed = [], []
    for line in open(shapes_file):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        box = tuple(float(value) for value in words[2:6])
        if words[0] == "cell":
            used.add(words[1])
        elif words[0] == "added":
            added.append(box)
        elif words[0] == "removed":
            removed.append(box)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("revision")
    kinds = ["cell", "spare", "used", "removed", "added"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    for cell in layout_data.cells:
        if cell.fill or cell.width == 0 or cell.height > 0.27:
            continue
        box = db.DBox(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height)
        kind = "used" if cell.name in used else "spare" if re.match(r"spare_g\d+_", cell.name) else "cell"
        top.shapes(layers[kind]).insert(box)
    for kind, boxes in (("added", added), ("removed", removed)):
        for x0, y0, x1, y1 in boxes:
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1).enlarged(0.03, 0.03))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    styles = {"cell": 0xd0d0d0, "spare": 0xf4a6a6, "used": 0xd62728, "removed": 0xff7f0e, "added": 0x1f4fd6}
    for number, kind in enumerate(kinds, 1):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = props.frame_color = styles[kind]
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    x0, y0, x1, y1 = window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 600
    view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))
    print(f"{png}: {len(used)} used spares, {len(added)} added and {len(removed)} removed shapes")


if __name__ == "__main__":
    main()
