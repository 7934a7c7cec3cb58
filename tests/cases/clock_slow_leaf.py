#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_slow_leaf.py   SPEF with one core_clk leaf net made resistive
# ----------------------------------------------------------------------------

# usage: clock_slow_leaf.py GOOD.spef BAD.spef [NET [FACTOR]]
# Every resistance of the leaf net (by default clknet_leaf_0_core_clk_tap0)
# is multiplied by FACTOR (default 20000), so its registers are clocked late.
# make clock-report with SPEF_SLOW pointing at the result must fail.

import sys

good, bad = sys.argv[1:3]
net = sys.argv[3] if len(sys.argv) > 3 else "clknet_leaf_0_core_clk_tap0"
factor = float(sys.argv[4]) if len(sys.argv) > 4 else 20000.0

# The net's index in the name map, if the SPEF has one
reference = net
with open(good) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == net:
            reference = fields[0]
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break

scaled = 0
inside = False
section = ""
with open(good) as source, open(bad, "w") as target:
    for line in source:
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == reference
            section = ""
        elif inside and line.startswith("*"):
            section = fields[0]
            if section == "*END":
                inside = False
        elif inside and section == "*RES" and len(fields) == 4:
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:g}\n"
            scaled += 1
        target.write(line)

if not scaled:
    sys.exit(f"no resistance of {net} in {good}")
print(f"{scaled} resistances of {net} multiplied by {factor:g}")
