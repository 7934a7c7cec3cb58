#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_corner.py   SPEF of one RC corner from the nominal extraction
# ----------------------------------------------------------------------------

# usage: spef_corner.py NOMINAL.spef SCALE CORNER.spef
# Every resistance and capacitance, net totals included, is multiplied by
# SCALE. Connections, names and units stay as they are.

import sys

nominal, scale, corner = sys.argv[1], float(sys.argv[2]), sys.argv[3]

section = ""
nets = 0
with open(nominal) as source, open(corner, "w") as target:
    for line in source:
        if line.startswith("*"):
            fields = line.split()
            if fields[0] == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * scale:.6g}\n"
                nets += 1
            section = fields[0] if fields else section
        elif section in ("*CAP", "*RES"):
            fields = line.split()
            if len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * scale:.6g}"
                line = " ".join(fields) + "\n"
        target.write(line)

if nets == 0:
    sys.exit(f"FAIL: {nominal} holds no net")
print(f"{nets} nets of {nominal} scaled by {scale:g} into {corner}")
