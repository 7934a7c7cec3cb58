#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_check.py   Timing views against flat timing of the routed block
# ----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys

# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        return next((group for group in self.groups if group.kind == kind), None)

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("the file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"'{expected}' expected, found '{token}' at token {position}")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(unquote(token))
        take(")")
        return values

    def body(group):
        take("{")
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes[name] = unquote(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        take("}")

    name = take()
    library = Group(name, arguments())
    body(library)
    return library


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(word) for word in value.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            index = group.attributes.get(f"index_{number}")
            variable = template.attributes.get(f"variable_{number}") if template else None
            if index is None and template is not None:
                index = template.attributes.get(f"index_{number}")
            if variable is not None:
                self.variables.append(variable)
                self.indices.append(numbers(index))
        rows = [numbers(row) for row in group.attributes["values"]]
        self.values = rows if len(self.variables) == 2 else [sum(rows, [])]
        expected = [len(index) for index in self.indices] or [1]
        if len(self.variables) == 2 and [len(self.values), len(self.values[0])] != expected:
            raise ValueError(f"table of {group.kind} has {len(self.values)} rows for {expected}")

    def at(self, conditions):
        """Value at the given conditions, interpolated and extrapolated linearly"""
        if not self.variables:
            return self.values[0][0]
        points = [conditions[variable] for variable in self.variables]
        if len(points) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


# Arcs of the view that the check compares, by timing type
CONSTRAINTS = {"setup_rising": "setup", "recovery_rising": "setup",
               "hold_rising": "hold", "removal_rising": "hold"}
DELAYS = {"rising_edge", "combinational", "combinational_rise", "combinational_fall"}
TREES = {"min_clock_tree_path": "tree min", "max_clock_tree_path": "tree max"}
IGNORED = {"min_pulse_width", "minimum_period"}


def view_arcs(path):
    """{(port, clock, arc, edge): (table, load variable)} and the ports of the view"""
    with open(path) as handle:
        library = parse_liberty(handle.read())
    templates = {group.args[0]: group for group in library.all("lu_table_template")}
    cells = library.all("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.all("pin"))
    arcs = {}
    ports = {}
    for pin in pins:
        name = pin.args[0]
        ports[name] = pin.attributes.get("direction", "")
        for timing in pin.all("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", name)
            if kind in IGNORED:
                continue
            if kind in CONSTRAINTS:
                tables = {"rise_constraint": "rise", "fall_constraint": "fall"}
                arc = CONSTRAINTS[kind]
            elif kind in DELAYS:
                tables = {"cell_rise": "rise", "cell_fall": "fall"}
                arc = "min" if "sdf_cond" in timing.attributes else "max"
            elif kind in TREES:
                tables = {"cell_rise": "rise", "cell_fall": "fall"}
                arc = TREES[kind]
            else:
                raise ValueError(f"{name}: timing type {kind} is not understood")
            for table_kind, edge in tables.items():
                table = timing.first(table_kind)
                if table is not None:
                    key = (name, clock, arc, edge)
                    if key in arcs:
                        raise ValueError(f"{name}: two {arc} {edge} arcs against {clock}")
                    arcs[key] = Table(table, templates)
    return arcs, ports


# ============================================================================
# Flat figures
# ============================================================================

def flat_figures(path):
    """{(port, clock, arc, edge): (ns, load, kind)}, the unclocked ports and the corner"""
    figures = {}
    unclocked = set()
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1:2] == ["corner"]:
                    corner = fields[2]
                continue
            try:
                if fields[0] == "clock" and len(fields) == 6:
                    figures[(fields[1], fields[2], f"tree {fields[3]}", fields[4])] = (float(fields[5]), 0.0, "")
                elif fields[0] == "input" and len(fields) == 7:
                    figures[(fields[1], fields[2], fields[3], fields[4])] = (float(fields[5]), 0.0, fields[6])
                elif fields[0] == "output" and len(fields) == 7:
                    figures[(fields[1], fields[2], fields[3], fields[4])] = (float(fields[5]), float(fields[6]), "")
                elif fields[0] == "unclocked" and len(fields) == 2:
                    unclocked.add(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
    if corner is None:
        raise ValueError(f"{path} names no corner")
    return figures, unclocked, corner


# ============================================================================
# Comparison
# ============================================================================

def compare(view_path, flat_path, timed_path, limit):
    """Rows (port, arc, view, flat, difference, fault) of one view"""
    arcs, ports = view_arcs(view_path)
    flat, unclocked, corner = flat_figures(flat_path)
    timed, view_unclocked, view_corner = flat_figures(timed_path)
    if view_corner != corner:
        raise ValueError(f"{timed_path} is timed at {view_corner} and {flat_path} at {corner}")
    trees = {key for key in arcs if key[2] in TREES.values()}
    rows = []

    flat_ports = {key[0] for key in flat} | unclocked
    for port in sorted(set(ports) - flat_ports):
        rows.append((port, "-", None, None, None, "port not in flat timing"))
    for port in sorted(flat_ports - set(ports)):
        rows.append((port, "-", None, None, None, "port not in the view"))

    # Port arcs, as the view times in the wrapper
    port_keys = (set(arcs) - trees) | set(timed) | {key for key in flat if key[2] not in TREES.values()}
    for key in sorted(port_keys):
        port, clock, arc, edge = key
        label = f"{arc} {edge} / {clock}"
        value = timed[key][0] if key in timed else None
        figure = flat[key][0] if key in flat else None
        if figure is None:
            fault = "no flat figure"
        elif key not in arcs:
            fault = "arc missing in the view"
        elif value is None:
            fault = "view arc not timed"
        else:
            fault = ""
        difference = (value - figure) * 1000.0 if value is not None and figure is not None else None
        if not fault and abs(difference) > limit:
            fault = "over the limit"
        rows.append((port, label, value, figure, difference, fault))

    # Clock tree delays, read from the view's tables at an ideal clock edge
    for key in sorted(trees | {key for key in flat if key[2] in TREES.values()}):
        port, clock, arc, edge = key
        label = f"{arc} {edge} / {clock}"
        value = arcs[key].at({"input_net_transition": 0.0, "related_pin_transition": 0.0}) if key in arcs else None
        figure = flat[key][0] if key in flat else None
        difference = None
        if figure is None:
            fault = "no flat figure"
        elif value is None:
            fault = "arc missing in the view"
        else:
            difference = (value - figure) * 1000.0
            fault = "over the limit" if abs(difference) > limit else ""
        rows.append((port, label, value, figure, difference, fault))

    for port in sorted(unclocked):
        if any(key[0] == port for key in arcs):
            continue
        fault = "" if port in view_unclocked else "view times it"
        rows.append((port, "none (unclocked)", None, None, None, fault))
    return rows, corner


def main():
    parser = argparse.ArgumentParser(description="Compares timing views with flat timing")
    parser.add_argument("views", nargs="+", metavar="NAME=VIEW.lib,FLAT.txt,TIMED.txt",
                        help="a view, the flat figures of the block and those of the view in a wrapper")
    parser.add_argument("--limit", type=float, default=30.0, help="largest difference, in ps")
    parser.add_argument("--table", help="file for the whole table")
    parser.add_argument("--show", type=int, default=10, help="rows shown per view, worst first")
    options = parser.parse_args()

    lines = [f"{'port':<20} {'arc':<28} {'view':<10} {'view ns':>9} {'flat ns':>9} {'diff ps':>8}  fault"]
    shown = list(lines)
    failed = 0
    summaries = []
    for view in options.views:
        try:
            name, files = view.split("=", 1)
            view_path, flat_path, timed_path = files.split(",")
            rows, corner = compare(view_path, flat_path, timed_path, options.limit)
        except (OSError, ValueError) as error:
            print(f"VIEW-CHECK FAIL: {view}: {error}")
            return 1
        numbered = [row for row in rows if row[4] is not None]
        faults = [row for row in rows if row[5]]
        failed += len(faults)
        worst = max(numbered, key=lambda row: abs(row[4]), default=None)
        text = []
        for port, arc, value, flat, difference, fault in rows:
            text.append(f"{port:<20} {arc:<28} {name:<10} "
                        + (f"{value:>9.4f} " if value is not None else f"{'-':>9} ")
                        + (f"{flat:>9.4f} " if flat is not None else f"{'-':>9} ")
                        + (f"{difference:>8.1f}" if difference is not None else f"{'-':>8}")
                        + (f"  {fault}" if fault else ""))
        lines.extend(text)
        order = sorted(range(len(rows)), key=lambda at: (not rows[at][5], -abs(rows[at][4] or 0.0)))
        shown.extend(text[at] for at in order[:options.show])
        summaries.append(f"{name} (flat at {corner}): {len(numbered)} figures of {len({row[0] for row in rows})} ports, "
                         + (f"worst {worst[4]:+.1f} ps at {worst[0]} {worst[1]}, " if worst else "")
                         + f"{len(faults)} faults")
    if options.table:
        with open(options.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(shown))
    for summary in summaries:
        print(summary)
    if failed:
        print(f"VIEW-CHECK FAIL: {failed} ports or arcs beyond {options.limit:g} ps or unmatched")
        return 1
    print(f"VIEW-CHECK PASS: every figure within {options.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
