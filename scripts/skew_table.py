#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skew_table.py   Lane skew table from the corner arrivals and the layout
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

# Specification's link limits, in ns
WINDOW = 0.35
LANE_SKEW = 0.5

LANES = ["lane_out[0]", "lane_out[1]", "lane_out[2]", "lane_out[3]"]
OUTPUTS = LANES + ["fwd_clk"]
TIMES = ["launch_clock", "rise_early", "rise_late", "fall_early", "fall_late", "shared_spread"]


def fail(message):
    print(f"FAIL: {message}")
    print("SKEW-TABLE FAIL")
    sys.exit(1)


def read_arrivals(path):
    with open(path) as handle:
        comments = []
        lines = []
        for line in handle:
            if line.startswith("#"):
                comments.append(line[1:].strip())
            elif line.strip():
                lines.append(line)
    rows = {}
    for number, row in enumerate(csv.DictReader(lines, delimiter="\t"), start=2):
        if None in row or None in row.values():
            fail(f"{path}: line {number} has the wrong number of fields")
        try:
            for name in TIMES:
                row[name] = float(row[name])
        except ValueError:
            fail(f"{path}: line {number} holds a time that is not a number")
        rows[row["output"]] = row
    missing = [name for name in OUTPUTS if name not in rows]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    corners = {row["corner"] for row in rows.values()}
    if len(corners) != 1:
        fail(f"{path} mixes the corners {', '.join(sorted(corners))}")
    return corners.pop(), rows, comments


def plain(name):
    return name.replace("\\", "")


def wire_lengths(path, nets):
    """Routed length in um of each named net of a DEF, from its wire points."""
    wanted = {plain(net) for net in nets}
    lengths = {}
    units = None
    section = False
    statement = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[0] == "NETS":
                section = True
            elif section and fields[:2] == ["END", "NETS"]:
                break
            elif section:
                if fields[0] == "-":
                    statement = fields if plain(fields[1]) in wanted else None
                elif statement is not None:
                    statement += fields
                if statement is not None and statement[-1] == ";":
                    lengths[plain(statement[1])] = route_length(statement)
                    statement = None
    if units is None:
        fail(f"{path} gives no database units")
    missing = sorted(wanted - lengths.keys())
    if missing:
        fail(f"{path} holds no net {', '.join(missing)}")
    unrouted = sorted(name for name, length in lengths.items() if length is None)
    if unrouted:
        fail(f"{path} holds no routing for {', '.join(unrouted)}")
    return {name: length / units for name, length in lengths.items()}


def route_length(tokens):
    length = 0
    routed = False
    seen = False
    previous = None
    skip_next = False
    virtual = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            routed = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            seen = seen or routed
            index += 3 if routed else 2
            previous = None
            continue
        if routed and token == "NEW":
            previous = None
            index += 2
            continue
        if routed and token in ("RECT", "VIRTUAL"):
            skip_next = token == "RECT"
            virtual = token == "VIRTUAL"
        elif routed and token == "(":
            close = tokens.index(")", index)
            point = tokens[index + 1:close]
            index = close + 1
            if skip_next:
                skip_next = False
                continue
            x = previous[0] if point[0] == "*" and previous else int(point[0])
            y = previous[1] if point[1] == "*" and previous else int(point[1])
            if previous and not virtual:
                length += abs(x - previous[0]) + abs(y - previous[1])
            virtual = False
            previous = (x, y)
            continue
        index += 1
    return length if seen else None


def lane_figures(rows):
    """Window of each lane about the rising fwd_clk edge, and the lane-to-lane skew."""
    fwd = rows["fwd_clk"]
    windows = []
    for name in LANES:
        row = rows[name]
        spread = row["shared_spread"]
        earliest = min(row["rise_early"], row["fall_early"]) - fwd["rise_late"] + spread
        latest = max(row["rise_late"], row["fall_late"]) - fwd["rise_early"] - spread
        windows.append((name, earliest, latest))

    # The lanes share at least the clock path that each shares with
    # fwd_clk, so the smallest of those spreads is taken back.
    early = min((rows[name][f"{edge}_early"], name, edge) for name in LANES for edge in ("rise", "fall"))
    late = max((rows[name][f"{edge}_late"], name, edge) for name in LANES for edge in ("rise", "fall"))
    credit = min(rows[name]["shared_spread"] for name in LANES)
    return windows, (early, late, credit, late[0] - early[0] - credit)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="reStructuredText table")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF for the wire lengths")
    parser.add_argument("--crosstalk", action="append", default=[], help="arrival file of the crosstalk estimate, per corner")
    parser.add_argument("arrivals", nargs="+", help="one arrival file per corner")
    options = parser.parse_args()

    corners = [read_arrivals(path) for path in options.arrivals]
    crosstalk = {}
    for path in options.crosstalk:
        corner, rows, _ = read_arrivals(path)
        crosstalk[corner] = rows
    missing = sorted({corner for corner, _, _ in corners} - crosstalk.keys())
    if options.crosstalk and missing:
        fail(f"no crosstalk arrivals for {', '.join(missing)}")
    first = corners[0][1]
    for corner, rows, _ in corners[1:]:
        for name in OUTPUTS:
            for field in ("launch_cell", "buffer_cell", "source_net", "pin_net"):
                if rows[name][field] != first[name][field]:
                    fail(f"{name} has another {field} at {corner} than at {corners[0][0]}")

    nets = [first[name][field] for name in OUTPUTS for field in ("source_net", "pin_net")]
    lengths = wire_lengths(options.def_file, nets)

    element_rows = []
    for name in OUTPUTS:
        row = first[name]
        element_rows.append([name, row["launch_cell"], row["launch_master"], row["buffer_cell"], row["buffer_master"],
                             f"{lengths[plain(row['source_net'])]:.1f}", f"{lengths[plain(row['pin_net'])]:.1f}"])

    failures = []
    arrival_rows = []
    window_rows = []
    skew_rows = []
    crosstalk_rows = []
    for corner, rows, _ in corners:
        for name in OUTPUTS:
            row = rows[name]
            arrival_rows.append([corner, name] + [f"{row[field]:.3f}" for field in TIMES[:5]])

        windows, skew = lane_figures(rows)
        for name, earliest, latest in windows:
            inside = earliest >= -WINDOW and latest <= WINDOW
            if not inside:
                failures.append(f"{name} at {corner} changes from {earliest:+.3f} to {latest:+.3f} ns")
            window_rows.append([corner, name, f"{earliest:+.3f}", f"{latest:+.3f}",
                                f"+/-{WINDOW:.2f}", "inside" if inside else "outside"])
        early, late, credit, value = skew
        if value > LANE_SKEW:
            failures.append(f"lane-to-lane skew at {corner} is {value:.3f} ns")
        skew_rows.append([corner, f"{early[1]} {early[2]}, {early[0]:.3f}", f"{late[1]} {late[2]}, {late[0]:.3f}",
                          f"{credit:.3f}", f"{value:.3f}", f"{LANE_SKEW:.2f}", "met" if value <= LANE_SKEW else "missed"])

        if corner in crosstalk:
            windows, skew = lane_figures(crosstalk[corner])
            for (name, earliest, latest), (_, plain_earliest, plain_latest) in zip(windows, lane_figures(rows)[0]):
                inside = earliest >= -WINDOW and latest <= WINDOW
                if not inside:
                    failures.append(f"{name} at {corner} with crosstalk changes from {earliest:+.3f} to {latest:+.3f} ns")
                crosstalk_rows.append([corner, name, f"{plain_earliest:+.3f}", f"{plain_latest:+.3f}",
                                       f"{earliest:+.3f}", f"{latest:+.3f}", "inside" if inside else "outside"])
            value = skew[3]
            if value > LANE_SKEW:
                failures.append(f"lane-to-lane skew at {corner} with crosstalk is {value:.3f} ns")
            crosstalk_rows.append([corner, "lane-to-lane skew", "", f"{lane_figures(rows)[1][3]:.3f}", "",
                                   f"{value:.3f}", "met" if value <= LANE_SKEW else "missed"])

    parasitics = []
    for corner, _, comments in corners:
        found = [match.group(1) for match in map(re.compile(r"parasitics (\S+?),").search, comments) if match]
        if not found:
            fail(f"the arrival file of {corner} names no parasitics")
        parasitics.append(f"{corner} {found[0]}")

    lines = [f".. Generated by scripts/skew_table.py (make skew-table) from {', '.join(options.arrivals)}",
             f".. and {options.def_file}.", ""]
    lines += [f"The corners are timed on these parasitics: {', '.join(parasitics)}.", ""]
    lines += ["The path of each output in the routed layout is given below. Wire lengths are routed lengths of the",
              "whole net that the launching cell drives and of the net from the output buffer to the pin.", ""]
    lines += table(["Output", "Launching cell", "Cell type", "Output buffer", "Buffer type",
                    "Source net (um)", "Buffer to pin (um)"], element_rows)
    lines += ["", "The arrivals at the pins are given below in ns from the launching link_clk edge, early and late",
              "with the constraints' derates, together with the clock arrival at the launching cell. The fall of",
              "fwd_clk is counted from the falling link_clk edge.", ""]
    lines += table(["Corner", "Output", "Clock at launch", "Rise early", "Rise late", "Fall early", "Fall late"],
                   arrival_rows)
    lines += ["", "Each lane must change within the window around the rising fwd_clk edge at the pins, as below.", ""]
    lines += table(["Corner", "Lane", "Earliest (ns)", "Latest (ns)", "Window (ns)", "Result"], window_rows)
    lines += ["", "The lane-to-lane skew is the latest late arrival less the earliest early arrival over the four",
              "lanes and both edges, less the early-late spread of the clock path that the lanes share.", ""]
    lines += table(["Corner", "Earliest (ns)", "Latest (ns)", "Shared (ns)", "Skew (ns)", "Limit (ns)", "Result"],
                   skew_rows)
    if crosstalk_rows:
        lines += ["", "The crosstalk estimate times the same paths with the coupling capacitances of the extraction,",
                  "a factor of 2 on switching neighbours and shares of 1 on late and early data. It is an estimate,",
                  "not part of the sign-off. Windows and skew in ns, plain beside the estimate.", ""]
        lines += table(["Corner", "Lane", "Plain earliest", "Plain latest", "Crosstalk earliest",
                        "Crosstalk latest", "Result"], crosstalk_rows)
    text = "\n".join(lines) + "\n"
    with open(options.output, "w") as handle:
        handle.write(text)
    print(text)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"SKEW-TABLE FAIL: {len(failures)} misses, table in {options.output}")
        sys.exit(1)
    print(f"SKEW-TABLE PASS: table in {options.output}")


if __name__ == "__main__":
    main()
