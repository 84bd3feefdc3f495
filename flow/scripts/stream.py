import os
import re
import sys
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD"]
design = os.environ["DESIGN_NAME"]

# The platform's .lyt gives the layer map and the DEF options. Its LEF paths
# would count from the DEF's folder, so the LEFs are named here in full.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]

layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.cell(design)

# CELL LAYOUTS
# The LEF abstracts are cleared, and the kit's GDS fills the same cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["STREAM_GDS"].split():
    layout.read(gds)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# The SRAMs' bit-cell kits hold some cells that are empty by design.
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
if empty:
    print(f"cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

stream.write(f"{build}/6_final.gds")
print(f"wrote {build}/6_final.gds with {stream.cells()} cells")
