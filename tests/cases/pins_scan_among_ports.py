#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pins_scan_among_ports.py   Placed DEF with a scan pin among the read ports
# ----------------------------------------------------------------------------

# usage: pins_scan_among_ports.py GOOD.def BAD.def [PIN WEST EAST]
# PIN (default scan_out[7]) moves to the middle of the pins WEST and EAST
# (default rd_tag[1] and rd_tag[2]), where the stitching of release 1.0 put
# it. Every other pin stays. scripts/check_floorplan.tcl must fail on the
# result.

import re
import sys

good, bad = sys.argv[1:3]
pin, west, east = sys.argv[3:6] if len(sys.argv) > 5 else ("scan_out[7]", "rd_tag[1]", "rd_tag[2]")

with open(good) as handle:
    lines = handle.readlines()

start = re.compile(r"^\s*- (\S+) \+ NET ")
place = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$", re.S)

# Line of the placement of each pin in the PINS section
placed = {}
name = None
in_pins = False
for number, line in enumerate(lines):
    if line.startswith("PINS "):
        in_pins = True
    elif line.startswith("END PINS"):
        break
    elif in_pins and start.match(line):
        name = start.match(line).group(1)
    elif in_pins and name and place.match(line):
        placed[name] = number
        name = None

missing = [each for each in (pin, west, east) if each not in placed]
if missing:
    sys.exit(f"no placed pin {', '.join(missing)} in {good}")

coordinates = {each: place.match(lines[placed[each]]).groups() for each in (west, east)}
x = (int(coordinates[west][1]) + int(coordinates[east][1])) // 2
y = coordinates[west][2]
match = place.match(lines[placed[pin]])
lines[placed[pin]] = f"{match.group(1)}{x} {y}{match.group(4)}"

with open(bad, "w") as handle:
    handle.writelines(lines)
print(f"{pin} moved to x = {x} database units, between {west} and {east}")
