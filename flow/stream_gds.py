import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
kit_lefs = [os.path.join(platform, "lef", name) for name in
            ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "R L SL".split()]]
kit_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in "R L SL".split()]


class StreamError(Exception):
    pass


def stream(def_file, gds_file, lefs=(), blocks=(), empty_allowed=None):
    lefs = kit_lefs + [os.path.abspath(path) for path in lefs]

    # The platform's layer map is read at run time. Its LEF paths count from the DEF's folder, so the LEFs
    # are given here in full.
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # cell abstracts out, the kit's layouts in
    masters = set()
    for lef in lefs:
        with open(lef) as handle:
            masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
    for library in kit_gds:
        layout.read(library)

    # A block's cells that share a name with one of the top, a via or a kit cell get a new name in the
    # copy, so that neither changes the other.
    for path in blocks:
        source = pya.Layout()
        source.read(os.path.abspath(path))
        block = source.top_cell()
        target = layout.cell(block.name)
        if target is None:
            raise StreamError(f"{block.name} of {path} is not placed in {top.name}")
        target.clear()
        target.copy_tree(block)

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in masters and cell.bbox().empty():
            if empty_allowed is None or not re.fullmatch(empty_allowed, cell.name):
                missing.append(cell.name)
    if missing:
        raise StreamError(f"no layout for {', '.join(sorted(missing))}")

    return write(layout, top, gds_file)


def write(layout, top, gds_file):
    # only the design's tree, without the unused cells of the libraries
    result = pya.Layout()
    result.dbu = layout.dbu
    written = result.create_cell(top.name)
    written.copy_tree(top)

    # Without timestamps the same inputs stream to the same bytes, which make handoff compares.
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    result.write(gds_file, options)
    return result
