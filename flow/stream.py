import os
import sys

import pya

# Variables come from klayout -rd: def_file, gds_file, top, kit_lef (space
# separated, technology first), pdk_root.
tech_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech")
libs = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
cell_gds = [os.path.join(libs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [
    os.path.join(libs, "sg13g2_sram", "gds", name + ".gds")
    for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")
]

# The LEF files are given by absolute path, because the technology's own
# paths count from the DEF's folder and a miss drops the vias with only a
# warning.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in kit_lef.split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views from the kit's GDS in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# Every cell that the DEF places needs a layout. Some cells inside the RAMs'
# own GDS are empty by design, so only the placed ones are judged.
errors = 0
top_cell = output.cell(top)
for index in top_cell.each_child_cell():
    cell = output.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print("stream: cell %s has no layout" % cell.name)
        errors += 1
for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print("stream: cell %s is not placed" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print("stream: wrote %s with %d cells" % (gds_file, output.cells()))
