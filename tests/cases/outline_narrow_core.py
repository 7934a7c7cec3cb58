#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline_narrow_core.py   Placed DEF whose outline lost its east sites
# ----------------------------------------------------------------------------

# usage: outline_narrow_core.py GOOD.def BAD.def [SITES]
# The die and every row that reaches the east edge of the core end SITES
# sites (default 12) further west, as if the outline had been sized again
# from a smaller netlist. Cells and pins stay where they are.
# scripts/check_floorplan.tcl must fail on the result.

import re
import sys

good, bad = sys.argv[1:3]
sites = int(sys.argv[3]) if len(sys.argv) > 3 else 12

with open(good) as handle:
    lines = handle.readlines()

die = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
row = re.compile(r"^(ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO )(\d+)( BY 1 STEP (\d+) 0 ;.*)$", re.S)

rows = [match for match in map(row.match, lines) if match]
if not rows or not any(map(die.match, lines)):
    sys.exit(f"no DIEAREA or ROW in {good}")
step = int(rows[0].group(5))
east = max(int(match.group(2)) + int(match.group(3)) * step for match in rows)
cut = sites * step

changed = 0
for number, line in enumerate(lines):
    match = die.match(line)
    if match:
        x0, y0, x1, y1 = map(int, match.groups())
        lines[number] = f"DIEAREA ( {x0} {y0} ) ( {x1 - cut} {y1} ) ;\n"
        continue
    match = row.match(line)
    if match and int(match.group(2)) + int(match.group(3)) * step == east:
        lines[number] = f"{match.group(1)}{int(match.group(3)) - sites}{match.group(4)}"
        changed += 1

with open(bad, "w") as handle:
    handle.writelines(lines)
print(f"die and {changed} rows {cut} database units narrower")
