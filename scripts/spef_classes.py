# ----------------------------------------------------------------------------
# spef_classes.py   Parasitics of two extractions by net class
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys
import time

OUTPUTS = ["lane_out[0]", "lane_out[1]", "lane_out[2]", "lane_out[3]", "fwd_clk"]

CLOCK = "clock"
LANES = "lanes and fwd_clk"
SRAM = "SRAM inputs"
PORTS = "ports"
CORE = "core logic"
CLASSES = [CLOCK, LANES, SRAM, PORTS, CORE]
LISTED = [CLOCK, LANES]

# Capacitance units of *C_UNIT, in fF
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}

# Standard cells of the kit, every other master is taken for a macro
CELLS = "sg13g2_"

# Routing keywords of a DEF net, after which the points are skipped
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

NEIGHBOURS = 3
SHOWN = 5

# A D_NET total may differ from the sum of its *CAP entries by this share
# before it is noted, because the writers round each value to six digits.
SUM_TOLERANCE = 0.001


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def plain(name):
    return name.replace("\\", "")


def number(word):
    value = float(word)
    if not math.isfinite(value):
        raise ValueError(word)
    return value


def listing(names):
    names = sorted(names)
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        found = 0
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if macro is None and words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    if macro in inputs:
                        fail(f"{path}: macro {macro} is read twice")
                    inputs[macro] = set()
                    found += 1
                elif macro and pin is None and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1:2] == ["INPUT"]:
                    inputs[macro].add(plain(pin))
                elif pin and words == ["END", pin]:
                    pin = None
                elif macro and pin is None and words == ["END", macro]:
                    macro = None
        if not found:
            fail(f"{path} holds no MACRO")
        if macro is not None:
            fail(f"{path}: macro {macro} has no END")
    for macro, pins in inputs.items():
        if not pins:
            fail(f"macro {macro} has no INPUT pin")
    return inputs


# ============================================================================
# DEF
# ============================================================================

class Layout:
    def __init__(self):
        self.design = None
        self.nets = set()
        self.clocks = set()
        self.supplies = set()
        self.sram = set()
        self.pinned = set()
        self.ports = {}
        self.pins = {}
        self.macros = {}
        self.foreign = {}


def read_def(path, inputs):
    layout = Layout()
    section = None
    name = None
    connections = []
    use = "SIGNAL"
    pending = None
    properties = False
    wiring = False
    parts = []

    def finish(line):
        if name is None:
            fail(f"{path}:{line}: statement without a name")
        net = plain(name)
        if net in layout.nets:
            fail(f"{path}:{line}: net {net} appears twice")
        layout.nets.add(net)
        if use == "CLOCK":
            layout.clocks.add(net)
        elif use in ("POWER", "GROUND"):
            layout.supplies.add(net)
        for instance, pin in connections:
            if instance == "PIN":
                layout.pinned.add(net)
                layout.ports[plain(pin)] = net
            elif instance == "*":
                fail(f"{path}:{line}: net {net} has a connection to every {pin}")
            else:
                instance = sys.intern(plain(instance))
                pin = sys.intern(plain(pin))
                layout.pins[(instance, pin)] = net
                master = layout.macros.get(instance)
                if master is not None and pin in inputs[master]:
                    layout.sram.add(net)

    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if section == "NETS" and wiring and "+" not in line and ";" not in line:
                continue
            words = line.split()
            if not words:
                continue

            # Sections
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    layout.design = words[1]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "NETS" and name is not None:
                    fail(f"{path}:{line_number}: net {name} has no end")
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2:
                    if words[2] in inputs:
                        layout.macros[sys.intern(plain(words[1]))] = words[2]
                    elif not words[2].startswith(CELLS):
                        layout.foreign[words[2]] = layout.foreign.get(words[2], 0) + 1
                continue

            # Nets
            for word in words:
                if pending == "name":
                    name = word
                    pending = None
                elif pending == "keyword":
                    wiring = word in WIRING
                    pending = "use" if word == "USE" else None
                elif pending == "use":
                    use = word
                    pending = None
                elif pending == "connection":
                    if word == ")":
                        if len(parts) != 2:
                            fail(f"{path}:{line_number}: cannot parse connection ( {' '.join(parts)} )")
                        connections.append(tuple(parts))
                        pending = None
                    else:
                        parts.append(word)
                elif word == ";":
                    finish(line_number)
                    name = None
                    connections = []
                    use = "SIGNAL"
                    properties = False
                    wiring = False
                elif word == "+":
                    properties = True
                    pending = "keyword"
                elif word == "-" and name is None:
                    pending = "name"
                elif word == "(" and not properties:
                    parts = []
                    pending = "connection"

    if not layout.nets:
        fail(f"{path} holds no NETS section")
    return layout


def port_cells(layout):
    """Instance pins on the output port nets, and every pin of those instances."""
    nets = {}
    for port in OUTPUTS:
        if port not in layout.ports:
            fail(f"the DEF connects no net to the block pin {port}")
        nets[layout.ports[port]] = port
    on_ports = {port: [] for port in OUTPUTS}
    instances = set()
    for (instance, pin), net in layout.pins.items():
        if net in nets:
            on_ports[nets[net]].append((instance, pin))
            instances.add(instance)
    cells = {instance: [] for instance in instances}
    for (instance, pin), net in layout.pins.items():
        if instance in cells:
            cells[instance].append((pin, net))
    return on_ports, cells


# ============================================================================
# SPEF
# ============================================================================

class Extraction:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.scale = None
        self.unit = None
        self.figures = {}
        self.couplings = {}
        self.directions = {}
        self.unbalanced = []
        self.self_coupled = set()
        self.entries = 0
        self.zeros = 0


class SpefReader:
    def __init__(self, extraction, layout, detailed, watched):
        self.spef = extraction
        self.layout = layout
        self.detailed = detailed
        self.watched = watched
        self.names = {}
        self.delimiter = ":"
        self.factor = None
        self.unknown = set()
        self.line = 0
        self.text = ""

    def broken(self, reason="cannot parse"):
        fail(f"{self.spef.path}:{self.line}: {reason}: {self.text.strip()}")

    def name(self, word):
        if word.startswith("*"):
            mapped = self.names.get(word[1:])
            if mapped is None:
                self.broken(f"{word} is not in the *NAME_MAP")
            return mapped
        return word

    def node_net(self, node):
        if node.startswith("*"):
            key, found, pin = node[1:].partition(self.delimiter)
            owner = self.names.get(key)
            if owner is None:
                self.broken(f"*{key} is not in the *NAME_MAP")
        else:
            owner, found, pin = node.rpartition(self.delimiter)
            if not found:
                owner = pin
        owner = plain(owner)
        if not found:
            net = self.layout.ports.get(owner)
        else:
            pin = plain(pin)
            net = self.layout.pins.get((owner, pin))
            if net is None and pin.isdigit() and owner in self.layout.nets:
                net = owner
        if net is None:
            self.broken(f"node {node} is on no net of the DEF")
        return net

    def read(self):
        spef = self.spef
        state = "header"
        net = None
        total = ground = coupled = 0.0
        entries = None

        with open(spef.path) as handle:
            for self.line, self.text in enumerate(handle, 1):
                line = self.text
                if "//" in line:
                    line = line.split("//", 1)[0]
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]

                # Capacitance and resistance entries
                if head[0] != "*":
                    if not head.isdigit():
                        if state in ("names", "ports", "header"):
                            continue
                        self.broken()
                    if state == "cap":
                        try:
                            value = number(fields[-1])
                        except ValueError:
                            self.broken()
                        if len(fields) == 3:
                            ground += value
                        elif len(fields) == 4:
                            coupled += value
                            spef.entries += 1
                            if value == 0.0:
                                spef.zeros += 1
                            if entries is not None:
                                entries.append((fields[1], fields[2], value))
                        else:
                            self.broken()
                    elif state in ("res", "induc"):
                        if len(fields) != 4:
                            self.broken()
                        try:
                            number(fields[3])
                        except ValueError:
                            self.broken()
                    elif state not in ("names", "ports", "header"):
                        self.broken()
                    continue

                # Connections
                if state == "conn" and head in ("*I", "*P", "*N"):
                    self.connection(fields)
                    continue

                # Name map
                if state == "names" and head[1:].isdigit():
                    if len(fields) != 2:
                        self.broken()
                    self.names[head[1:]] = fields[1]
                    continue

                # Net sections
                if head == "*D_NET":
                    if state not in ("header", "names", "ports", "top"):
                        self.broken("*D_NET before the *END of the previous net")
                    if self.factor is None:
                        fail(f"{spef.path} has no *C_UNIT before its first *D_NET")
                    if len(fields) != 3:
                        self.broken()
                    net = plain(self.name(fields[1]))
                    try:
                        total = number(fields[2])
                    except ValueError:
                        self.broken()
                    if net in spef.figures:
                        self.broken(f"net {net} is given twice")
                    if net not in self.layout.nets:
                        self.unknown.add(net)
                    ground = coupled = 0.0
                    entries = [] if net in self.detailed else None
                    state = "net"
                elif head == "*CONN" and state == "net":
                    state = "conn"
                elif head == "*CAP" and state in ("net", "conn"):
                    state = "cap"
                elif head == "*RES" and state in ("net", "conn", "cap"):
                    state = "res"
                elif head == "*INDUC" and state in ("net", "conn", "cap", "res"):
                    state = "induc"
                elif head == "*END" and state in ("net", "conn", "cap", "res", "induc"):
                    self.close(net, total, ground, coupled, entries)
                    state = "top"
                elif state in ("top", "net", "conn", "cap", "res", "induc"):
                    self.broken()

                # Header
                elif head == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in UNITS:
                        self.broken()
                    try:
                        spef.scale = number(fields[1])
                    except ValueError:
                        self.broken()
                    spef.unit = fields[2].upper()
                    self.factor = spef.scale * UNITS[spef.unit]
                elif head == "*DELIMITER" and len(fields) == 2:
                    self.delimiter = fields[1]
                elif head == "*NAME_MAP":
                    state = "names"
                elif head in ("*PORTS", "*PHYSICAL_PORTS"):
                    state = "ports"
                elif head in ("*R_NET", "*D_PNET", "*R_PNET"):
                    self.broken(f"{head} sections are not supported")
                else:
                    state = "header"

        if self.factor is None:
            fail(f"{spef.path} has no *C_UNIT")
        if state not in ("top", "header", "names", "ports"):
            fail(f"{spef.path}: net {net} has no *END")
        if self.unknown:
            fail(f"{spef.path}: {len(self.unknown)} nets are not nets of the DEF ({listing(self.unknown)})")
        return spef

    def connection(self, fields):
        if fields[0] == "*N":
            index = 2
        elif len(fields) < 3 or fields[2] not in ("I", "O", "B"):
            self.broken()
        else:
            index = 3
        while index < len(fields):
            size = {"*C": 3, "*L": 2, "*D": 2}.get(fields[index])
            if size is None or index + size > len(fields):
                self.broken()
            index += size
        if fields[0] != "*I":
            return
        node = fields[1]
        if node.startswith("*"):
            key, found, pin = node[1:].partition(self.delimiter)
            owner = self.name("*" + key)
        else:
            owner, found, pin = node.rpartition(self.delimiter)
        if not found or not pin:
            self.broken()
        owner = plain(owner)
        if owner in self.watched:
            self.spef.directions[(owner, plain(pin))] = fields[2]

    def close(self, net, total, ground, coupled, entries):
        factor = self.factor
        spef = self.spef
        spef.figures[net] = (total * factor, coupled * factor)
        if abs(ground + coupled - total) > SUM_TOLERANCE * max(abs(total), 1e-9):
            spef.unbalanced.append(net)
        if entries is None:
            return
        sums = {}
        for first, second, value in entries:
            nets = (self.node_net(first), self.node_net(second))
            if nets == (net, net):
                spef.self_coupled.add(net)
                continue
            if net not in nets:
                self.broken(f"net {net} holds a coupling entry between {nets[0]} and {nets[1]}")
            other = nets[1] if nets[0] == net else nets[0]
            sums[other] = sums.get(other, 0.0) + value * factor
        spef.couplings[net] = sums


# ============================================================================
# Classes
# ============================================================================

def trace_lanes(on_ports, cells, layout, spefs):
    """Port nets of the lanes and fwd_clk, and the input nets of their drivers."""
    first = spefs[0]
    for spef in spefs[1:]:
        for key in first.directions.keys() & spef.directions.keys():
            if first.directions[key] != spef.directions[key]:
                fail(f"pin {' '.join(key)} is {first.directions[key]} in {first.label} "
                     f"and {spef.directions[key]} in {spef.label}")
    lanes = set()
    rows = []
    for port in OUTPUTS:
        net = layout.ports[port]
        lanes.add(net)
        drivers = [instance for instance, pin in on_ports[port] if first.directions.get((instance, pin)) == "O"]
        if not drivers:
            fail(f"no cell drives {port} in {first.label}")
        for instance in drivers:
            inputs = []
            for pin, input_net in sorted(cells[instance]):
                direction = first.directions.get((instance, pin))
                if direction is None:
                    fail(f"pin {instance} {pin} is in no *CONN section of {first.label}")
                if direction == "I":
                    inputs.append(input_net)
            if not inputs:
                fail(f"{instance}, which drives {port}, has no input pin")
            lanes.update(inputs)
            rows.append((port, net, instance, inputs))
    return lanes, rows


def net_class(net, layout, lanes):
    if net in layout.clocks:
        return CLOCK
    if net in lanes:
        return LANES
    if net in layout.sram:
        return SRAM
    if net in layout.pinned:
        return PORTS
    return CORE


# ============================================================================
# Report
# ============================================================================

def literal(name):
    return f"``{name}``"


def ratio(second, first):
    return f"{second / first:.3f}" if first else "-"


def table(header, rows, groups=None, left=1):
    """Simple RST table, numbers right-aligned from column left onwards."""
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    spans = []
    if groups:
        start = 0
        for label, count in groups:
            span = sum(widths[start:start + count]) + 2 * (count - 1)
            if len(label) > span:
                widths[start + count - 1] += len(label) - span
                span = len(label)
            spans.append((label, span))
            start += count

    def row(cells):
        return "  ".join(cell.ljust(width) if column < left else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    if spans:
        lines.append("  ".join(label.ljust(span) for label, span in spans).rstrip())
        lines.append("  ".join("-" * span for _, span in spans))
    lines += [row(header), rule] + [row(cells) for cells in rows] + [rule]
    return lines


def paragraph(text):
    words = text.split()
    lines = [""]
    for word in words:
        if lines[-1] and len(lines[-1]) + len(word) >= 100:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}" if lines[-1] else word
    return lines + [""]


def section(number, title):
    heading = f"{number}. {title}"
    return [heading, "-" * len(heading), ""]


def class_totals(spef, layout, lanes):
    totals = {name: [0, 0.0, 0.0] for name in CLASSES}
    for net, (total, coupled) in spef.figures.items():
        figures = totals[net_class(net, layout, lanes)]
        figures[0] += 1
        figures[1] += total
        figures[2] += coupled
    return totals


def report(options, layout, spefs, lanes, lane_rows, totals, macros):
    first = spefs[0]
    labels = [spef.label for spef in spefs]
    pair = len(spefs) == 2
    title = "Parasitics by net class"
    lines = [title, "=" * len(title), ""]
    lines += [f".. Written by scripts/spef_classes.py from {options.def_file}",
              f".. and {', '.join(spef.path for spef in spefs)}.", ""]

    lines += paragraph(f"The routed {layout.design} layout in {literal(options.def_file)} is compared as "
                       f"{'two extractions give' if pair else 'one extraction gives'} its parasitics. "
                       "Capacitances are in fF after the C_UNIT scale of each file.")
    lines += paragraph("The extractions are listed below.")
    lines += table(["Label", "SPEF", "C_UNIT", "D_NET sections"],
                   [[spef.label, literal(spef.path), f"{spef.scale:g} {spef.unit}", str(len(spef.figures))]
                    for spef in spefs], left=3)
    lines.append("")

    # Classes
    lines += section(1, "Net classes")
    lines += paragraph("Each net of a SPEF is given the first class below that applies to it.")
    lines += table(["Class", "Rule"], [
        [CLOCK, "USE CLOCK in the DEF"],
        [LANES, "on lane_out[0] to lane_out[3] or fwd_clk, or on an input of the cell that drives one"],
        [SRAM, "on an INPUT pin of an SRAM macro"],
        [PORTS, "on any other block pin"],
        [CORE, "every other signal net"],
    ], left=2)
    lines.append("")
    placed = [f"{master} ({count} instances)" for master, count in sorted(macros.items()) if count]
    lines += paragraph(f"The SRAM macros are {' and '.join(placed)}, with pin directions from "
                       f"{', '.join(literal(path) for path in options.lef)}.")
    lines += paragraph(f"The {LANES} class holds the nets below. The driving cell is the one whose pin on the "
                       f"port net is an output in the ``*CONN`` sections of {first.label}.")
    lines += table(["Port", "Port net", "Driving cell", "Input nets"],
                   [[port, literal(net), literal(instance), ", ".join(literal(name) for name in inputs)]
                    for port, net, instance, inputs in lane_rows], left=4)
    lines.append("")

    # Class table
    lines += section(2, "Capacitance by class")
    text = ("The figures of each class are given below. The coupled share is the coupled capacitance "
            "over the total.")
    if pair:
        text += f" The ratios are those of {labels[1]} to {labels[0]}."
    lines += paragraph(text)
    header = ["Class"]
    groups = [("\\", 1)]
    for spef in spefs:
        header += ["Nets", "Total (fF)", "Coupled (fF)", "Share"]
        groups.append((spef.label, 4))
    if pair:
        header += ["Total", "Coupled"]
        groups.append(("Ratio", 2))
    rows = []
    for name in CLASSES:
        row = [name]
        for spef in spefs:
            nets, total, coupled = totals[spef.label][name]
            share = f"{100 * coupled / total:.1f} %" if total else "-"
            row += [str(nets), f"{total:.1f}", f"{coupled:.1f}", share]
        if pair:
            one, two = totals[labels[0]][name], totals[labels[1]][name]
            row += [ratio(two[1], one[1]), ratio(two[2], one[2])]
        rows.append(row)
    lines += table(header, rows, groups)
    lines.append("")

    # Most coupled nets
    for number, name in enumerate(LISTED, 3):
        members = [net for net in first.figures if net_class(net, layout, lanes) == name]
        members.sort(key=lambda net: (-first.figures[net][1], net))
        members = members[:options.nets]
        lines += section(number, f"Most coupled nets of the {name} class")
        lines += paragraph(f"The {len(members)} nets of the class with the largest coupled capacitance in "
                           f"{labels[0]} are given below, in fF.")
        header = ["Rank", "Net"]
        groups = [("\\", 2)]
        for spef in spefs:
            header += ["Total", "Coupled"]
            groups.append((spef.label, 2))
        if pair:
            header.append("Coupled")
            groups.append(("Ratio", 1))
        rows = []
        for rank, net in enumerate(members, 1):
            row = [str(rank), literal(net)]
            for spef in spefs:
                if net in spef.figures:
                    row += [f"{value:.2f}" for value in spef.figures[net]]
                else:
                    row += ["absent", "absent"]
            if pair:
                row.append(ratio(spefs[1].figures[net][1], first.figures[net][1]) if net in spefs[1].figures
                           else "-")
            rows.append(row)
        lines += table(header, rows, groups, left=2)
        lines.append("")
        lines += paragraph(f"The nets that each of them couples to most in {labels[0]} are given below, with "
                           "the sum of the coupling entries to each.")
        rows = []
        for rank, net in enumerate(members, 1):
            sums = first.couplings.get(net, {})
            nearest = sorted((item for item in sums.items() if item[1] > 0),
                             key=lambda item: (-item[1], item[0]))[:NEIGHBOURS]
            if not nearest:
                rows.append([str(rank), "none", "-", "-"])
            for other, value in nearest:
                share = 100 * value / first.figures[net][1]
                rows.append([str(rank), literal(other), f"{value:.2f}", f"{share:.1f} %"])
        lines += table(["Rank", "Coupled net", "Coupling (fF)", "Share of coupled"], rows, left=2)
        lines.append("")

    # Notes
    lines += section(3 + len(LISTED), "Notes on the data")
    notes = data_notes(layout, spefs, macros)
    for note in notes:
        lines += paragraph(note)
    return lines, notes


def data_notes(layout, spefs, macros):
    notes = []
    if len(spefs) == 2:
        one, two = (set(spef.figures) for spef in spefs)
        for spef, missing in ((spefs[1], one - two), (spefs[0], two - one)):
            if missing:
                notes.append(f"{len(missing)} nets are absent from {spef.label}: "
                             f"{', '.join(literal(name) for name in sorted(missing)[:SHOWN])}"
                             f"{' and more' if len(missing) > SHOWN else ''}.")
        if one == two:
            notes.append(f"Both extractions give the same {len(one)} nets.")
    extracted = set().union(*(spef.figures for spef in spefs))
    bare = layout.nets - layout.supplies - extracted
    if bare:
        connections = dict.fromkeys(bare, 0)
        for net in layout.pins.values():
            if net in connections:
                connections[net] += 1
        for net in bare & layout.pinned:
            connections[net] += 1
        single = sum(1 for count in connections.values() if count < 2)
        notes.append(f"{len(bare)} signal nets of the DEF are in no SPEF, and {single} of them have fewer than "
                     f"two connections. Examples are "
                     f"{', '.join(literal(name) for name in sorted(bare)[:SHOWN])}.")
    if layout.foreign:
        masters = [f"{count} instances of {master}" for master, count in sorted(layout.foreign.items())]
        notes.append(f"The DEF places {', '.join(masters)}, which are in no LEF file given, so their nets "
                     f"are not counted as {SRAM}.")
    unplaced = [master for master, count in macros.items() if not count]
    if unplaced:
        notes.append(f"The macros {', '.join(sorted(unplaced))} of the LEF files have no instance in the DEF.")
    supplies = layout.supplies & extracted
    if supplies:
        notes.append(f"The supply nets {', '.join(sorted(supplies))} have ``*D_NET`` sections and are counted "
                     f"as {CORE}.")
    for spef in spefs:
        if spef.unbalanced:
            notes.append(f"In {spef.label}, the ``*D_NET`` total of {len(spef.unbalanced)} nets differs by more than "
                         f"{100 * SUM_TOLERANCE:g} % from the sum of their ``*CAP`` entries, for example "
                         f"{', '.join(literal(name) for name in spef.unbalanced[:SHOWN])}.")
        if spef.zeros:
            notes.append(f"In {spef.label}, {spef.zeros} of the {spef.entries} coupling entries are zero.")
        if spef.self_coupled:
            notes.append(f"In {spef.label}, {len(spef.self_coupled)} of the listed nets hold coupling entries "
                         "between two of their own nodes, which are left out of the coupled nets.")
    return notes


def write_tsv(path, spefs, totals):
    with open(path, "w") as handle:
        handle.write("spef\tclass\tnets\ttotal_ff\tcoupled_ff\n")
        for spef in spefs:
            for name in CLASSES:
                nets, total, coupled = totals[spef.label][name]
                handle.write(f"{spef.label}\t{name}\t{nets}\t{total:.3f}\t{coupled:.3f}\n")


# ============================================================================
# Main
# ============================================================================

def spef_option(text):
    label, found, path = text.partition("=")
    if not found or not label or not path:
        fail(f"--spef {text} is not of the form NAME=FILE")
    return label, path


def run(options):
    start = time.time()
    spefs = [Extraction(*spef_option(text)) for text in options.spef]
    if not 1 <= len(spefs) <= 2:
        fail(f"{len(spefs)} SPEF files given, one or two are compared")
    if len({spef.label for spef in spefs}) != len(spefs):
        fail("both SPEF files have the same label")
    if options.nets < 1:
        fail("--nets must be at least 1")
    for path in [options.def_file] + options.lef + [spef.path for spef in spefs]:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")

    inputs = read_lefs(options.lef)
    layout = read_def(options.def_file, inputs)
    macros = {master: 0 for master in inputs}
    for master in layout.macros.values():
        macros[master] += 1
    print(f"{options.def_file}: {len(layout.nets)} nets, {len(layout.clocks)} clock nets, "
          f"{len(layout.macros)} SRAM macros ({time.time() - start:.0f} s)")

    on_ports, cells = port_cells(layout)
    detailed = layout.clocks | {net for pins in cells.values() for _, net in pins}
    for index, spef in enumerate(spefs):
        SpefReader(spef, layout, detailed if index == 0 else set(), cells).read()
        print(f"{spef.path}: {len(spef.figures)} nets, C_UNIT {spef.scale:g} {spef.unit} "
              f"({time.time() - start:.0f} s)")

    lanes, lane_rows = trace_lanes(on_ports, cells, layout, spefs)
    totals = {spef.label: class_totals(spef, layout, lanes) for spef in spefs}
    for spef in spefs:
        empty = [name for name in CLASSES if not totals[spef.label][name][0]]
        if empty:
            fail(f"{spef.path} has no net of the class {', '.join(empty)}")

    lines, notes = report(options, layout, spefs, lanes, lane_rows, totals, macros)
    folder = os.path.dirname(options.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    tsv = os.path.splitext(options.output)[0] + ".tsv"
    write_tsv(tsv, spefs, totals)

    for spef in spefs:
        for name in CLASSES:
            nets, total, coupled = totals[spef.label][name]
            print(f"{spef.label:<10} {name:<18} {nets:>6} nets {total:>12.1f} fF {coupled:>12.1f} fF coupled")
    for note in notes:
        print(f"note: {note}")
    print(f"report in {options.output} and {tsv} ({time.time() - start:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description="Compares the parasitics of a routed layout by net class.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", action="append", default=[], required=True, help="LEF of an SRAM macro")
    parser.add_argument("--spef", action="append", required=True, help="NAME=FILE, once or twice")
    parser.add_argument("--output", required=True, help="reStructuredText report, with a .tsv beside it")
    parser.add_argument("--nets", type=int, default=10, help="nets listed for the clock and lane classes")
    options = parser.parse_args()
    try:
        run(options)
    except Failure as error:
        print(f"FAIL: {error}")
        print("SPEF-CLASSES FAIL")
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL: {error}")
        print("SPEF-CLASSES FAIL")
        return 1
    print("SPEF-CLASSES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
