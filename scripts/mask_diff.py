# ----------------------------------------------------------------------------
# mask_diff.py   Layers that differ between two GDS files
# ----------------------------------------------------------------------------

# klayout -b -r scripts/mask_diff.py -rd before=A.gds -rd after=B.gds -rd output=FILE

import pya

layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)

# ==== Layers of either file =================================================

layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

# ==== XOR by layer ==========================================================

# The routing and its vias are compared. Standard cells and macros are left
# out, since the sign-off command's frozen check holds every cell and its
# place, so their layers differ only where the routing does.
def routing(layout, index):
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.unselect_cells("sg13g2_*")
    shapes.unselect_cells("RM_IHPSG13_*")
    return pya.Region(shapes)


lines = []
changed = 0
for layer, datatype in sorted(layers):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(routing(layout, index))
    difference = regions[0] ^ regions[1]
    difference.merge()
    area = difference.area() * layouts[1].dbu * layouts[1].dbu
    count = difference.count()
    if count:
        changed += 1
    lines.append(f"{layer:4d}/{datatype:<3d} {'changed' if count else 'same':8s} {count:8d} polygons {area:12.3f} um2")

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"mask_diff: {changed} of {len(layers)} layers differ")
