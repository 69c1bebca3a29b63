"""Picture of a level with its spare groups: the level's cells in grey, its macros and partitions in a
darker grey, each spare cell in red and a red frame round each group, so that the groups show at the
scale of the whole level.

usage: $PYTHON_EXE flow/spares/picture.py DEF PNG LEF..."""

import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defdata  # noqa: E402

FRAME = 1.5


def main():
    def_file, png, *lefs = sys.argv[1:]
    layout_data = defdata.Layout(def_file, lefs)
    x0, y0, x1, y1 = layout_data.die

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    kinds = ["die", "block", "cell", "spare", "group"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    top.shapes(layers["die"]).insert(db.DBox(x0, y0, x1, y1))

    groups = {}
    for cell in layout_data.cells:
        if cell.fill or cell.width == 0:
            continue
        box = db.DBox(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height)
        match = re.match(r"spare_(g\d+)_", cell.name)
        if match:
            top.shapes(layers["spare"]).insert(box)
            groups[match.group(1)] = groups.get(match.group(1), db.DBox()) + box
        else:
            top.shapes(layers["block" if cell.height > 0.27 else "cell"]).insert(box)
    for box in groups.values():
        outer = box.enlarged(FRAME, FRAME)
        frame = db.Region(db.Box.from_dbox(outer.transformed(db.DCplxTrans(1000)))) - \
            db.Region(db.Box.from_dbox(outer.enlarged(-0.6, -0.6).transformed(db.DCplxTrans(1000))))
        top.shapes(layers["group"]).insert(frame)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    styles = {"die": (0xffffff, 0x000000), "block": (0x7f7f7f, 0x7f7f7f), "cell": (0xc8c8c8, 0xc8c8c8),
              "spare": (0xd62728, 0xd62728), "group": (0xd62728, 0xd62728)}
    for kind in kinds:
        props = lay.LayerPropertiesNode()
        props.source = f"{kinds.index(kind) + 1}/0@1"
        props.fill_color, props.frame_color = styles[kind]
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(x0 - 1, y0 - 1, x1 + 1, y1 + 1))
    width = 1000
    view.save_image(png, width, int(width * (y1 - y0 + 2) / (x1 - x0 + 2)))
    print(f"{png}: {len(groups)} groups")


if __name__ == "__main__":
    main()
