#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_hits_swapped.py   Hand-off LEF with hit_in[64] and hit_in[65] swapped
# ----------------------------------------------------------------------------

# usage: lef_hits_swapped.py GOOD.lef BAD.lef
# The shapes of two neighbouring hit pins trade places, so strip 65 lies west
# of strip 64. Side and layer stay right. scripts/check_lef.py must fail on
# the strip order.

import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    lines = handle.readlines()

shapes = {}
pin = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif pin in ("hit_in[64]", "hit_in[65]") and words[:1] == ["RECT"]:
        shapes[pin] = index
if len(shapes) != 2:
    sys.exit(f"hit_in[64] and hit_in[65] not both found in {good}")
first, second = shapes["hit_in[64]"], shapes["hit_in[65]"]
lines[first], lines[second] = lines[second], lines[first]
with open(bad, "w") as handle:
    handle.writelines(lines)
print("hit_in[64] and hit_in[65] swapped")
