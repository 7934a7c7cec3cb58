#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py   Size and pin shapes of a block LEF
# ----------------------------------------------------------------------------

import argparse
import difflib
import os
import re
import sys
from decimal import Decimal, InvalidOperation

# Differences shown by a failed comparison
SHOWN = 10


class ParseError(Exception):
    pass


# ============================================================================
# Parser
# ============================================================================

def statements(path):
    """Yields (line number, words) for each line, comments removed."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def closed(words, line):
    if words[-1] != ";":
        raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
    return words[:-1]


class Reader:
    def __init__(self, macro):
        self.macro = macro
        self.units = None
        self.size = None
        self.pins = {}
        self.state = "top"
        self.skipped = None
        self.pin = None
        self.pin_name = None
        self.layer = None
        self.finished = False
        self.library_end = False

    def coordinate(self, word, line):
        if self.units is None:
            raise ParseError(f"line {line}: coordinates before DATABASE MICRONS")
        try:
            value = Decimal(word) * self.units
        except InvalidOperation:
            raise ParseError(f"line {line}: '{word}' is not a number")
        if value != value.to_integral_value():
            raise ParseError(f"line {line}: {word} is off the database grid of 1/{self.units} um")
        return int(value)

    def read(self, line, words):
        getattr(self, "in_" + self.state)(line, words)

    def in_top(self, line, words):
        if words[0] == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
            self.units = int(closed(words, line)[2])
        elif words[0] == "MACRO" and len(words) == 2:
            if self.macro is None and not self.finished:
                self.macro = words[1]
            if words[1] == self.macro:
                if self.finished:
                    raise ParseError(f"line {line}: macro {words[1]} appears twice")
                self.state = "macro"
            else:
                self.skipped = words[1]
                self.state = "other"
        elif words == ["END", "LIBRARY"]:
            self.library_end = True

    def in_other(self, line, words):
        if words == ["END", self.skipped]:
            self.state = "top"

    def in_macro(self, line, words):
        if words[0] == "SIZE":
            fields = closed(words, line)
            if len(fields) != 4 or fields[2] != "BY":
                raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
            self.size = (self.coordinate(fields[1], line), self.coordinate(fields[3], line))
        elif words[0] == "PIN" and len(words) == 2:
            if words[1] in self.pins:
                raise ParseError(f"line {line}: pin {words[1]} appears twice")
            self.pin = {"direction": "-", "use": "-", "shapes": []}
            self.pins[words[1]] = self.pin
            self.pin_name = words[1]
            self.state = "pin"
        elif words == ["OBS"]:
            self.state = "obs"
        elif words == ["END", self.macro]:
            self.state = "top"
            self.finished = True
        else:
            closed(words, line)

    def in_obs(self, line, words):
        if words == ["END"]:
            self.state = "macro"
        else:
            closed(words, line)

    def in_pin(self, line, words):
        if words[0] == "DIRECTION":
            self.pin["direction"] = " ".join(closed(words, line)[1:])
        elif words[0] == "USE":
            self.pin["use"] = " ".join(closed(words, line)[1:])
        elif words == ["PORT"]:
            self.layer = None
            self.state = "port"
        elif words == ["END", self.pin_name]:
            self.state = "macro"
        else:
            closed(words, line)

    def in_port(self, line, words):
        if words == ["END"]:
            self.state = "pin"
        elif words[0] == "LAYER":
            self.layer = closed(words, line)[1]
        elif words[0] == "RECT":
            fields = closed(words, line)[1:]
            if fields[:1] == ["MASK"]:
                fields = fields[2:]
            if len(fields) != 4 or self.layer is None:
                raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
            x1, y1, x2, y2 = (self.coordinate(word, line) for word in fields)
            self.pin["shapes"].append((self.layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "CLASS":
            closed(words, line)
        else:
            raise ParseError(f"line {line}: {words[0]} in a pin port is not supported")


def read_lef(path, macro):
    reader = Reader(macro)
    for line, words in statements(path):
        reader.read(line, words)
    if reader.macro is None:
        raise ParseError("no macro in the file")
    if not reader.finished:
        raise ParseError(f"macro {reader.macro} has no end")
    if not reader.library_end:
        raise ParseError("the file has no END LIBRARY")
    if reader.size is None:
        raise ParseError(f"macro {reader.macro} has no SIZE")
    for name, pin in reader.pins.items():
        if not pin["shapes"]:
            raise ParseError(f"pin {name} has no port shape")
    return reader


# ============================================================================
# Table
# ============================================================================

def microns(value, units):
    places = 0
    while 10 ** places % units:
        places += 1
    return f"{Decimal(value) / units:.{places}f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(reader):
    units = reader.units
    width, height = (microns(value, units) for value in reader.size)
    rows = [["pin", "direction", "use", "layer", "x1", "y1", "x2", "y2"]]
    shapes = []
    for name, pin in reader.pins.items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            shapes.append((name, pin["direction"], pin["use"], layer, x1, y1, x2, y2))
    for name, direction, use, layer, *box in sorted(shapes, key=lambda shape: (natural(shape[0]),) + shape[1:]):
        rows.append([name, direction, use, layer] + [microns(value, units) for value in box])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [f"size  {width} by {height} um", ""]
    for row in rows:
        cells = [cell.ljust(width) if column < 4 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def header(output, release, commit):
    name = os.path.basename(output)
    rule = "# " + "-" * 76
    return [
        rule,
        f"# {name}   Pins and size of the block LEF of release {release}",
        rule,
        "",
        f"# Written by scripts/lef_pins.py from the LEF of release {release} (commit {commit}).",
        f"# To write it again, run make flow in a clean clone of commit {commit}, whose",
        f"# build/flow/6_final.lef is the LEF of release {release}, and then, in this repository,",
        f"#   python3 scripts/lef_pins.py --release {release} --commit {commit} --output {output} LEF",
        "# with LEF that file. Coordinates are in um.",
        "",
    ]


# ============================================================================
# Comparison
# ============================================================================

def compare(lines, reference_path, release):
    with open(reference_path) as handle:
        reference = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    current = [line.split() for line in lines if line.strip()]
    if not reference:
        print(f"FAIL: {reference_path} holds no table")
        return 1
    if reference == current:
        print(f"LEF pins and size equal those of release {release}")
        return 0
    differences = [line for line in difflib.unified_diff(
        [" ".join(row) for row in reference], [" ".join(row) for row in current], n=0, lineterm="")
        if line[:1] in "+-" and line[:3] not in ("---", "+++")]
    print(f"FAIL: LEF pins or size differ from those of release {release}, "
          f"{len(differences)} rows, the first below (- release {release}, + this LEF)")
    for line in differences[:SHOWN]:
        print(f"  {line}")
    return 1


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes the size and pin shapes of a block LEF as a table, "
                                                 "or compares them with a reference table.")
    parser.add_argument("lef")
    parser.add_argument("--macro", help="the block macro, by default the first in the file")
    parser.add_argument("--output", help="the table file, by default standard output")
    parser.add_argument("--release", help="release of the reference")
    parser.add_argument("--commit", help="commit of the release, for the header of a reference")
    parser.add_argument("--reference", help="compare with this table instead of writing one")
    args = parser.parse_args()

    try:
        lines = table(read_lef(args.lef, args.macro))
    except (ParseError, OSError, ValueError) as error:
        print(f"FAIL: {args.lef}: {error}")
        return 1

    if args.reference:
        if not args.release:
            parser.error("--reference needs --release")
        try:
            return compare(lines, args.reference, args.release)
        except OSError as error:
            print(f"FAIL: {error}")
            return 1

    if args.commit and not (args.release and args.output):
        parser.error("--commit needs --release and --output")
    if args.commit:
        lines = header(args.output, args.release, args.commit) + lines
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
