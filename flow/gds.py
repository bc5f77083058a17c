# GDS stream-out

import os
import re
import sys

import klayout.db as db

tech_lists, def_file, gds_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Cells with no layout of their own. The register files ship only a LEF, so they stay empty.
allowed_empty = re.compile(r"fakeregfile_.*")

# Read the LEF lists that the technology set-up wrote
lists = {}
with open(tech_lists) as handle:
    for line in handle:
        found = re.match(r"set (\w+) \{?([^{}]*)\}?$", line.strip())
        if found:
            lists[found.group(1)] = found.group(2).split()
lefs = lists["tech_lef"] + lists["cell_lefs"] + lists["macro_lefs"]
cell_gds = []
for lef in lists["cell_lefs"]:
    flavour = re.search(r"_28_(\w+)_1x_(\d+a)\.lef$", lef)
    cell_gds.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour.group(1)}_{flavour.group(2)}.gds"))

# Load the platform's layer map with absolute LEF paths
# The technology file names its LEFs relative to the DEF's folder, and a DEF read from anywhere
# else would silently lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = True

print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# Replace the LEF abstracts by the cells' layouts
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    print(f"gds: merging {gds}")
    layout.read(gds)

# Keep only the design's own tree
final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty abstract")
        else:
            print(f"gds: ERROR, {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: ERROR, {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(f"gds: FAIL, {errors} errors")

final.write(gds_file)
print(f"gds: wrote {gds_file} with {final.cells()} cells")
