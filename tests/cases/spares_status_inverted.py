#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares_status_inverted.py   Routed DEF whose STATUS decode has one polarity
# ----------------------------------------------------------------------------

# usage: spares_status_inverted.py GOOD.def FOLDER
# make eco-spares must pass on GOOD.def. The copy in FOLDER has the driver of
# the not STATUS net that it found turned into the cell of the other polarity
# (an inverter into a buffer, OR into NOR, AND into NAND), so that the layout
# holds STATUS but not its inverse. eco-spares must then fail on that query.
# Where a load of that net inverts it again, as on the 1.1 layout, the case
# cannot show the failure and says so.

import re
import subprocess
import sys

SWAP = {"inv": ("buf", "X"), "buf": ("inv", "Y"), "or2": ("nor2", "Y"), "nor2": ("or2", "X"),
        "and2": ("nand2", "Y"), "nand2": ("and2", "X")}


def eco_spares(path, log):
    run = subprocess.run(["make", "--no-print-directory", "eco-spares", f"ECO_SPARES_INPUT={path}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(run.stdout)
    return run.returncode, run.stdout


def fail(message):
    print(f"spares_status_inverted: {message}")
    sys.exit(1)


good, folder = sys.argv[1:3]
subprocess.run(["mkdir", "-p", folder], check=True)

status, output = eco_spares(good, f"{folder}/good.log")
found = re.search(r"^not STATUS\s+(\S+)\s+(\S+)", output, re.M)
if status != 0 or not found:
    print(output[-2000:])
    fail("eco-spares does not pass on the good DEF, so the case shows nothing")
net = found.group(1)

with open(good) as handle:
    text = handle.read()

# The net's block in the NETS section, and its driver pin
nets = text.index("\nNETS ")
block = re.compile(r"^\s*- " + re.escape(net) + r"(\s.*?);", re.M | re.S).search(text, nets)
if not block:
    fail(f"no net {net} in {good}")
driver = None
for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.group(1)):
    component = re.search(r"^\s*- " + re.escape(inst) + r" sg13g2_([a-z0-9]+)_(\d+) ", text, re.M)
    if component and component.group(1) in SWAP and pin in ("X", "Y"):
        driver = (inst, pin, component)
        break
if not driver:
    fail(f"the driver of {net} is no cell that the case can invert")
inst, pin, component = driver
kind, drive = component.group(1), component.group(2)
other, other_pin = SWAP[kind]

start, end = component.span()
text = text[:start] + component.group(0).replace(f"sg13g2_{kind}_{drive}", f"sg13g2_{other}_{drive}") + text[end:]
block = re.compile(r"^\s*- " + re.escape(net) + r"(\s.*?);", re.M | re.S).search(text, nets)
new_block = block.group(0).replace(f"( {inst} {pin} )", f"( {inst} {other_pin} )", 1)
if new_block == block.group(0):
    fail(f"the pin {inst} {pin} is not written as expected in {net}")
text = text[:block.start()] + new_block + text[block.end():]

bad = f"{folder}/6_final.def"
with open(bad, "w") as handle:
    handle.write(text)
print(f"spares_status_inverted: {inst} turned from sg13g2_{kind}_{drive} into sg13g2_{other}_{drive}")

status, output = eco_spares(bad, f"{folder}/bad.log")
print("\n".join(line for line in output.splitlines() if line.startswith(("FAIL", "ECO-SPARES"))))
if status == 0:
    again = re.search(r"^not STATUS\s+(\S+)", output, re.M)
    if again and again.group(1) != net:
        fail(f"a load of {net} gives the table again on {again.group(1)}, so this layout shows nothing")
    fail("eco-spares passed on a layout without the inverse STATUS decode")
if not re.search(r"^FAIL: not STATUS: no net has the table \S+, \d+ nets have the inverse", output, re.M):
    fail("eco-spares failed for another reason")
print("spares_status_inverted: eco-spares failed as it must")
