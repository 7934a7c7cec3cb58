#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_renamed.py   Placed DEF with one spare gate under a plain name
# ----------------------------------------------------------------------------

# usage: spare_renamed.py GOOD.def BAD.def [SPARE [NAME]]
# The spare SPARE (default the first spare NAND gate in the DEF) is renamed
# to NAME (default u_eco_nand2), as if an edit had taken it without using
# it. Its cluster then lacks the gate, and a gate that drives nothing has no
# spare name. scripts/check_floorplan.tcl must fail on the result.

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    text = handle.read()

if len(sys.argv) > 3:
    spare = sys.argv[3]
else:
    found = re.search(r"^\s*- (spare_\w+_nand2) ", text, re.M)
    if not found:
        sys.exit(f"no spare NAND gate in {good}")
    spare = found.group(1)
name = sys.argv[4] if len(sys.argv) > 4 else "u_eco_nand2"

pattern = re.compile(r"(?<![\w\\])" + re.escape(spare) + r"(?![\w\[])")
text, count = pattern.subn(name, text)
if count == 0:
    sys.exit(f"no {spare} in {good}")

with open(bad, "w") as handle:
    handle.write(text)
print(f"{spare} renamed to {name} at {count} places")
