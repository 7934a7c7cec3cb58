#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skew_unrouted_lane.py   Routed DEF with the lane_out[1] pin net unrouted
# ----------------------------------------------------------------------------

# usage: skew_unrouted_lane.py GOOD.def BAD.def [NET]
# The wires of the net (by default lane_out[1]) are dropped and only its
# connections stay, so its length from buffer to pin cannot be measured.
# make skew-table with SKEW_DEF pointing at the result must fail.

import sys

good, bad = sys.argv[1:3]
net = sys.argv[3] if len(sys.argv) > 3 else "lane_out[1]"

section = False
inside = False
dropped = 0
with open(good) as source, open(bad, "w") as target:
    for line in source:
        fields = line.split()
        if fields[:1] == ["NETS"]:
            section = True
        elif fields[:2] == ["END", "NETS"]:
            section = False
        elif section and fields[:2] == ["-", net]:
            inside = True
        if inside:
            if fields and fields[0] in ("+", "NEW") and (fields[0] == "NEW" or fields[1] in ("ROUTED", "FIXED", "COVER")):
                dropped += 1
                if fields[-1] == ";":
                    target.write("      ;\n")
                    inside = False
                continue
            if fields and fields[-1] == ";":
                inside = False
        target.write(line)

if not dropped:
    sys.exit(f"no wire of {net} in {good}")
print(f"{dropped} wire statements of {net} dropped")
