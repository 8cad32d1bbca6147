#!/usr/bin/env python3
# Usage: tools/equiv_points.py REPORT.json OUT.txt
import json
import sys

report_path, out_path = sys.argv[1:3]
with open(report_path) as channel:
    report = json.load(channel)

comparison = report.get("comparison", {})
diagnosis = report.get("diagnosis", {})
# Every point compared, and the list of differences whole
problems = []
if report.get("exit_code") not in (0, 1):
    problems.append(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}): {report.get('why', '')}")
if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    problems.append(f"{comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')} points compared")
if comparison.get("differences_truncated"):
    problems.append("the list of differences is cut short")
if len(comparison.get("differences", [])) != comparison.get("differences_found", 0):
    problems.append(f"{len(comparison.get('differences', []))} of {comparison.get('differences_found')} differences listed")
if diagnosis.get("undecided") or diagnosis.get("unmatched") or diagnosis.get("open"):
    problems.append("undecided, unmatched or open points remain")
for design in report.get("designs", []):
    points = design.get("compare_points", {})
    if points.get("one_sided") or points.get("open") or points.get("broken"):
        problems.append(f"{design.get('role')}: one-sided, open or broken points")
if problems:
    sys.exit("equivalence points: " + "; ".join(problems))

# A differing D pin becomes 'REGISTER D' for eco/derive_patch.py
lines = []
for difference in comparison.get("differences", []):
    golden, candidate = difference["golden"], difference["candidate"]
    if golden != candidate:
        sys.exit(f"equivalence points: {golden} is paired with {candidate}")
    name, _, kind = golden.rpartition(":")
    lines.append(f"{name} D" if kind == "data" else golden)
with open(out_path, "w") as channel:
    channel.write(f"# Points that differ, from {report_path}: {report.get('verdict')}, "
                  f"{comparison.get('compare_points_compared')} points compared\n")
    channel.writelines(line + "\n" for line in sorted(lines))
print(f"{len(lines)} points differ of {comparison.get('compare_points_compared')}")
