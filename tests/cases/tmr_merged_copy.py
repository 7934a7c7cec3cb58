#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tmr_merged_copy.py   Netlist with one latency copy merged into another
# ----------------------------------------------------------------------------

# usage: tmr_merged_copy.py GOOD.v BAD.v
# Bit 3 of copy2 of the latency register is deleted and its loads move to
# copy0, as synthesis does when it joins equal registers. make tmr-count
# with TMR_NETLIST=BAD.v must fail.

import re
import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    text = handle.read()

merged = r"\u_config_regs.u_latency.copy2[3]"
kept = r"\u_config_regs.u_latency.copy0[3]"

instance = re.compile(r"\n\s*\w+\s+" + re.escape(merged) + r"\$\S*\s*\(.*?\);", re.S)
text, count = instance.subn("", text, count=1)
if count != 1:
    sys.exit(f"no instance {merged} in {good}")

text = text.replace(merged + " ", kept + " ")

with open(bad, "w") as handle:
    handle.write(text)
