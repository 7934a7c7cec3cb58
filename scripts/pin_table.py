#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py   Pin table of the integration notes from LEF and SDC
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from collections import Counter

# A bus run stays one row while its pitch varies by less than this, in um
PITCH_SPREAD = 0.5

EDGE_ORDER = ["north", "south", "east", "west"]
EDGE_TEXT = {
    "north": "The pins of the north edge are listed below, with positions from the west edge.",
    "south": "The pins of the south edge are listed below from west to east, with positions from the west edge.",
    "east": "The pins of the east edge are listed below from south to north, with positions from the south edge.",
    "west": "The pins of the west edge are listed below from south to north, with positions from the south edge.",
}

# Commands that set no port budget
IGNORED = {"source", "if", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
           "set_driving_cell", "set_load", "set_multicycle_path", "set_false_path", "set_clock_groups"}


def fail(message):
    sys.exit(f"PIN-TABLE FAIL: {message}")


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words == ["PORT"]:
                in_port = True
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif pin and in_port and words == ["END"]:
                in_port = False
            elif pin and words == ["END", pin["name"]]:
                pin = None
    if size is None or not pins:
        fail(f"no SIZE or no PIN in {path}")
    return size, pins


def place(pin, size):
    if not pin["rects"]:
        fail(f"pin {pin['name']} has no shape")
    layer, x1, y1, x2, y2 = pin["rects"][0]
    width, height = size
    distances = {"north": height - y2, "south": y1, "east": width - x2, "west": x1}
    edge = min(distances, key=distances.get)
    along = (x1 + x2) / 2.0 if edge in ("north", "south") else (y1 + y2) / 2.0
    return edge, layer, along


# ============================================================================
# Constraints
# ============================================================================

def tcl_statements(path):
    """Joins continued lines and open braces into whole statements."""
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not statement and (not stripped or stripped.startswith("#")):
                continue
            statement += " " + stripped
            if statement.endswith("\\"):
                statement = statement[:-1]
                continue
            if statement.count("{") != statement.count("}") or statement.count("[") != statement.count("]"):
                continue
            yield statement.strip()
            statement = ""
    if statement:
        fail(f"unterminated statement in {path}: {statement[:60]}")


def tokens(text):
    """Top-level Tcl words, keeping braced and bracketed groups whole."""
    words = []
    word = ""
    depth = 0
    for char in text:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


class Constraints:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.variables = {}
        self.clocks = {}
        self.budgets = {}
        for statement in tcl_statements(path):
            self.command(tokens(statement))

    def select(self, word):
        if word.startswith("$"):
            value = self.variables.get(word[1:])
            if not isinstance(value, list):
                fail(f"{self.path}: {word} names no port list")
            return value
        match = re.fullmatch(r"\[get_ports\s+(.*)\]", word, re.DOTALL)
        if not match:
            return None
        found = []
        for pattern in match.group(1).strip("{}").split():
            regex = pattern_regex(pattern)
            hits = [port for port in self.ports if regex.match(port)]
            if not hits:
                fail(f"{self.path}: get_ports {pattern} matches no pin of the LEF")
            found += hits
        return found

    def command(self, words):
        name = words[0]
        if name in IGNORED:
            return
        if name == "set":
            value = words[2]
            arrival = re.fullmatch(r"\[at_mean_arrival\s+(\S+)\]", value)
            if arrival:
                self.variables[words[1]] = ("clock", arrival.group(1))
            else:
                self.variables[words[1]] = self.select(value)
            return
        if name in ("create_clock", "create_generated_clock"):
            clock = words[words.index("-name") + 1]
            period = words[words.index("-period") + 1] if "-period" in words else None
            source = None
            if "-source" in words:
                source = self.select(words[words.index("-source") + 1])[0]
            for port in self.select(words[-1]) or []:
                self.clocks[port] = (clock, period, source)
            return
        if name in ("set_input_delay", "set_output_delay"):
            self.delay(name, words)
            return
        if name == "set_max_delay":
            if "-from" in words:
                ports = self.select(words[words.index("-from") + 1])
                for port in ports or []:
                    self.entry(port)["max_delay"] = words[1]
            return
        if name == "set_case_analysis":
            for port in self.select(words[2]) or []:
                self.entry(port)["case"] = words[1]
            return
        fail(f"{self.path}: cannot read {' '.join(words)[:70]}")

    def entry(self, port):
        return self.budgets.setdefault(port, {})

    def delay(self, name, words):
        clock = None
        bound = None
        value = None
        added = False
        index = 1
        while index < len(words) - 1:
            word = words[index]
            if word.startswith("{*}$"):
                variable = self.variables.get(word[4:])
                if not (isinstance(variable, tuple) and variable[0] == "clock"):
                    fail(f"{self.path}: {word} names no clock arrival")
                clock = variable[1]
            elif word == "-clock":
                index += 1
                clock = words[index]
            elif word in ("-max", "-min"):
                bound = word[1:]
            elif word == "-add_delay":
                added = True
            elif word == "-ignore_clock_latency":
                pass
            else:
                float(word)
                value = word
            index += 1
        ports = self.select(words[-1])
        if clock is None or value is None or ports is None:
            fail(f"{self.path}: cannot read {' '.join(words)[:70]}")
        direction = "in" if name == "set_input_delay" else "out"
        for port in ports:
            entry = self.entry(port)
            # A delay added against another clock times the port in both
            clocks = entry["clock"].split(", ") if added and entry.get("clock") else []
            entry["clock"] = ", ".join(clocks + [clock] if clock not in clocks else clocks)
            entry["direction"] = direction
            for side in ([bound] if bound else ["max", "min"]):
                entry[side] = value

    def budget(self, port, shown_clock):
        if port in self.clocks:
            clock, period, source = self.clocks[port]
            if period:
                return f"clock, {period} ns"
            return f"clock from {source}"
        entry = self.budgets.get(port)
        if not entry:
            return "untimed"
        if "case" in entry:
            return f"held at {entry['case']}"
        if "max" in entry:
            late, early = entry["max"], entry.get("min", "0.0")
            if float(late) < 0 and float(late) == -float(early):
                text = f"window ±{early} ns"
            elif float(early) == 0.0:
                text = f"{late} ns {entry['direction']}"
            else:
                text = f"{late} ns {entry['direction']}, {early} ns min"
            if entry["clock"] != shown_clock:
                text += f" ({entry['clock']})"
            return text
        if "max_delay" in entry:
            return f"{entry['max_delay']} ns max delay"
        return "untimed"

    def clock(self, port):
        if port in self.clocks:
            return self.clocks[port][0]
        return self.budgets.get(port, {}).get("clock", "")


# ============================================================================
# Rows
# ============================================================================

def bus_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group(placed):
    """Consecutive bits of one bus at an even pitch become one row."""
    rows = []
    for item in placed:
        base, bit = bus_key(item["name"])
        if rows:
            last = rows[-1]
            last_base, last_bit = bus_key(last["members"][-1]["name"])
            same = (base == last_base and bit is not None and last_bit is not None and bit == last_bit + 1
                    and all(item[key] == last["members"][0][key] for key in ("layer", "direction", "clock", "func", "shift")))
            if same:
                pitch = item["along"] - last["members"][-1]["along"]
                pitches = last["pitches"] + [pitch]
                if max(pitches) - min(pitches) < PITCH_SPREAD:
                    last["members"].append(item)
                    last["pitches"] = pitches
                    continue
        rows.append({"members": [item], "pitches": []})
    return rows


def row_cells(row):
    members = row["members"]
    first = members[0]
    if len(members) == 1:
        return [first["name"], first["layer"], f"{first['along']:.2f}", first["direction"].lower(),
                first["clock"], first["func"], first["shift"]]
    base, low = bus_key(first["name"])
    _, high = bus_key(members[-1]["name"])
    pitches = row["pitches"]
    if max(pitches) - min(pitches) < 0.005:
        pitch = f"pitch {pitches[0]:.2f}"
    else:
        pitch = f"pitch {min(pitches):.2f} to {max(pitches):.2f}"
    position = f"{first['along']:.2f} to {members[-1]['along']:.2f}, {pitch}"
    return [f"{base}[{high}:{low}]", first["layer"], position, first["direction"].lower(),
            first["clock"], first["func"], first["shift"]]


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="block LEF")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--output", required=True, help="reStructuredText include")
    options = parser.parse_args()

    for path in (options.lef, options.func_sdc, options.shift_sdc):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    size, pins = read_lef(options.lef)
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    func = Constraints(options.func_sdc, signals)
    shift = Constraints(options.shift_sdc, signals)

    placed = []
    for name in signals:
        edge, layer, along = place(pins[name], size)
        clock = func.clock(name)
        placed.append({"name": name, "edge": edge, "layer": layer, "along": along,
                       "direction": pins[name]["direction"] or "", "clock": clock,
                       "func": func.budget(name, clock), "shift": shift.budget(name, clock)})

    lines = [".. Generated by scripts/pin_table.py (make pin-table) from the block LEF and the",
             ".. constraints of both modes.", ""]
    width, height = size
    lines += textwrap.wrap(f"The block LEF is {width:.2f} by {height:.2f} um. Positions are pin centres "
                           "in um, and the budgets are those of the functional (func) and scan shift "
                           "(shift) constraints. A budget taken against another clock names it.", 79) + [""]

    header = ["Pin", "Layer", "Position (um)", "Dir", "Clock", "Func budget", "Shift budget"]
    counts = Counter(item["edge"] for item in placed)
    for edge in EDGE_ORDER:
        members = sorted((item for item in placed if item["edge"] == edge), key=lambda item: item["along"])
        if not members:
            continue
        lines += textwrap.wrap(f"{EDGE_TEXT[edge]} The edge holds {counts[edge]} pins.", 79) + [""]
        lines += table(header, [row_cells(row) for row in group(members)])
        lines.append("")

    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({rect[0] for rect in pin["rects"]})
        centres = sorted((rect[1] + rect[3]) / 2.0 for rect in pin["rects"])
        widths = sorted({round(rect[3] - rect[1], 3) for rect in pin["rects"]})
        pitches = sorted({round(second - first, 2) for first, second in zip(centres, centres[1:])})
        pitch = "" if not pitches else f"{pitches[0]:.2f}" if len(pitches) == 1 else f"{pitches[0]:.2f} to {pitches[-1]:.2f}"
        supplies.append([name, pin["use"].lower(), ", ".join(layers), str(len(pin["rects"])),
                         ", ".join(f"{value:.2f}" for value in widths), pitch,
                         f"{centres[0]:.2f} to {centres[-1]:.2f}"])
    if not supplies:
        fail(f"no supply pin in {options.lef}")
    lines += textwrap.wrap("The supply pins are straps that run north to south over the block. "
                           "They are listed below.", 79) + [""]
    lines += table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres (um)"], supplies)

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(", ".join(f"{edge} {counts[edge]}" for edge in EDGE_ORDER if counts[edge]) + f" pins, table in {options.output}")


if __name__ == "__main__":
    main()
