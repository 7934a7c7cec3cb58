#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_late_output.py   Timing view with one clock-to-output arc made late
# ----------------------------------------------------------------------------

# usage: view_late_output.py GOOD.lib BAD.lib [PORT [PS]]
# Every value of the late rising_edge arc of PORT (by default trig_ready)
# grows by PS (default 50). make view-check with VIEW_LIB_func_slow pointing at
# the result must fail.

import re
import sys

good, bad = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "trig_ready"
shift = (float(sys.argv[4]) if len(sys.argv) > 4 else 50.0) / 1000.0

with open(good) as handle:
    lines = handle.readlines()

def raise_values(text):
    return re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
        f"{float(value) + shift:.5f}" for value in match.group(1).split(",")) + '"', text)


inside = False
arc = []
changed = 0
table = False
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("', line):
        inside = line.strip().startswith(f'pin("{port}")')
    if not inside or changed == 2:
        continue
    if line.strip() == "timing() {":
        arc = []
    arc.append(line)
    late = not any("sdf_cond" in text for text in arc) and any("rising_edge" in text for text in arc)
    if late and line.strip().startswith("cell_rise("):
        table = True
    elif table and "values(" in line or table and changed == 1:
        lines[number] = raise_values(line)
        changed = 2 if line.rstrip().endswith(");") else 1

if not changed:
    sys.exit(f"no late rising_edge arc of {port} in {good}")
with open(bad, "w") as handle:
    handle.writelines(lines)
print(f"late cell_rise of {port} raised by {shift * 1000:g} ps")
