import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# the kit's layer map puts pins and labels on the datatypes that its cells and macros use
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]

# cells and macros come from their own GDS, never from their LEF views
config.macro_resolution_mode = 2
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in layouts:
    layout.read(path)

# The macros' GDS hold a few empty bit-cell frames of their own, which are drawn in their parents.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("stream: %d cells without layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# keep only the design's own tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print("stream: %s, %d cells under %s" % (gds_file, len(top.called_cells()), top.name))
