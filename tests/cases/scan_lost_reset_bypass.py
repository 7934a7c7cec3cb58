#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_lost_reset_bypass.py   Stitched netlist whose reset synchronizers ignore test_mode
# ----------------------------------------------------------------------------

# usage: scan_lost_reset_bypass.py GOOD.v BAD.v
# The select of every mux driven straight from test_mode is tied low, so
# each reset synchronizer passes its voted chain even in test mode, and the
# first shifted 0 that reaches it resets its domain. make scan-sim with
# STITCHED_NETLIST=BAD.v must fail.

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    text = handle.read()

mux = re.compile(r"(\ssg13g2_mux2_\d+\s+\S+\s*\()(.*?)(\);)", re.S)


def untie(match):
    body, count = re.subn(r"\.S\s*\(\s*test_mode\s*\)", ".S(1'b0)", match.group(2))
    untie.count += count
    return match.group(1) + body + match.group(3)


untie.count = 0
text = mux.sub(untie, text)
if untie.count == 0:
    sys.exit(f"no mux selected by test_mode in {good}")

with open(bad, "w") as handle:
    handle.write(text)
print(f"{untie.count} muxes no longer selected by test_mode")
