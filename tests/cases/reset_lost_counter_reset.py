#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_lost_counter_reset.py   Netlist whose core ready counter has no reset
# ----------------------------------------------------------------------------

# usage: reset_lost_counter_reset.py GOOD.v BAD.v
# The reset pins of the u_core_ready count flops are tied inactive, so the
# count starts unknown and stays so, and rd_ready is unknown after the core
# release. make reset-sim with RESET_NETLIST=BAD.v must fail.

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    text = handle.read()

flop = re.compile(r"(\s\\u_core_ready\.count\[\d+\]\S*\s*\()(.*?)(\);)", re.S)


def untie(match):
    body = re.sub(r"\.RESET_B\s*\(.*?\)(\s*[,)])", r".RESET_B(1'b1)\1", match.group(2) + ")", count=1, flags=re.S)
    return match.group(1) + body[:-1] + match.group(3)


text, count = flop.subn(untie, text)
if count == 0:
    sys.exit(f"no u_core_ready count flop in {good}")

with open(bad, "w") as handle:
    handle.write(text)
print(f"{count} u_core_ready count flops without reset")
