#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pin_moved.py   Hand-off LEF with lane_out[1] moved to the south edge
# ----------------------------------------------------------------------------

# usage: lef_pin_moved.py GOOD.lef BAD.lef
# The Metal3 shape of lane_out[1] is turned on its side and moved from the
# east edge to the south edge, 3000 um from the west end. scripts/check_lef.py
# must fail on the result.

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    lines = handle.readlines()

pin = None
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif pin == "lane_out[1]" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        lines[index] = re.sub(r"RECT .*;", f"RECT  3000 0 {3000 + y2 - y1:.2f} {x2 - x1:.2f} ;", line)
        moved += 1
if not moved:
    sys.exit(f"no shape of lane_out[1] in {good}")
with open(bad, "w") as handle:
    handle.writelines(lines)
print(f"{moved} shape of lane_out[1] moved to the south edge")
