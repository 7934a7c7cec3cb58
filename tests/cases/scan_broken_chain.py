#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_broken_chain.py   Stitched netlist with one flop skipped in a chain
# ----------------------------------------------------------------------------

# usage: scan_broken_chain.py GOOD.v CHAIN.txt BAD.v
# The scan input of the flop in the middle of the chain is reconnected to
# the output of the flop two places before it, so the chain loses one flop
# while its file still lists it. make scan-sim with STITCHED_NETLIST=BAD.v
# must fail.

import re
import sys

good, chain_file, bad = sys.argv[1:4]
with open(good) as handle:
    text = handle.read()
with open(chain_file) as handle:
    flops = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

middle = len(flops) // 2
source, target = flops[middle - 2], flops[middle]


def instance(name):
    pattern = re.compile(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no instance {name} in {good}")
    return match


source_q = re.search(r"\.Q\s*\((.*?)\)\s*[,)]", instance(source).group(1) + ")", re.S)
if not source_q:
    sys.exit(f"{source} has no Q connection")

block = instance(target)
body, count = re.subn(r"\.SCD\s*\(.*?\)(\s*[,)])", lambda match: f".SCD({source_q.group(1)}){match.group(1)}",
                      block.group(1) + ")", count=1, flags=re.S)
if count != 1:
    sys.exit(f"{target} has no SCD connection")

text = text[:block.start(1)] + body[:-1] + text[block.end(1):]
with open(bad, "w") as handle:
    handle.write(text)
print(f"{target}: SCD now from {source}")
