#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tmr_count.py   Triplicated registers of the RTL counted in a netlist
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

import verilog_netlist

# Registers whose bits must each stay a flop of their own
TRIPLICATED = {
    "tmr_reg":    ("copy0", "copy1", "copy2"),
    "reset_sync": ("stage1", "stage2"),
}

FLOP_MASTER = re.compile(r"^sg13g2_s?df")
OUTPUT_PINS = ("Q", "Q_N")


def base_name(module_name, module):
    hdlname = module.get("attributes", {}).get("hdlname")
    if hdlname:
        return hdlname.split()[-1]
    if module_name.startswith("$paramod"):
        return module_name.split("\\")[1]
    return module_name


def expected_registers(design, top):
    """(instance path, module, register, width) for every triplicated register."""
    modules = design["modules"]
    found = []

    def walk(module_name, path):
        module = modules[module_name]
        base = base_name(module_name, module)
        if base in TRIPLICATED:
            for register in TRIPLICATED[base]:
                width = len(module["netnames"][register]["bits"])
                found.append((path, base, register, width))
            return
        for cell_name, cell in module["cells"].items():
            if cell["type"] in modules:
                walk(cell["type"], f"{path}.{cell_name}" if path else cell_name)

    walk(top, "")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="elaborated RTL as JSON")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rdo_core")
    options = parser.parse_args()

    with open(options.rtl) as handle:
        design = json.load(handle)
    registers = expected_registers(design, options.top)
    if not registers:
        sys.exit(f"FAIL: no instance of {', '.join(TRIPLICATED)} under {options.top}")

    netlist = verilog_netlist.top_module(options.netlist, options.top)
    fanout = netlist.fanout()

    # Flops by register bit, without the synthesis suffix
    flops = {}
    for instance in netlist.instances:
        if FLOP_MASTER.match(instance.master):
            key = re.sub(r"\$[^.\[\]]*$", "", instance.name)
            flops.setdefault(key, []).append(instance)

    # Expected bits
    failures = []
    expected_keys = set()
    rows = {}
    for path, base, register, width in registers:
        row = rows.setdefault(path, [base, width, 0, 0])
        for bit in range(width):
            row[2] += 1
            keys = [f"{path}.{register}[{bit}]"] + ([f"{path}.{register}"] if width == 1 else [])
            expected_keys.update(keys)
            matches = [flop for key in keys for flop in flops.get(key, [])]
            if not matches:
                failures.append(f"missing or merged: {keys[0]}")
                continue
            loaded = [flop for flop in matches
                      if any(fanout[net] > 1 for pin in OUTPUT_PINS if pin in flop.pins
                             for net in verilog_netlist.net_bits(flop.pins[pin]))]
            if not loaded:
                failures.append(f"drives nothing: {keys[0]}")
                continue
            row[3] += 1

    # Copies that the RTL no longer has. sync_2ff shares the stage names of
    # reset_sync, so only the copy names are looked for.
    pattern = re.compile(r"\.(%s)(\[\d+\])?$" % "|".join(TRIPLICATED["tmr_reg"]))
    for key in sorted(flops):
        if pattern.search(key) and key not in expected_keys:
            failures.append(f"not in the RTL: {key}")

    # Report
    def natural(text):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]

    print(f"{'instance':<40} {'module':<11} {'width':>5} {'flops':>6} {'found':>6}")
    for path in sorted(rows, key=natural):
        base, width, expected, found = rows[path]
        print(f"{path:<40} {base:<11} {width:>5} {expected:>6} {found:>6}")
    total = sum(row[2] for row in rows.values())
    kept = sum(row[3] for row in rows.values())
    print(f"{'total':<58} {total:>6} {kept:>6}")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    if failures:
        print(f"TMR-COUNT FAIL: {kept} of {total} triplicated flops kept in {options.netlist}")
        sys.exit(1)
    print(f"TMR-COUNT PASS: {kept} of {total} triplicated flops kept in {options.netlist}")


if __name__ == "__main__":
    main()
