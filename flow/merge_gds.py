# GDS merge of a routed DEF with the cell layouts

import os
import re
import sys

import pya

platform = os.environ["PLATFORM"]
release = os.environ["RELEASE"]
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
top_name = os.environ.get("DESIGN", "hazel_cls")
black_box = re.compile(os.environ.get("MERGE_BLACK_BOX", "fakeram_.*"))
vts = ["L", "R", "SL"]

# Read the DEF with absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere would then lose
# its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vts]
lef_files += sorted(os.path.join(release, "lef", name) for name in os.listdir(os.path.join(release, "lef")))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print("merge: read %s" % def_file)

# Empty every cell but the top and the vias, to be filled from the cell layouts
top = layout.cell(top_name)
if top is None:
    sys.exit("merge: no cell %s in %s" % (top_name, def_file))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for vt in vts:
    path = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt)
    layout.read(path)
    print("merge: read %s" % path)

# Keep only the design's own tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
boxes = set()
for cell in result.each_cell():
    if cell.is_empty():
        if black_box.match(cell.name):
            boxes.add(cell.name)
        else:
            print("merge: cell %s has no layout" % cell.name)
            errors += 1
for name in sorted(boxes):
    print("merge: %s has no layout in the kit and stays a black box" % name)
if errors:
    sys.exit("merge: %d cells without layout" % errors)

result.write(gds_file)
print("merge: wrote %s" % gds_file)
