# ============================================================================
# merge_gds.py    Final GDS from the DEF and the cell layouts
# ============================================================================

# Run by KLayout, with def_file, gds_file and platform_dir given by -rd.

import glob
import os
import sys

import pya

# The macros have an abstract view only and stay empty cells
EMPTY_ALLOWED = ("fakeram7_",)

platform = platform_dir
lef_dir = os.path.join(platform, "lef")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, so the LEF files are named here with full paths, or the
# vias of the routing would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(lef_dir, "fakeram7_2048x39.lef"), os.path.join(lef_dir, "fakeram7_128x64.lef")]
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_resolution_mode = 0
config.paths_relative_to_cwd = True
config.read_lef_with_def = False

# Placement regions and blockages are no mask layers
config.produce_regions = False
config.produce_placement_blockages = False

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell that the design places has a layout, except the macros
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
        empty.append(cell.name)
if empty:
    print("cells without a layout: %s" % " ".join(sorted(set(empty))[:20]))
    sys.exit(1)

# The layer map puts the design's own pins on datatype 251, the pin
# purpose. They are copied to the drawing purpose too, so that the metal
# reaches every port.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        top.shapes(drawing).insert(shape)
        copied += 1
print("pin shapes copied to the drawing purpose: %d" % copied)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("wrote %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
