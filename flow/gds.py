import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in
        ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "R L SL".split()]
        + ["fakeregfile_128x64.lef"]]
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in "R L SL".split()]

# Macros drawn as boxes only: their cells stay empty and the sign-off takes them as their LEF pins.
empty_allowed = re.compile(r"fakeregfile_.*")

# The platform's layer map is read at run time. Its LEF paths count from the DEF's folder, so they are given
# here in full instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

masters = set()
for lef in lefs:
    with open(lef) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

# cell abstracts out, the kit's layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
for library in libraries:
    layout.read(library)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters and cell.bbox().empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    print(f"no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# Only the design's tree is written, without the unused cells of the libraries.
result = pya.Layout()
result.dbu = layout.dbu
top_copy = result.create_cell(top.name)
top_copy.copy_tree(top)
# Without timestamps the same database streams to the same file, which the top's sign-off compares.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)
print(f"wrote {gds_file}: {len(list(top_copy.each_inst()))} instances, top {top.name}")
