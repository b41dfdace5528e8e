import os

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))

# ROUTED DESIGN
# LEF paths in the technology count from the DEF's folder, so every LEF is
# given here with its full path, or the signal vias are lost.
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF places is replaced by its GDS view. A cell left
# without a layout stops the merge.
views = pya.Layout()
for path in gds.split():
    views.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    view = views.cell(cell.name)
    if view is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(view)

if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)))

layout.write(out)
print(f"stream: {top.name} written to {out} with {layout.cells()} cells")
