#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crosstalk_report.py   Crosstalk estimate against the plain reading
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from skew_table import LANE_SKEW, LANES, WINDOW, lane_figures, read_arrivals, table  # noqa: E402

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
READINGS = ["plain", "off", "estimate"]
CLASSES = ["lanes and fwd_clk", "SRAM inputs", "ports", "clock gates", "core logic", "all end points"]

# Two readings agree when they round to the same picosecond
PICOSECOND = 0.0005


def fail(message):
    print(f"FAIL: {message}")
    print("CROSSTALK-ESTIMATE FAIL")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for number, row in enumerate(rows, start=2):
        if None in row or None in row.values() or set(columns) - row.keys():
            fail(f"{path}: line {number} does not hold the columns {', '.join(columns)}")
    return rows


def number(path, row, field):
    try:
        return float(row[field])
    except ValueError:
        fail(f"{path}: {field} '{row[field]}' is not a number")


def read_session(folder, mode, corner, reading):
    path = os.path.join(folder, f"{mode}_{corner}_{reading}")
    session = {"figures": {}, "lanes": None, "clocks": {}, "nets": []}
    figures = os.path.join(path, "figures.tsv")
    for row in read_table(figures, ["class", "check", "slack", "failing", "endpoint"]):
        slack = None if row["slack"] == "none" and row["class"] != "all end points" else number(figures, row, "slack")
        session["figures"][(row["class"], row["check"])] = (slack, int(number(figures, row, "failing")),
                                                            row["endpoint"])
    missing = [f"{name} {check}" for name in CLASSES for check in ("setup", "hold")
               if (name, check) not in session["figures"]]
    if missing:
        fail(f"{figures} lacks {', '.join(missing)}")
    if mode == "func":
        lanes = os.path.join(path, "lanes.tsv")
        if not os.path.isfile(lanes):
            fail(f"{lanes} is missing")
        found, rows, _ = read_arrivals(lanes)
        if found != corner:
            fail(f"{lanes} holds the corner {found}")
        session["lanes"] = rows
        clocks = os.path.join(path, "clocks.tsv")
        for row in read_table(clocks, ["branch", "sinks", "mean", "min", "max"]):
            session["clocks"][row["branch"]] = tuple(number(clocks, row, field) for field in ("mean", "min", "max"))
        if not session["clocks"]:
            fail(f"{clocks} lists no branch")
    if reading == "estimate":
        nets = os.path.join(path, "nets.tsv")
        session["nets"] = read_table(nets, ["class", "check", "net", "driver", "delta", "total_ff", "coupled_ff",
                                            "aggressors"])
    return session


def compare(name, plain, other, differences):
    if abs(plain - other) >= PICOSECOND:
        differences.append(f"{name}: plain {plain:.4f}, coupling off {other:.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the estimate sessions")
    parser.add_argument("--output", required=True, help="reStructuredText report")
    options = parser.parse_args()

    sessions = {(mode, corner, reading): read_session(options.folder, mode, corner, reading)
                for mode in MODES for corner in CORNERS for reading in READINGS}

    # ==== Coupling off against the plain reading ============================

    differences = []
    compared = 0
    for mode in MODES:
        for corner in CORNERS:
            plain = sessions[(mode, corner, "plain")]
            off = sessions[(mode, corner, "off")]
            for key, (slack, failing, _) in plain["figures"].items():
                other = off["figures"][key][0]
                if slack is None or other is None:
                    if slack is not other:
                        differences.append(f"{mode} {corner} {key[0]} {key[1]}: timed in one reading only")
                    continue
                compare(f"{mode} {corner} {key[0]} {key[1]}", slack, other, differences)
                compared += 1
            if plain["lanes"] is not None:
                for lane, row in plain["lanes"].items():
                    for field in ("rise_early", "rise_late", "fall_early", "fall_late"):
                        compare(f"{mode} {corner} {lane} {field}", row[field], off["lanes"][lane][field], differences)
                        compared += 1
                for branch, times in plain["clocks"].items():
                    if branch not in off["clocks"]:
                        fail(f"{mode} {corner}: the branch {branch} is missing with coupling off")
                    for label, first, second in zip(("mean", "min", "max"), times, off["clocks"][branch]):
                        compare(f"{mode} {corner} {branch} {label}", first, second, differences)
                        compared += 1

    # ==== Estimate ==========================================================

    failures = []
    slack_rows = []
    for mode in MODES:
        for corner in CORNERS:
            plain = sessions[(mode, corner, "plain")]["figures"]
            estimate = sessions[(mode, corner, "estimate")]["figures"]
            for name in CLASSES:
                for check in ("setup", "hold"):
                    quiet, _, _ = plain[(name, check)]
                    slack, failing, endpoint = estimate[(name, check)]
                    if slack is None or quiet is None:
                        slack_rows.append([mode, corner, name, check, "none", "none", "", "0", ""])
                        continue
                    slack_rows.append([mode, corner, name, check, f"{quiet:+.3f}", f"{slack:+.3f}",
                                       f"{slack - quiet:+.3f}", str(failing), endpoint if slack < 0 else ""])
                    if name == "all end points" and slack < 0:
                        failures.append(f"{mode} {corner} {check} slack {slack:+.3f} ns at {endpoint}, "
                                        f"{failing} end points below zero")

    lane_rows = []
    for corner in CORNERS:
        plain_windows, plain_skew = lane_figures(sessions[("func", corner, "plain")]["lanes"])
        windows, skew = lane_figures(sessions[("func", corner, "estimate")]["lanes"])
        for (lane, early, late), (_, quiet_early, quiet_late) in zip(windows, plain_windows):
            inside = early >= -WINDOW and late <= WINDOW
            lane_rows.append([corner, lane, f"{quiet_early:+.3f}", f"{quiet_late:+.3f}", f"{early:+.3f}",
                              f"{late:+.3f}", "inside" if inside else "outside"])
            if not inside:
                failures.append(f"{lane} at {corner} changes from {early:+.3f} to {late:+.3f} ns with crosstalk")
        lane_rows.append([corner, "lane-to-lane skew", "", f"{plain_skew[3]:.3f}", "", f"{skew[3]:.3f}",
                          "met" if skew[3] <= LANE_SKEW else "missed"])
        if skew[3] > LANE_SKEW:
            failures.append(f"lane-to-lane skew at {corner} is {skew[3]:.3f} ns with crosstalk")

    clock_rows = []
    for corner in CORNERS:
        plain = sessions[("func", corner, "plain")]["clocks"]
        estimate = sessions[("func", corner, "estimate")]["clocks"]
        for branch in sorted(plain):
            if branch not in estimate:
                fail(f"func {corner}: the branch {branch} is missing in the estimate")
            quiet = plain[branch]
            coupled = estimate[branch]
            clock_rows.append([corner, branch, f"{quiet[0]:.3f}", f"{coupled[0]:.3f}", f"{coupled[0] - quiet[0]:+.3f}",
                               f"{coupled[1]:.3f}", f"{coupled[2]:.3f}"])

    net_rows = []
    for mode in MODES:
        for corner in CORNERS:
            for row in sessions[(mode, corner, "estimate")]["nets"]:
                net_rows.append([mode, corner, row["class"], row["check"], row["net"], row["driver"],
                                 f"{float(row['delta']):+.3f}", row["total_ff"], row["coupled_ff"],
                                 row["aggressors"] or "none"])

    # ==== Report ============================================================

    lines = ["Crosstalk estimate", "==================", "",
             f".. Generated by scripts/crosstalk_report.py (make crosstalk) from {options.folder}.", "",
             "The estimate times the routed database with the coupling capacitances of the layout tool's",
             "extraction, with switching neighbours counted by a factor of 2 and shares of 1 on late and early",
             "data. It is an estimate, not part of the sign-off, which times the same wires by the Liberty",
             "tables alone.", ""]
    if differences:
        lines += [f"With the coupling factor at 1, {len(differences)} of {compared} figures differ from the plain "
                  "reading by a picosecond or more.", ""]
    else:
        lines += [f"With the coupling factor at 1, all {compared} figures (slack by class, lane arrivals and clock "
                  "branch arrivals) equal the plain reading to the picosecond.", ""]
    lines += ["The worst slack of each class of end point is given below in ns, plain and with crosstalk.", ""]
    lines += table(["Mode", "Corner", "Class", "Check", "Plain", "Crosstalk", "Delta", "Failing", "Worst end point"],
                   slack_rows)
    lines += ["", f"Each lane must change within +/-{WINDOW:.2f} ns of the rising fwd_clk edge, and the lanes within "
              f"{LANE_SKEW:.1f} ns of each other, in ns below.", ""]
    lines += table(["Corner", "Lane", "Plain earliest", "Plain latest", "Crosstalk earliest", "Crosstalk latest",
                    "Result"], lane_rows)
    lines += ["", "The mean clock arrival of each core_clk branch is given below in ns, with the spread of the "
              "estimate. The last row is the lead of the SRAM clocks on the latest register.", ""]
    lines += table(["Corner", "Branch", "Plain", "Crosstalk", "Delta", "Crosstalk min", "Crosstalk max"],
                   clock_rows)
    lines += ["", "On the worst path of each class, the nets with the largest change of arrival across their",
              "driver and wire are listed below with their three largest aggressors.", ""]
    lines += table(["Mode", "Corner", "Class", "Check", "Net", "Driver", "Delta (ns)", "Total (fF)",
                    "Coupled (fF)", "Largest aggressors"], net_rows)
    text = "\n".join(lines) + "\n"
    with open(options.output, "w") as handle:
        handle.write(text)
    print("\n".join(table(["Mode", "Corner", "Class", "Check", "Plain", "Crosstalk", "Delta", "Failing",
                           "Worst end point"], slack_rows)))
    print("\n".join(table(["Corner", "Lane", "Plain earliest", "Plain latest", "Crosstalk earliest",
                           "Crosstalk latest", "Result"], lane_rows)))

    for difference in differences[:20]:
        print(f"FAIL: {difference}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if differences or failures:
        print(f"CROSSTALK-ESTIMATE FAIL: {len(differences)} figures off the plain reading, "
              f"{len(failures)} misses, report in {options.output}")
        sys.exit(1)
    print(f"CROSSTALK-ESTIMATE PASS: report in {options.output}")


if __name__ == "__main__":
    main()
