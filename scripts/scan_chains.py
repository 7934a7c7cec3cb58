#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py   Chain files against a stitched netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import verilog_netlist

DOMAINS = {"core_clk": 0, "link_clk": 1, "ring_clk": 2}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FLOP = re.compile(r"^sg13g2_s?df")
HEADER = re.compile(r"#\s*chain (\d+), (\w+), scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops")


def read_chain(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines:
        sys.exit(f"FAIL: {path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        sys.exit(f"FAIL: {path} has no chain header: {lines[0]}")
    number, clock, first, last, count = header.groups()
    if not number == first == last:
        sys.exit(f"FAIL: {path} joins scan_in[{first}] to scan_out[{last}]")
    flops = lines[1:]
    if not flops:
        sys.exit(f"FAIL: {path} lists no flop")
    if len(flops) != int(count):
        sys.exit(f"FAIL: {path} lists {len(flops)} flops under a header of {count}")
    return int(number), clock, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    chains = {}
    for path in options.files:
        number, clock, flops = read_chain(path)
        if number in chains:
            sys.exit(f"FAIL: chain {number} is listed twice")
        if clock not in DOMAINS:
            sys.exit(f"FAIL: chain {number} is on {clock}, which has no scan clock")
        chains[number] = (clock, flops)
    if sorted(chains) != list(range(options.chains)):
        sys.exit(f"FAIL: chains {sorted(chains)} found, 0 to {options.chains - 1} expected")

    netlist = verilog_netlist.top_module(options.netlist, "rdo_core")
    masters = {instance.name: instance.master for instance in netlist.instances}
    # Spare flops stay out of the chains until an ECO uses them
    flops = {name for name, master in masters.items() if FLOP.match(master) and not name.startswith("spare_")}

    # Every flop on exactly one chain
    failures = []
    seen = {}
    for number, (clock, names) in sorted(chains.items()):
        for name in names:
            if name in seen:
                failures.append(f"{name} is on chains {seen[name]} and {number}")
            seen[name] = number
            if name not in masters:
                failures.append(f"chain {number}: {name} is not in the netlist")
            elif not SCAN_FLOP.match(masters[name]):
                failures.append(f"chain {number}: {name} is a {masters[name]}, not a scan flop")
    for name in sorted(flops - set(seen)):
        failures.append(f"{name} ({masters[name]}) is on no chain")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(f"FAIL: {len(failures)} faults in the chain files against {options.netlist}")

    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}")
    for number, (clock, names) in sorted(chains.items()):
        print(f"{number:>5}  {clock:<9} {len(names):>6}")
    print(f"{len(seen)} flops of {len(flops)} on {len(chains)} chains")

    with open(options.plusargs, "w") as handle:
        for number, (clock, names) in sorted(chains.items()):
            handle.write(f"+length{number}={len(names)}\n+domain{number}={DOMAINS[clock]}\n")


if __name__ == "__main__":
    main()
