#!/usr/bin/env python3
# Usage: python3 scripts/compare_paths.py BEFORE_DIR AFTER_DIR [--count N]
# Worst setup and hold ends of two sign-off runs side by side, from each
# run's slack table, with the clock insertion and skew of each layout from
# the project's clock reports.
import argparse
import csv
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")


class ReportError(Exception):
    pass


def slacks(run, corner, side):
    path = os.path.join(run, "timing", "func", corner, "sta.tsv")
    if not os.path.exists(path):
        raise ReportError(f"{path} is missing")
    ends = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and row[0] == "slack" and row[2] == side:
                if len(row) < 7:
                    raise ReportError(f"{path}: short slack row {row}")
                slack = float(row[4])
                end = row[5]
                if end not in ends or slack < ends[end][0]:
                    ends[end] = (slack, row[6], corner)
    if not ends:
        raise ReportError(f"{path} has no {side} slack")
    return ends


def worst(run, side, corners):
    ends = {}
    for corner in corners:
        for end, value in slacks(run, corner, side).items():
            if end not in ends or value[0] < ends[end][0]:
                ends[end] = value
    return sorted(ends.items(), key=lambda item: item[1][0])


def clock(report):
    if not os.path.exists(report):
        raise ReportError(f"{report} is missing")
    text = open(report).read()
    match = re.search(r"^clk\s+flops\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        raise ReportError(f"{report} has no clk flops row")
    return match.groups()


def table(title, before, after, count, labels):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", "", "   * - Rank", f"     - {labels[0]} end (start)",
             f"     - {labels[0]} slack (ps)", f"     - {labels[1]} end (start)", f"     - {labels[1]} slack (ps)"]
    for rank in range(count):
        lines.append(f"   * - {rank + 1}")
        for ends in (before, after):
            end, (slack, start, corner) = ends[rank]
            lines.append(f"     - ``{end}`` (``{start}``)")
            lines.append(f"     - {slack * 1000:+.1f} ({corner})")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--before-clock", required=True, help="clock report of the 1.0 layout at SS")
    parser.add_argument("--after-clock", required=True, help="clock report of the other layout at SS")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--labels", nargs=2, default=["1.0", "1.1"], help="names of the two layouts")
    arguments = parser.parse_args()
    try:
        lines = table("Ten worst setup ends, func SS", worst(arguments.before, "setup", ["SS"]),
                      worst(arguments.after, "setup", ["SS"]), arguments.count, arguments.labels)
        lines += table("Ten worst hold ends, func, over SS, TT and FF", worst(arguments.before, "hold", CORNERS),
                       worst(arguments.after, "hold", CORNERS), arguments.count, arguments.labels)
        rows = [clock(arguments.before_clock), clock(arguments.after_clock)]
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1
    lines += ["Clock clk at SS", "", ".. list-table::", "   :header-rows: 1", "", "   * - Layout",
              "     - Mean insertion (ps)", "     - Min (ps)", "     - Max (ps)", "     - Skew (ps)"]
    for name, (mean, low, high, skew) in zip(arguments.labels, rows):
        lines += [f"   * - {name}", f"     - {mean}", f"     - {low}", f"     - {high}", f"     - {skew}"]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
