#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_antenna.py   Antenna figures of the block pins from the routed DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Absolute and relative tolerance against the abstract's own figures, in um2
TOLERANCE = 1e-4
RELATIVE = 1e-4


def fail(message):
    sys.exit(f"LEF-ANTENNA FAIL: {message}")


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Cell views
# ============================================================================

def read_cell_lef(path, cells):
    """Gate and diffusion area of every pin of every macro in a cell LEF."""
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                cells[macro][pin] = {"gate": 0.0, "diff": 0.0}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                cells[macro][pin][kind] = max(cells[macro][pin][kind], float(words[1]))


def cell_pin(cells, macro_dirs, master, pin):
    if master not in cells:
        for folder in macro_dirs:
            path = os.path.join(folder, master + ".lef")
            if os.path.exists(path):
                read_cell_lef(path, cells)
                break
    if master not in cells:
        fail(f"no LEF view of {master}")
    if pin not in cells[master]:
        fail(f"{master} has no pin {pin}")
    return cells[master][pin]


# ============================================================================
# Routed design
# ============================================================================

def read_def(path):
    """Master of every instance, and the instance pins of every port net."""
    masters = {}
    ports = {}
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                masters[plain(words[1])] = words[2]

            elif section == "NETS":
                if words[0] == "-":
                    statement = []
                if statement is None:
                    continue
                for word in words:
                    if word in ("+", ";"):
                        if "PIN" in statement:
                            names, pins = connections(statement)
                            for name in names:
                                ports[name] = pins
                        statement = None
                        break
                    statement.append(word)
    if not masters:
        fail(f"no COMPONENTS in {path}")
    if not ports:
        fail(f"no net of {path} reaches a block pin")
    return masters, ports


def connections(statement):
    names = []
    pins = []
    words = statement[2:]
    for index in range(0, len(words), 4):
        group = words[index:index + 4]
        if len(group) != 4 or group[0] != "(" or group[3] != ")":
            fail(f"cannot parse the connections of net {statement[1]}")
        if group[1] == "PIN":
            names.append(plain(group[2]))
        else:
            pins.append((plain(group[1]), plain(group[2])))
    return names, pins


# ============================================================================
# Abstract
# ============================================================================

def read_abstract(path):
    """Lines of the abstract, with the pins, their directions and figures."""
    with open(path) as handle:
        lines = handle.readlines()
    pins = {}
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"line": number, "direction": None, "use": "SIGNAL",
                         "gate": None, "diff": None, "anchor": number}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
            pins[pin]["anchor"] = number
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
            pins[pin]["anchor"] = number
        elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
            pins[pin][kind] = (pins[pin][kind] or 0.0) + float(words[1])
    if not pins:
        fail(f"no PIN in {path}")
    return lines, pins


def agrees(stated, computed):
    return abs(stated - computed) <= TOLERANCE + RELATIVE * abs(computed)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--cell-lef", action="append", required=True, help="standard cell LEF")
    parser.add_argument("--macro-dir", action="append", default=[], help="folder of macro LEFs, searched in order")
    parser.add_argument("--output", required=True, help="hand-off LEF")
    options = parser.parse_args()

    for path in [options.lef, options.def_file] + options.cell_lef:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    cells = {}
    for path in options.cell_lef:
        read_cell_lef(path, cells)
    masters, nets = read_def(options.def_file)
    lines, pins = read_abstract(options.lef)

    # Gate and diffusion area reached by each pin net
    computed = {}
    for pin, attributes in pins.items():
        if attributes["use"] in ("POWER", "GROUND"):
            continue
        if pin not in nets:
            fail(f"pin {pin} has no net in {options.def_file}")
        gate = diff = 0.0
        for instance, terminal in nets[pin]:
            if instance not in masters:
                fail(f"net of {pin} reaches unknown instance {instance}")
            figures = cell_pin(cells, options.macro_dir, masters[instance], terminal)
            gate += figures["gate"]
            diff += figures["diff"]
        computed[pin] = (gate, diff, len(nets[pin]))

    # Compare with the abstract and add what it lacks. Figures without a
    # LAYER apply to every layer, which is the safe reading for the chip.
    inserts = {}
    mismatches = []
    added = 0
    for pin, (gate, diff, reached) in sorted(computed.items()):
        attributes = pins[pin]
        direction = attributes["direction"]
        new = []
        for kind, value, keyword in (("gate", gate, "ANTENNAGATEAREA"), ("diff", diff, "ANTENNADIFFAREA")):
            stated = attributes[kind]
            if stated is not None:
                if not agrees(stated, value):
                    mismatches.append(f"{pin}: {keyword} {stated:.4f} in the abstract, {value:.4f} from the routed design")
                continue
            if value > 0.0:
                new.append(f"    {keyword} {value:.4f} ;\n")
        if direction in ("INPUT", "INOUT") and gate <= 0.0:
            mismatches.append(f"{pin}: input reaches no gate ({reached} instance pins)")
        if direction in ("OUTPUT", "INOUT") and diff <= 0.0:
            mismatches.append(f"{pin}: output reaches no driver ({reached} instance pins)")
        if new:
            inserts[attributes["anchor"]] = new
            added += len(new)

    for mismatch in mismatches:
        print(f"FAIL: {mismatch}")
    if mismatches:
        fail(f"{len(mismatches)} pins disagree with the routed design")

    note = f"# Antenna figures of every signal pin checked against {os.path.basename(options.def_file)} by scripts/lef_antenna.py\n"
    with open(options.output, "w") as handle:
        for number, line in enumerate(lines):
            handle.write(line)
            if number == 0:
                handle.write(note)
            for insert in inserts.get(number, []):
                handle.write(insert)

    inputs = [values for pin, values in computed.items() if pins[pin]["direction"] == "INPUT"]
    outputs = [values for pin, values in computed.items() if pins[pin]["direction"] == "OUTPUT"]
    print(f"{len(computed)} signal pins, {len(inputs)} inputs and {len(outputs)} outputs")
    print(f"gate area of inputs     {min(v[0] for v in inputs):.4f} to {max(v[0] for v in inputs):.4f} um2")
    print(f"diffusion of inputs     {sum(1 for v in inputs if v[1] > 0)} with diodes, up to {max(v[1] for v in inputs):.4f} um2")
    print(f"diffusion of outputs    {min(v[1] for v in outputs):.4f} to {max(v[1] for v in outputs):.4f} um2")
    print(f"figures added           {added}")
    print(f"LEF-ANTENNA PASS: {options.output}")


if __name__ == "__main__":
    main()
