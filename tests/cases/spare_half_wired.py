#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_half_wired.py   Placed DEF with a spare wired and left tied
# ----------------------------------------------------------------------------

# usage: spare_half_wired.py GOOD.def BAD.def
# The first spare NAND gate drives its cluster's inverter through a new net,
# while both its own inputs stay on the tie net, as an ECO left half done
# would. scripts/check_floorplan.tcl must fail on the result.

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    text = handle.read()

found = re.search(r"^\s*- (spare_\w+)_nand2 ", text, re.M)
if not found:
    sys.exit(f"no spare NAND gate in {good}")
cluster = found.group(1)

# The inverter leaves the tie net for the new one
tie = re.compile(r"(^\s*- " + re.escape(cluster) + r"_low\b.*?;)", re.M | re.S)
net = tie.search(text)
pin = f"( {cluster}_inv A )"
if not net or pin not in net.group(1):
    sys.exit(f"no tie net of {cluster} with {pin} in {good}")
text = text[:net.start()] + net.group(1).replace(pin, "") + text[net.end():]

count = re.search(r"^NETS (\d+) ;", text, re.M)
text = text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;" + text[count.end():]
text = text.replace("END NETS", f"    - {cluster}_half ( {cluster}_nand2 Y ) {pin} ;\nEND NETS", 1)

with open(bad, "w") as handle:
    handle.write(text)
print(f"{cluster}_nand2 drives {cluster}_inv with its inputs still tied")
