#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization_short_core.py   Placed DEF whose core lost its north rows
# ----------------------------------------------------------------------------

# usage: utilization_short_core.py GOOD.def BAD.def
# The rows in the northern fifth of the core are dropped, as if the outline
# had been sized from a smaller netlist, so the same cells fill a smaller
# core. make utilization with PLACED_DEF pointing at the result must fail.

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    lines = handle.readlines()

row = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) ")
heights = [int(match.group(1)) for match in map(row.match, lines) if match]
if not heights:
    sys.exit(f"no ROW in {good}")
limit = min(heights) + 0.8 * (max(heights) - min(heights))

kept = [line for line in lines if not (row.match(line) and int(row.match(line).group(1)) > limit)]
with open(bad, "w") as handle:
    handle.writelines(kept)
print(f"{len(lines) - len(kept)} of {len(heights)} rows dropped")
