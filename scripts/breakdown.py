#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# breakdown.py   Power and repair cells by group and unit
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Report rows of the design units: label, name prefixes, enclosing row
UNITS = [
    ("u_hit_stage",                ("u_hit_stage",),                None),
    ("u_latency_pipeline",         ("u_latency_pipeline",),         None),
    ("u_event_buffer",             ("u_event_buffer",),             None),
    ("u_event_buffer.u_tag_table", ("u_event_buffer.u_tag_table",), "u_event_buffer"),
    ("u_event_buffer.u_free_list", ("u_event_buffer.u_free_list",), "u_event_buffer"),
    ("u_read_scheduler",           ("u_read_scheduler",),           None),
    ("u_packet_builder",           ("u_packet_builder",),           None),
    ("u_high_queue",               ("u_high_queue",),               None),
    ("u_low_queue",                ("u_low_queue",),                None),
    ("u_link_arbiter",             ("u_link_arbiter",),             None),
    ("u_link_fifo",                ("u_link_fifo",),                None),
    ("u_link_tx",                  ("u_link_tx",),                  None),
    ("u_config_regs",              ("u_config_regs",),              None),
    ("u_config_ring",              ("u_config_ring",),              None),
    ("u_crossing_timer",           ("u_crossing_timer",),           None),
    ("reset and ready synchronizers",
     ("u_core_reset", "u_link_reset", "u_ring_reset", "u_core_ready", "u_link_ready", "u_ring_ready"), None),
]
OTHER_UNITS = "other units"
SHARED = {"clock": "clock tree, shared", "repair": "repair, shared"}
LOGIC_SHARED = "logic, shared"
OWN_ROWS = {"ports": "port buffers", "spares": "spare cells", "ties": "ties, diodes and fill",
            "diodes": "ties, diodes and fill", "fill": "ties, diodes and fill"}

CLASSES = [("clock", "clock network"), ("register", "registers"), ("logic", "combinational logic"),
           ("macro", "macros (SRAM)"), ("repair", "repair cells")]
ORIGINS = {"synthesized": "synthesized", "ports": "port buffers", "ties": "ties split per pin",
           "spares": "spare cells", "diodes": "antenna diodes", "other": "other added cells", "fill": "fill"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_HEADER = ["instance", "master", "area_um2", "class", "synthesized", "step", "cause", "region"]

TREE_CAUSE = "fanout, timing-driven placement"
UTILIZATION_TITLE = "Repair buffers and delay cells by cause and region"
TABLE_ROWS = 40
TREE_ROWS = 30


class Failure(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_table(path, header):
    """Checked rows of a TSV file"""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path} starts with '{' '.join(first)}', not '{' '.join(header)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"line {number} of {path} is not parsed: '{line.rstrip()}'")
            rows.append((number, fields))
    return rows


def read_power(path):
    """Watts per instance"""
    power = {}
    for number, fields in read_table(path, POWER_HEADER):
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"line {number} of {path} is not parsed: '{chr(9).join(fields)}'")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"line {number} of {path} holds a value that is not finite")
        # A number cut short shows as a total that is not the sum of its parts
        parts = sum(values[:3])
        scale = sum(abs(value) for value in values[:3])
        if abs(parts - values[3]) > 1e-6 * scale + 1e-18:
            raise Failure(f"line {number} of {path} gives a total of {values[3]:g} W for parts that add up to {parts:g} W")
        if fields[0] in power:
            raise Failure(f"{fields[0]} stands twice in {path}")
        power[fields[0]] = (fields[1], values)
    if not power:
        raise Failure(f"{path} holds no instance")
    return power


def read_cells(path):
    cells = {}
    for number, fields in read_table(path, CELL_HEADER):
        name, master, area, kind, synthesized, step, cause, region = fields
        if not re.fullmatch(r"\d+\.\d+", area) or synthesized not in ("0", "1") or name in cells:
            raise Failure(f"line {number} of {path} is not parsed")
        cells[name] = {"master": master, "area": float(area), "class": kind,
                       "synthesized": synthesized == "1", "step": step, "cause": cause, "region": region}
    return cells


def read_nets(path, cells):
    """Loads and drivers of each cell"""
    loads = defaultdict(set)
    drivers = defaultdict(set)
    for number, fields in read_table(path, ["net", "drivers", "loads"]):
        sources = [pin.rsplit("/", 1)[0] for pin in fields[1].split() if not pin.startswith("port:")]
        sinks = [pin.rsplit("/", 1)[0] for pin in fields[2].split() if not pin.startswith("port:")]
        for name in sources + sinks:
            if name not in cells:
                raise Failure(f"net {fields[0]} on line {number} of {path} reaches {name}, which is not in the layout")
        for source in sources:
            loads[source].update(sinks)
        for sink in sinks:
            drivers[sink].update(sources)
    return loads, drivers


# ============================================================================
# Units
# ============================================================================

PREFIXES = sorted(((prefix, label) for label, prefixes, _ in UNITS for prefix in prefixes),
                  key=lambda entry: -len(entry[0]))
ENCLOSING = {label: outer for label, _, outer in UNITS}


def unit_of_name(name):
    for prefix, label in PREFIXES:
        if name.startswith(prefix + "."):
            return label
    return OTHER_UNITS if "." in name else None


def common_unit(units):
    """Innermost unit holding the whole set"""
    if not units:
        return None
    chains = []
    for unit in units:
        chain = [unit]
        while ENCLOSING.get(chain[-1]):
            chain.append(ENCLOSING[chain[-1]])
        chains.append(chain)
    for candidate in chains[0]:
        if all(candidate in chain for chain in chains):
            return candidate
    return None


def reached_units(starts, neighbours, named):
    """Units reached through unnamed cells"""
    memo = {}
    for start in starts:
        if start in memo:
            continue
        found = {start: set()}
        stack = [(start, iter(neighbours.get(start, ())))]
        open_cells = {start}
        while stack:
            cell, pending = stack[-1]
            for following in pending:
                if named.get(following):
                    found[cell].add(named[following])
                elif following in memo:
                    found[cell] |= memo[following]
                elif following not in open_cells:
                    found[following] = set()
                    open_cells.add(following)
                    stack.append((following, iter(neighbours.get(following, ()))))
                    break
            else:
                stack.pop()
                open_cells.discard(cell)
                memo[cell] = frozenset(found.pop(cell))
                if stack:
                    found[stack[-1][0]] |= memo[cell]
    return memo


def assign_units(cells, loads, drivers):
    """Report row of every cell. Cells without a unit in their name take the
    innermost unit of the sinks that they serve, or of their drivers where
    they reach only ports."""
    named = {name: unit_of_name(name) for name in cells}
    rows = {}
    pending = []
    for name, cell in cells.items():
        if named[name]:
            rows[name] = named[name]
        elif cell["class"] == "fill":
            rows[name] = OWN_ROWS["fill"]
        elif cell["cause"] in OWN_ROWS:
            rows[name] = OWN_ROWS[cell["cause"]]
        elif cell["class"] == "macro":
            rows[name] = OTHER_UNITS
        else:
            pending.append(name)

    forward = reached_units(pending, loads, named)
    backward = reached_units([name for name in pending if not forward[name]], drivers, named)
    for name in pending:
        unit = common_unit(forward[name]) if forward[name] else common_unit(backward.get(name, ()))
        rows[name] = unit or SHARED.get(cells[name]["class"], LOGIC_SHARED)
    return rows


# ============================================================================
# Groups
# ============================================================================

def base_name(name):
    """Name without bit indices"""
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))


def driver_group(driver, rows):
    if driver.startswith("port:"):
        return "port " + base_name(driver[5:])
    instance = driver.rsplit("/", 1)[0]
    if unit_of_name(instance) is None:
        row = rows.get(instance, LOGIC_SHARED)
        return "unnamed logic, shared" if row == LOGIC_SHARED else f"unnamed logic, {row}"
    return base_name(instance)


def point_group(point, start):
    if point == "-":
        return "no path in this mode"
    if "/" not in point:
        return "port " + base_name(point)
    instance, pin = point.rsplit("/", 1)
    return base_name(instance) if start else f"{base_name(instance)}/{base_name(pin)}"


# ============================================================================
# Report
# ============================================================================

def milliwatts(value):
    text = f"{1e3 * value:.3f}"
    return "0.000" if text == "-0.000" else text


def table(lines, columns, rows, widths):
    """Aligned columns under their titles"""
    lines.append("  ".join(f"{title:<{widths[0]}}" if index == 0 else f"{title:>{widths[index]}}"
                           for index, title in enumerate(columns)))
    for row in rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        lines.append("  ".join(f"{str(value):<{widths[0]}}" if index == 0 else f"{str(value):>{widths[index]}}"
                               for index, value in enumerate(row)))
    lines.append("")


def section(lines, title):
    lines.extend([title, "=" * len(title), ""])


def utilization_table(path):
    """Repair table as printed"""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().splitlines()
    if not any(line.startswith("UTILIZATION PASS") for line in text):
        raise Failure(f"{path} has no UTILIZATION PASS line")
    starts = [index for index, line in enumerate(text) if line.startswith(UTILIZATION_TITLE)]
    if len(starts) != 1:
        raise Failure(f"{path} holds {len(starts)} repair tables, not one")
    block = []
    for line in text[starts[0]:]:
        block.append(line)
        if line.startswith("total "):
            break
    else:
        raise Failure(f"the repair table of {path} has no total row")
    return block


def table_total(block, label):
    """Total column of one row"""
    for line in block:
        if line.startswith(label + " "):
            fields = line.split()
            try:
                return int(fields[-2]), float(fields[-1])
            except (IndexError, ValueError):
                raise Failure(f"the row '{label}' of the repair table is not parsed")
    raise Failure(f"the repair table has no row '{label}'")


def share(value, total):
    return f"{100.0 * value / total:.1f}"


def rest_row(rest, label, columns):
    """Sum of the rows left out"""
    sums = [sum(entry[1][index] for entry in rest) for index in range(columns)]
    return (f"{len(rest)} more {label}", *sums)


# ============================================================================
# Sections
# ============================================================================

def power_by_group(lines, power, cells, total, tolerance):
    section(lines, "1  Power by group")
    lines.append("Switching power is charged to the driving cell, so that of the clock network holds")
    lines.append("the load of the register and macro clock pins. Figures in mW.")
    lines.append("")
    group_power = {key: [0.0] * 4 for key, _ in CLASSES}
    group_cells = defaultdict(int)
    origin_power = defaultdict(lambda: [0.0] * 4)
    origin_cells = defaultdict(int)
    for name, (_, values) in power.items():
        cell = cells[name]
        key = "logic" if cell["class"] == "fill" else cell["class"]
        if key not in group_power:
            raise Failure(f"{name} is of the unknown class {cell['class']}")
        group_cells[key] += 1
        group_power[key] = [sum(pair) for pair in zip(group_power[key], values)]
        if key == "logic":
            origin = "fill" if cell["class"] == "fill" else "synthesized" if cell["synthesized"] else cell["cause"]
            if origin not in ORIGINS:
                raise Failure(f"{name} was added under the unknown cause {origin}")
            origin_cells[origin] += 1
            origin_power[origin] = [sum(pair) for pair in zip(origin_power[origin], values)]

    grand = [sum(group_power[key][index] for key, _ in CLASSES) for index in range(4)]
    widths = [22, 8, 10, 10, 10, 10, 7]
    rows = [(label, group_cells[key], *map(milliwatts, group_power[key]), share(group_power[key][3], total[3]))
            for key, label in CLASSES]
    rows.append(None)
    rows.append(("sum", sum(group_cells.values()), *map(milliwatts, grand), share(grand[3], total[3])))
    rows.append(("instances.tsv", len(power), *map(milliwatts, total), ""))
    table(lines, ["Group", "cells", "internal", "switching", "leakage", "total", "%"], rows, widths)
    if abs(grand[3] - total[3]) > tolerance * abs(total[3]):
        raise Failure(f"the groups add up to {milliwatts(grand[3])} mW, instances.tsv to {milliwatts(total[3])} mW")

    lines.append("The combinational logic holds these cells, by origin.")
    lines.append("")
    rows = [(label, origin_cells[origin], *map(milliwatts, origin_power[origin]))
            for origin, label in ORIGINS.items() if origin_cells[origin]]
    table(lines, ["Origin", "cells", "internal", "switching", "leakage", "total"], rows, widths[:6])


def power_by_unit(lines, power, cells, rows_of, total, tolerance):
    section(lines, "2  Power by unit")
    lines.append("Units are the leading parts of the flat names. A nested unit has its own row, which")
    lines.append("the row of the enclosing unit leaves out. Cells without a unit name take the")
    lines.append("innermost unit that holds every register, macro or named cell that they drive,")
    lines.append("through other such cells, and a cell that drives only ports takes the unit of its")
    lines.append("drivers. Figures in mW.")
    lines.append("")
    unit_labels = [label for label, _, _ in UNITS]
    order = unit_labels + [OTHER_UNITS, SHARED["clock"], SHARED["repair"], LOGIC_SHARED] + \
        list(dict.fromkeys(OWN_ROWS.values()))
    unit_power = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    for name, (_, values) in power.items():
        cell = cells[name]
        row = rows_of[name]
        unit_cells[row] += 1
        unit_power[row]["logic" if cell["class"] == "fill" else cell["class"]] += values[3]

    rows = []
    column_sums = defaultdict(float)
    for row in order:
        if not unit_cells[row] and row not in unit_labels:
            continue
        figures = unit_power[row]
        for key, _ in CLASSES:
            column_sums[key] += figures[key]
        row_total = sum(figures.values())
        rows.append((row, unit_cells[row], *(milliwatts(figures[key]) for key, _ in CLASSES),
                     milliwatts(row_total), share(row_total, total[3])))
    unit_sum = sum(column_sums.values())
    rows.append(None)
    rows.append(("sum", sum(unit_cells.values()), *(milliwatts(column_sums[key]) for key, _ in CLASSES),
                 milliwatts(unit_sum), share(unit_sum, total[3])))
    table(lines, ["Unit", "cells", "clock", "registers", "logic", "macros", "repair", "total", "%"], rows,
          [30, 7, 9, 9, 9, 9, 9, 9, 6])
    if abs(unit_sum - total[3]) > tolerance * abs(total[3]):
        raise Failure(f"the units add up to {milliwatts(unit_sum)} mW, instances.tsv to {milliwatts(total[3])} mW")


def repair_table(lines, block, cells):
    section(lines, "3  Repair cells by cause and region")
    lines.append("The table of scripts/utilization.tcl on the same layout, as printed.")
    lines.append("")
    lines.extend(block)
    lines.append("")
    repair_names = [name for name, cell in cells.items() if cell["class"] == "repair"]
    repair_area = sum(cells[name]["area"] for name in repair_names)
    count, area = table_total(block, "total")
    if count != len(repair_names) or abs(area - repair_area) > 1.0:
        raise Failure(f"the repair table holds {count} cells of {area:.0f} um2, the layout "
                      f"{len(repair_names)} of {repair_area:.0f} um2")
    return len(repair_names)


def fanout_trees(lines, trees, block, cells, rows_of):
    section(lines, "4  Fanout trees of timing-driven placement")
    by_root = {}
    for number, (buffer, root, driver, sinks) in trees:
        if buffer not in cells or not sinks.isdigit():
            raise Failure(f"line {number} of trees.tsv is not parsed")
        tree = by_root.setdefault(root, {"driver": driver, "sinks": int(sinks), "buffers": 0, "area": 0.0})
        tree["buffers"] += 1
        tree["area"] += cells[buffer]["area"]
    count, _ = table_total(block, TREE_CAUSE)
    if count != len(trees):
        raise Failure(f"the repair table holds {count} cells for '{TREE_CAUSE}', the tree list {len(trees)}")

    lines.append(f"The {len(trees)} buffers of the class '{TREE_CAUSE}' form {len(by_root)} trees.")
    lines.append("Each is named by the pin that drives the net it splits, and its sinks are counted")
    lines.append(f"over the whole tree. The {TREE_ROWS} largest by buffer area are listed.")
    lines.append("")
    ranked = sorted(by_root.items(), key=lambda entry: (-entry[1]["area"], -entry[1]["sinks"], entry[0]))
    rows = []
    for _, tree in ranked[:TREE_ROWS]:
        driver = tree["driver"]
        unit = "port" if driver.startswith("port:") else rows_of.get(driver.rsplit("/", 1)[0], "-")
        rows.append((driver.replace("port:", "port "), unit, tree["sinks"], tree["buffers"], f"{tree['area']:.0f}"))
    table(lines, ["Driver", "unit", "sinks", "buffers", "um2"], rows, [56, 30, 6, 8, 8])

    lines.append("The trees are summed below by the group of their driver, its name without bit")
    lines.append("indices. Unnamed drivers are grouped by unit.")
    lines.append("")
    groups = defaultdict(lambda: [0, 0, 0.0])
    for tree in by_root.values():
        entry = groups[driver_group(tree["driver"], rows_of)]
        entry[0] += 1
        entry[1] += tree["buffers"]
        entry[2] += tree["area"]
    ranked = sorted(groups.items(), key=lambda entry: (-entry[1][2], entry[0]))
    rows = [(group, count, buffers, f"{area:.0f}") for group, (count, buffers, area) in ranked[:TABLE_ROWS]]
    if ranked[TABLE_ROWS:]:
        label, count, buffers, area = rest_row(ranked[TABLE_ROWS:], "groups", 3)
        rows.append((label, count, buffers, f"{area:.0f}"))
    rows.append(None)
    rows.append(("total", len(by_root), len(trees), f"{sum(tree['area'] for tree in by_root.values()):.0f}"))
    table(lines, ["Driver group", "trees", "buffers", "um2"], rows, [56, 6, 8, 8])


def hold_cells(lines, holds, block, cells):
    section(lines, "5  Hold cells by path")
    groups = defaultdict(lambda: [0, 0.0, None])
    for number, (cell, start, end, slack) in holds:
        if cell not in cells:
            raise Failure(f"line {number} of hold.tsv names {cell}, which is not in the layout")
        try:
            slack_ns = None if slack == "-" else float(slack)
        except ValueError:
            raise Failure(f"line {number} of hold.tsv is not parsed")
        entry = groups[(point_group(start, True), point_group(end, False))]
        entry[0] += 1
        entry[1] += cells[cell]["area"]
        if slack_ns is not None:
            entry[2] = slack_ns if entry[2] is None else min(entry[2], slack_ns)
    count, _ = table_total(block, "hold")
    if count != len(holds):
        raise Failure(f"the repair table holds {count} hold cells, the path list {len(holds)}")

    pathless = sum(1 for _, fields in holds if fields[1] == "-")
    lines.append(f"Each of the {len(holds)} cells of the hold class is charged to the worst min-delay path")
    lines.append("through it, at the fast corner in functional mode. Start and end points are grouped")
    lines.append("by name without bit indices, the end point with its pin. Slack is that of the worst")
    lines.append(f"path of the group, in ns. {pathless} cells lie on no timed path.")
    lines.append("")
    ranked = sorted(groups.items(), key=lambda entry: (-entry[1][0], -entry[1][1], entry[0]))
    rows = [(start, end, count, f"{area:.0f}", "-" if slack is None else f"{slack:.3f}")
            for (start, end), (count, area, slack) in ranked[:TABLE_ROWS]]
    if ranked[TABLE_ROWS:]:
        label, count, area = rest_row(ranked[TABLE_ROWS:], "groups", 2)
        rows.append((label, "", count, f"{area:.0f}", ""))
    rows.append(None)
    rows.append(("total", "", len(holds), f"{sum(entry[1] for entry in groups.values()):.0f}", ""))
    table(lines, ["Start point group", "end point group", "cells", "um2", "slack"], rows, [44, 52, 6, 7, 7])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of the power check")
    parser.add_argument("--power-only", action="store_true", help="read the power table and stop")
    parser.add_argument("--dumps", help="folder of cells.tsv, nets.tsv, trees.tsv and hold.tsv")
    parser.add_argument("--utilization", help="report of scripts/utilization.tcl")
    parser.add_argument("--layout", help="DEF that the dumps were read from")
    parser.add_argument("--synth", help="synthesized netlist of the layout")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--output")
    parser.add_argument("--tolerance", type=float, default=1e-3, help="largest relative difference of the sums")
    options = parser.parse_args()

    power = read_power(options.power)
    total = [sum(values[index] for _, values in power.values()) for index in range(4)]
    if options.power_only:
        print(f"BREAKDOWN POWER PASS: {milliwatts(total[3])} mW over {len(power)} instances in {options.power}")
        return
    for option in ("dumps", "utilization", "layout", "synth", "spef", "sdc", "output"):
        if getattr(options, option) is None:
            raise Failure(f"--{option} is not given")

    cells = read_cells(os.path.join(options.dumps, "cells.tsv"))
    loads, drivers = read_nets(os.path.join(options.dumps, "nets.tsv"), cells)
    trees = read_table(os.path.join(options.dumps, "trees.tsv"), ["buffer", "root", "driver", "sinks"])
    holds = read_table(os.path.join(options.dumps, "hold.tsv"), ["cell", "startpoint", "endpoint", "slack_ns"])
    block = utilization_table(options.utilization)

    # ==== Consistency =======================================================

    strangers = sorted(set(power) - set(cells))
    if strangers:
        raise Failure(f"{len(strangers)} instances of {options.power} are not in the layout, "
                      f"among them {', '.join(strangers[:3])}")
    missing = sorted(set(cells) - set(power))
    if missing:
        raise Failure(f"{len(missing)} instances of the layout have no row in {options.power}, "
                      f"among them {', '.join(missing[:3])}")
    for name, (master, _) in power.items():
        if master != cells[name]["master"]:
            raise Failure(f"{name} is a {master} in {options.power} and a {cells[name]['master']} in the layout")

    # The floorplan step reads the synthesized netlist, and every later step
    # adds cells of its own names. Anything else is a layout of another netlist.
    strays = sorted(name for name, cell in cells.items() if cell["synthesized"] != (cell["step"] == "2_floorplan"))
    if strays:
        raise Failure(f"{len(strays)} instances, among them {', '.join(strays[:3])}, disagree between the "
                      f"layout's origins and {options.synth}, so the layout was not built from that netlist")

    # ==== Report ============================================================

    lines = [f"Power and repair breakdown of {options.layout}", ""]
    table(lines, ["Input", "File"], [
        ("layout", f"{options.layout}, {len(cells)} instances"),
        ("netlist", options.synth),
        ("power", f"{options.power}, {len(power)} rows"),
        ("repair table", options.utilization),
        ("hold paths", f"{options.spef} with {options.sdc}"),
    ], [14, 0])
    lines.append("Power is that of the sign-off power check, read per instance and grouped here.")
    lines.append("The fast corner serves the hold paths only. Nothing else was timed.")
    lines.append("")

    rows_of = assign_units(cells, loads, drivers)
    power_by_group(lines, power, cells, total, options.tolerance)
    power_by_unit(lines, power, cells, rows_of, total, options.tolerance)
    repair_count = repair_table(lines, block, cells)
    fanout_trees(lines, trees, block, cells, rows_of)
    hold_cells(lines, holds, block, cells)

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines[:lines.index("2  Power by unit")]).rstrip())
    print(f"BREAKDOWN PASS: {milliwatts(total[3])} mW over {len(power)} instances, "
          f"{repair_count} repair cells, written to {options.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("BREAKDOWN FAIL")
        sys.exit(1)
