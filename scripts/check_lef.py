#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py   Hand-off LEF against the pin plan and layer rules
# ----------------------------------------------------------------------------

import argparse
import sys

# ============================================================================
# Pin plan
# ============================================================================

def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


HITS = bus("hit_in", 256)
SOUTH = (["core_clk", "ring_clk", "core_rst_n", "ring_rst_n",
          "trig_valid"] + bus("trig_tag", 7) + ["trig_bcr", "trig_ready",
          "rd_valid", "rd_regional"] + bus("rd_tag", 7) + bus("rd_quarter", 4) +
         ["rd_full_ready", "rd_regional_ready", "ring_in", "ring_out"] +
         bus("chip_id", 4) + ["test_mode", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8))
EAST = bus("lane_out", 4) + ["fwd_clk", "link_clk", "link_rst_n"]

PLAN = {"north": ("Metal4", HITS), "south": ("Metal4", SOUTH), "east": ("Metal3", EAST)}

SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
KNOWN_LAYERS = set(OBSTRUCTED + CHIP_LAYERS + ["Via1", "Via2", "Via3", "Via4", "TopVia1"])

# Snapping tolerance of an edge, in um
EDGE = 0.001

# ============================================================================
# Parser
# ============================================================================

ANTENNA = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
           "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
           "ANTENNAMAXCUTCAR", "ANTENNAMODEL"}


class ParseError(Exception):
    pass


def statements(path):
    """Yields (line number, words) for each statement, comments removed."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"line {line}: '{word}' is not a number")


def parse_rect(words, line):
    if len(words) != 6 or words[-1] != ";":
        raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
    x1, y1, x2, y2 = (number(word, line) for word in words[1:5])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def parse_layer(words, line):
    if len(words) < 3 or words[-1] != ";":
        raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
    if words[1] not in KNOWN_LAYERS:
        raise ParseError(f"line {line}: unknown layer {words[1]}")
    return words[1]


def parse_antenna(words, line):
    keyword = words[0]
    if keyword == "ANTENNAMODEL":
        if len(words) != 3 or words[2] != ";":
            raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
        return keyword, None, None
    if words[-1] != ";" or len(words) not in (3, 5):
        raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
    value = number(words[1], line)
    layer = None
    if len(words) == 5:
        if words[2] != "LAYER" or words[3] not in KNOWN_LAYERS:
            raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
        layer = words[3]
    return keyword, value, layer


def parse_lef(path):
    macros = {}
    macro = pin = None
    context = "top"
    layer = None
    for line, words in statements(path):
        keyword = words[0]

        if context == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                context = "units"
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": [], "layers": []}
                macros[words[1]] = macro
                context = "macro"
            elif words == ["END", "LIBRARY"]:
                context = "done"
            else:
                raise ParseError(f"line {line}: cannot parse {' '.join(words)}")

        elif context == "units":
            if words == ["END", "UNITS"]:
                context = "top"
            elif keyword != "DATABASE":
                raise ParseError(f"line {line}: cannot parse {' '.join(words)}")

        elif context == "macro":
            if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise ParseError(f"line {line}: cannot parse {' '.join(words)}")
                macro["size"] = (number(words[1], line), number(words[3], line))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "antenna": []}
                macro["pins"][words[1]] = pin
                context = "pin"
            elif words == ["OBS"]:
                context = "obs"
                layer = None
            elif words == ["END", macro["name"]]:
                context = "top"
            else:
                raise ParseError(f"line {line}: cannot parse {' '.join(words)}")

        elif context == "pin":
            if keyword == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
            elif keyword == "USE" and len(words) == 3:
                pin["use"] = words[1]
            elif keyword == "SHAPE":
                continue
            elif keyword in ANTENNA:
                pin["antenna"].append(parse_antenna(words, line))
            elif words == ["PORT"]:
                context = "port"
                layer = None
            elif words == ["END", pin["name"]]:
                context = "macro"
            else:
                raise ParseError(f"line {line}: cannot parse {' '.join(words)}")

        elif context in ("port", "obs"):
            if keyword == "LAYER":
                layer = parse_layer(words, line)
                macro["layers"].append(layer)
            elif keyword == "RECT":
                if layer is None:
                    raise ParseError(f"line {line}: RECT before any LAYER")
                shape = (layer, parse_rect(words, line))
                (pin["shapes"] if context == "port" else macro["obstructions"]).append(shape)
            elif words == ["END"]:
                context = "pin" if context == "port" else "macro"
            else:
                raise ParseError(f"line {line}: cannot parse {' '.join(words)}")

        else:
            raise ParseError(f"line {line}: text after END LIBRARY")

    if context != "done":
        raise ParseError("no END LIBRARY, the file is cut short")
    return macros


# ============================================================================
# Checks
# ============================================================================

def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    edges = []
    if abs(y2 - height) <= EDGE:
        edges.append("north")
    if abs(y1) <= EDGE:
        edges.append("south")
    if abs(x2 - width) <= EDGE:
        edges.append("east")
    if abs(x1) <= EDGE:
        edges.append("west")
    return edges


def check(macro, report):
    width, height = macro["size"]
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    expected = {name: (side, layer) for side, (layer, names) in PLAN.items() for name in names}

    # Pin set
    missing = sorted(set(expected) - set(signals))
    extra = sorted(set(signals) - set(expected))
    report(not missing, f"every planned pin present ({len(expected)} signal pins)",
           f"missing pins: {', '.join(missing)}")
    report(not extra, "no pin outside the plan", f"pins outside the plan: {', '.join(extra)}")

    # Side and layer
    for side, (layer, names) in PLAN.items():
        wrong = []
        for name in names:
            if name not in signals:
                continue
            shapes = signals[name]["shapes"]
            if not shapes:
                wrong.append(f"{name} has no shape")
            for shape_layer, rect in shapes:
                if shape_layer != layer:
                    wrong.append(f"{name} on {shape_layer}")
                elif edge_of(rect, width, height) != [side]:
                    wrong.append(f"{name} at ({rect[0]:.2f}, {rect[1]:.2f}) on the "
                                 f"{' and '.join(edge_of(rect, width, height)) or 'no'} edge, not the {side} edge")
        present = sum(1 for name in names if name in signals)
        report(not wrong, f"{present} pins on the {side} edge, {layer}", "; ".join(wrong))

    # Strip order along the north edge
    centres = []
    for name in HITS:
        shapes = signals.get(name, {}).get("shapes", [])
        if shapes:
            rect = shapes[0][1]
            centres.append((name, (rect[0] + rect[2]) / 2.0))
    swaps = [f"{first} at {x1:.2f} not west of {second} at {x2:.2f}"
             for (first, x1), (second, x2) in zip(centres, centres[1:]) if x2 <= x1]
    if len(centres) == len(HITS) and not swaps:
        pitches = [x2 - x1 for (_, x1), (_, x2) in zip(centres, centres[1:])]
        report(True, f"hit_in in strip order from the west end, {centres[0][1]:.2f} to {centres[-1][1]:.2f} um, "
               f"pitch {min(pitches):.2f} to {max(pitches):.2f} um", "")
    else:
        report(False, "", "hit_in out of strip order: " + ("; ".join(swaps[:8]) or "pins without shapes"))

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            report(False, "", f"supply pin {name} missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        good = pin["use"] == use and layers == [SUPPLY_LAYER]
        report(good, f"{name} is USE {use} with {len(pin['shapes'])} shapes on {SUPPLY_LAYER}",
               f"{name} is USE {pin['use']} with shapes on {', '.join(layers) or 'no layer'}")

    # Obstructions
    layers = {layer for layer, _ in macro["obstructions"]}
    absent = [layer for layer in OBSTRUCTED if layer not in layers]
    report(not absent, f"obstructions on {', '.join(OBSTRUCTED)}", f"no obstruction on {', '.join(absent)}")

    # Layers left to the chip
    used = sorted({layer for layer in macro["layers"] if layer in CHIP_LAYERS})
    report(not used, f"no shape on {', '.join(CHIP_LAYERS)}", f"shapes on {', '.join(used)}")

    # Antenna figures
    lacking = []
    gates = []
    diffusions = []
    for name, pin in sorted(signals.items()):
        figures = {}
        for keyword, value, _ in pin["antenna"]:
            if value is not None:
                figures[keyword] = figures.get(keyword, 0.0) + value
        if pin["direction"] in ("INPUT", "INOUT"):
            if figures.get("ANTENNAGATEAREA", 0.0) > 0.0:
                gates.append(figures["ANTENNAGATEAREA"])
            else:
                lacking.append(f"{name} (no ANTENNAGATEAREA)")
        if pin["direction"] in ("OUTPUT", "INOUT"):
            if figures.get("ANTENNADIFFAREA", 0.0) > 0.0:
                diffusions.append(figures["ANTENNADIFFAREA"])
            else:
                lacking.append(f"{name} (no ANTENNADIFFAREA)")
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            lacking.append(f"{name} (no DIRECTION)")
    if not lacking:
        report(True, f"antenna figures on every signal pin, gate area {min(gates):.4f} to {max(gates):.4f} um2 "
               f"on {len(gates)} inputs, diffusion {min(diffusions):.4f} to {max(diffusions):.4f} um2 "
               f"on {len(diffusions)} outputs", "")
    else:
        report(False, "", f"{len(lacking)} pins without antenna figures: {', '.join(lacking[:10])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="hand-off LEF")
    parser.add_argument("--macro", default="rdo_core")
    options = parser.parse_args()

    try:
        macros = parse_lef(options.lef)
    except (OSError, ParseError) as error:
        print(f"FAIL  {options.lef}: {error}")
        print("LEF-CHECK FAIL: the LEF cannot be read")
        sys.exit(1)
    if options.macro not in macros or macros[options.macro]["size"] is None:
        print(f"FAIL  no MACRO {options.macro} with a SIZE in {options.lef}")
        print("LEF-CHECK FAIL: the LEF cannot be read")
        sys.exit(1)

    failures = []

    def report(good, passed, failed):
        if good:
            print(f"ok    {passed}")
        else:
            print(f"FAIL  {failed}")
            failures.append(failed)

    macro = macros[options.macro]
    print(f"{options.macro} {macro['size'][0]:.2f} x {macro['size'][1]:.2f} um in {options.lef}")
    check(macro, report)

    if failures:
        print(f"LEF-CHECK FAIL: {len(failures)} misses")
        sys.exit(1)
    print("LEF-CHECK PASS")


if __name__ == "__main__":
    main()
