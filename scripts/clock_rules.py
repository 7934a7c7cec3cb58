#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_rules.py   Routing rule of each clock net, from the DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

RULE = "clock_double_spacing"
ROOTS = ["core_clk", "link_clk"]

# Cells that pass a clock on, and the pins that take it in and give it out
PASSING = re.compile(r"^sg13g2_(buf|inv)_[0-9]+$")
GATE = "sg13g2_slgcp_1"
INPUTS = {"A", "CLK"}
OUTPUTS = {"X", "Y", "GCLK"}

# Names of the nets by their part of the tree
KINDS = [
    ("trunk and spine", re.compile(r"^core_clk_(trunk|spine[0-9]+_[0-9]+_net)$")),
    ("channel crossings", re.compile(r"^core_clk_crossing[0-9]+_net$")),
    ("taps", re.compile(r"^core_clk_(hit_)?(gate_)?tap[0-9]+_net$")),
    ("tap and gate pads", re.compile(r"_pad_net[0-9]*$")),
    ("SRAM clock delay", re.compile(r"_clock[0-9]+_[0-9]+_net[0-9]*$")),
    ("gate leaves", re.compile(r"_leaf[0-9]+_net[0-9]*$")),
    ("tree levels", re.compile(r"^clknet_")),
]


def fail(message):
    print(f"FAIL: {message}")
    print("CLOCK-RULES FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            if fields[0] == "-":
                statement = fields
            else:
                statement += fields
            if statement and statement[-1] == ";":
                if section == "COMPONENTS":
                    masters[plain(statement[1])] = statement[2]
                else:
                    nets[plain(statement[1])] = statement
                statement = []
    if not masters or not nets:
        fail(f"{path} holds no components or nets")
    return masters, nets


def net_facts(statement):
    pins = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        close = statement.index(")", index)
        pins.append((plain(statement[index + 1]), statement[index + 2]))
        index = close + 1
    use = None
    rule = None
    for position, token in enumerate(statement):
        if token == "+" and position + 2 < len(statement):
            if statement[position + 1] == "USE":
                use = statement[position + 2]
            elif statement[position + 1] == "NONDEFAULTRULE":
                rule = statement[position + 2]
    return pins, use, rule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--output", required=True, help="reStructuredText table")
    options = parser.parse_args()

    masters, statements = read_def(options.def_file)
    facts = {name: net_facts(statement) for name, statement in statements.items()}
    driven = {}
    for name, (pins, _, _) in facts.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in OUTPUTS:
                driven[(instance, pin)] = name

    # Walk down from each clock port through buffers, inverters and gates
    kinds = {}
    queue = []
    for root in ROOTS:
        found = [name for name, (pins, _, _) in facts.items() if ("PIN", root) in pins]
        if not found:
            fail(f"no net reaches the port {root}")
        queue += found
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        below = []
        for instance, pin in facts[name][0]:
            master = masters.get(instance, "")
            if pin in INPUTS and (PASSING.match(master) or master == GATE):
                for output in OUTPUTS:
                    if (instance, output) in driven:
                        below.append(driven[(instance, output)])
        kinds[name] = "upper" if below else "leaf"
        queue += below

    failures = []
    counts = defaultdict(Counter)
    for name, level in sorted(kinds.items()):
        rule = facts[name][2]
        kind = "leaf" if level == "leaf" else next((label for label, pattern in KINDS if pattern.search(name)),
                                                   "other upper nets")
        counts[kind]["nets"] += 1
        counts[kind]["ruled"] += rule == RULE
        if level == "upper" and rule != RULE:
            failures.append(f"{name} lies above the leaf level without the rule {RULE}")
        if level == "leaf" and rule is not None:
            failures.append(f"the leaf net {name} carries the rule {rule}")

    shown = [label for label, _ in KINDS] + ["other upper nets", "leaf"]
    rows = [[kind, str(counts[kind]["nets"]), str(counts[kind]["ruled"])] for kind in shown if counts[kind]["nets"]]
    widths = [max(len(cell) for cell in column) for column in zip(["Nets", "Count", "With the rule"], *rows)]
    rule_line = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/clock_rules.py from {options.def_file}.", "",
             f"The core_clk and link_clk nets of the routed layout are listed below by their part of the tree, "
             f"with the count that carries the rule {RULE}.", "", rule_line,
             "  ".join(f"{cell:<{width}}" for cell, width in zip(["Nets", "Count", "With the rule"], widths)),
             rule_line]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule_line)
    text = "\n".join(lines) + "\n"
    with open(options.output, "w") as handle:
        handle.write(text)
    print(text)
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"CLOCK-RULES FAIL: {len(failures)} nets")
        sys.exit(1)
    print(f"CLOCK-RULES PASS: table in {options.output}")


if __name__ == "__main__":
    main()
