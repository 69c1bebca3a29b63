import os
import re
import sys

import pya

# klayout -zz -r stream.py -rd def_file=DEF -rd gds_file=GDS -rd block_lefs="A.lef B.lef" -rd block_gds="A.gds B.gds"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
kit_lefs = [os.path.join(platform, "lef", name) for name in
            ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "R L SL".split()]]
kit_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in "R L SL".split()]
partition_lefs = [os.path.abspath(path) for path in block_lefs.split()]
partition_gds = [os.path.abspath(path) for path in block_gds.split()]

# The platform's layer map is read at run time. Its LEF paths count from the DEF's folder, so the LEFs are
# given here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = kit_lefs + partition_lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

masters = set()
for lef in kit_lefs + partition_lefs:
    with open(lef) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

# the kit's cells
for library in kit_gds:
    layout.read(library)

# Each partition's own GDS goes into its cell as a copy of its tree. Cells of the partition that share a name
# with one of the top, a via or a kit cell, get a new name, so that neither changes the other.
for path in partition_gds:
    source = pya.Layout()
    source.read(path)
    block = source.top_cell()
    target = layout.cell(block.name)
    if target is None:
        print(f"{block.name} of {path} is not placed in the top")
        sys.exit(1)
    target.clear()
    target.copy_tree(block)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters and cell.bbox().empty():
        missing.append(cell.name)
if missing:
    print(f"no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# only the design's tree, without the unused cells of the libraries
result = pya.Layout()
result.dbu = layout.dbu
written = result.create_cell(top.name)
written.copy_tree(top)
result.write(gds_file)
print(f"wrote {gds_file}: {len(list(result.each_cell()))} cells")
