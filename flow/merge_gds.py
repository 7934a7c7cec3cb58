# ----------------------------------------------------------------------------
# merge_gds.py   Final GDS from the routed DEF and the kit layouts
# ----------------------------------------------------------------------------

# klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS

import os
import re
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The SRAM layouts hold empty placeholder cells of their bit cell kit
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def view(name, kind):
    for folder in (f"{platform}/{kind}", f"{kit}/sg13g2_sram/{kind}"):
        path = f"{folder}/{name}.{kind}"
        if os.path.exists(path):
            return path
    sys.exit(f"merge_gds: no {kind} view of {name}")


# ==== DEF ===================================================================

# LEF paths are given in full, because the technology file counts them from
# the DEF's folder and a miss only loses the vias with a warning. Cells and
# macros come in empty, and the GDS files below fill them.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [view(name, "lef") for name in macros]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ==== Cell layouts ==========================================================

for gds in [f"{platform}/gds/sg13g2_stdcell.gds"] + [view(name, "gds") for name in macros]:
    layout.read(gds)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()
         and not allowed_empty.fullmatch(cell.name)]
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file} with top cell {top.name}")
