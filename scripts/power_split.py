#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


class SplitError(Exception):
    pass


def read_tsv(path):
    if not path.is_file():
        raise SplitError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SplitError(f"{path} holds no rows")
    return rows


def read_summary(path):
    if not path.is_file():
        raise SplitError(f"missing {path}")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    for key in ("pins", "matched", "voltage"):
        if key not in summary:
            raise SplitError(f"{path} has no {key} line")
    return summary


# MACRO ALLOWANCE
# The specification's power for each SRAM, from the [power] table of the
# configuration or of a file that it includes.
def macro_allowance(config):
    allowance = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise SplitError(f"missing configuration {path}")
        data = tomllib.loads(path.read_text())
        included = data.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
        allowance.update(data.get("power", {}).get("macro_mw", {}))
    if not allowance:
        raise SplitError(f"no [power] macro_mw in {config} or its includes")
    return allowance


# SPEF
# Only the nets that carry a scan branch are kept. Every line must be one
# of the forms below, so that a cut or damaged file stops the split.
SPEF_HEADER = re.compile(r'^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)\b')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, wanted):
    if not path.is_file():
        raise SplitError(f"missing SPEF {path}")
    names = {}
    nets = {}
    section = None
    current = None
    delimiter = ":"
    capacitance_unit = None
    ended = True
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("*DELIMITER"):
                delimiter = text.split()[1]
            if text.startswith("*C_UNIT"):
                value, unit = text.split()[1:3]
                capacitance_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            if SPEF_HEADER.match(text):
                continue
            if text in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = text
                continue
            if text.startswith("*D_NET"):
                parts = text.split()
                if len(parts) != 3 or not ended:
                    raise SplitError(f"{path}:{number}: unparsed line: {text}")
                name = unescape(names.get(parts[1], parts[1]))
                current = {"pins": {}, "caps": defaultdict(float), "edges": defaultdict(list)} if name in wanted else None
                if current is not None:
                    nets[name] = current
                ended = False
                section = None
                continue
            if text == "*END":
                ended = True
                current = None
                section = None
                continue
            parts = text.split()
            if section == "*NAME_MAP" and len(parts) == 2 and parts[0].startswith("*"):
                names[parts[0]] = parts[1]
            elif section == "*PORTS" and len(parts) >= 2:
                pass
            elif section == "*CONN" and parts[0] in ("*P", "*I") and len(parts) >= 3:
                if current is not None:
                    node = resolve(parts[1], names, delimiter)
                    current["pins"][node] = parts[2]
            elif section == "*CAP" and len(parts) in (3, 4) and parts[0].isdigit():
                if current is not None:
                    current["caps"][resolve(parts[1], names, delimiter)] += float(parts[-1])
            elif section == "*RES" and len(parts) == 4 and parts[0].isdigit():
                if current is not None:
                    first = resolve(parts[1], names, delimiter)
                    second = resolve(parts[2], names, delimiter)
                    current["edges"][first].append(second)
                    current["edges"][second].append(first)
            else:
                raise SplitError(f"{path}:{number}: unparsed line: {text}")
    if not ended:
        raise SplitError(f"{path} ends inside a net, so it is cut short")
    if capacitance_unit is None:
        raise SplitError(f"{path} has no *C_UNIT")
    missing = wanted - set(nets)
    if missing:
        raise SplitError(f"{len(missing)} nets with scan branches are not in {path}, for example {sorted(missing)[0]}")
    return nets, capacitance_unit


def resolve(token, names, delimiter):
    head, separator, tail = token.partition(delimiter)
    head = unescape(names.get(head, head))
    return f"{head}{separator}{tail}" if separator else head


# The branch of a pin is the largest subtree of the net, seen from its
# driver, that holds that pin and no other.
def branch_capacitance(net, pin):
    pins = net["pins"]
    drivers = [node for node, direction in pins.items() if direction in ("O", "B")]
    ports = [node for node, direction in pins.items() if direction == "I" and ":" not in node]
    roots = drivers or ports
    if pin not in pins:
        raise SplitError(f"pin {pin} is not on its net in the SPEF")
    if not roots:
        raise SplitError(f"the net of {pin} has no driver in the SPEF")
    parent = {roots[0]: None}
    order = [roots[0]]
    for node in order:
        for other in net["edges"][node]:
            if other not in parent:
                parent[other] = node
                order.append(other)
    if pin not in parent:
        raise SplitError(f"pin {pin} is not connected to its driver in the SPEF")
    below = defaultdict(int)
    total = defaultdict(float)
    for node in reversed(order):
        below[node] += 1 if node in pins else 0
        total[node] += net["caps"].get(node, 0.0)
        if parent[node] is not None:
            below[parent[node]] += below[node]
            total[parent[node]] += total[node]
    top = pin
    while parent[top] is not None and below[parent[top]] == 1:
        top = parent[top]
    if parent[top] is None:
        raise SplitError(f"the branch of {pin} reaches its driver")
    return total[top]


def group_name(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def gate_pattern(name):
    return "ungated" if name == "ungated" else re.sub(r"\[\d+\]", "[*]", name)


def milliwatts(watts):
    return watts * 1e3


def split(args):
    work = Path(args.work)
    corner = "TT"
    summary = read_summary(work / f"summary_{corner}.txt")
    pins = int(summary["pins"])
    matched = int(summary["matched"])
    voltage = float(summary["voltage"])
    if pins == 0:
        raise SplitError("no pins with a Liberty view")
    unmatched_pct = 100.0 * (pins - matched) / pins
    if args.max_unannotated_pct is not None and unmatched_pct > args.max_unannotated_pct:
        raise SplitError(f"{pins - matched} of {pins} pins ({unmatched_pct:.2f}%) have no workload activity, "
                         f"over the {args.max_unannotated_pct}% that the power check allows")

    instances = read_tsv(work / f"instances_{corner}.tsv")
    macros = read_tsv(work / "macros.tsv")
    registers = read_tsv(work / "registers.tsv")
    scan_inputs = read_tsv(work / "scan_inputs.tsv")
    allowance_table = macro_allowance(args.config)

    # GROUPS
    power = {row["instance"]: row for row in instances}
    for row in instances:
        for column in ("internal_w", "switching_w", "leakage_w"):
            row[column] = float(row[column])
    def total_of(row):
        return row["internal_w"] + row["switching_w"] + row["leakage_w"]

    def clock_part(name):
        if name.startswith("clock_root_delay_"):
            return "root delay cells"
        if name.startswith("sram_clock_buffer_"):
            return "SRAM clock buffers"
        return None

    order = ["clock network: tree buffers and inverters", "clock network: root delay cells", "clock network: SRAM clock buffers",
             "clock network: clock gates", "clock network: buffers behind clock gates", "registers",
             "combinational logic: hold buffers", "combinational logic: other", "macros: SRAM Liberty"]
    groups = {label: [0.0, 0.0, 0.0, 0] for label in order}
    for row in instances:
        group = row["group"]
        if group == "clock":
            label = clock_part(row["instance"]) or {"tree": "tree buffers and inverters", "gated": "buffers behind clock gates"}[row["class"]]
            if row["cell"].startswith("ICG"):
                label = "clock gates"
            label = "clock network: " + label
        elif group == "register":
            label = "registers"
        elif group == "logic":
            label = "combinational logic: hold buffers" if row["class"] == "hold" else "combinational logic: other"
        else:
            label = "macros: SRAM Liberty"
        entry = groups[label]
        entry[0] += row["internal_w"]
        entry[1] += row["switching_w"]
        entry[2] += row["leakage_w"]
        entry[3] += 1

    macro_cells = defaultdict(int)
    for row in instances:
        if row["group"] == "macro":
            macro_cells[row["cell"]] += 1
    allowance_w = 0.0
    for cell, count in macro_cells.items():
        if cell not in allowance_table:
            raise SplitError(f"no macro_mw allowance for {cell}")
        allowance_w += count * allowance_table[cell] * 1e-3
    clock_pin_w = sum(float(row["clock_pin_w"]) for row in macros)
    if len(macros) != sum(macro_cells.values()):
        raise SplitError(f"{len(macros)} SRAMs with a clock pin on the tree, {sum(macro_cells.values())} SRAMs placed")
    liberty = groups.pop("macros: SRAM Liberty")
    groups["macros: SRAM clock pins (Liberty)"] = [clock_pin_w, 0.0, 0.0, liberty[3]]
    groups["macros: SRAM other pins (Liberty)"] = [liberty[0] - clock_pin_w, liberty[1], liberty[2], liberty[3]]
    groups["macros: allowance"] = [allowance_w, 0.0, 0.0, liberty[3]]

    total_w = sum(sum(entry[:3]) for entry in groups.values())

    # NET CLASSES
    # Switching is charged to the cell that drives the net. A scan branch is
    # taken out of the class of its functional net's driver.
    scan_branches = []
    for rows, columns in ((scan_inputs, ("flop", "net", "pin", "driver")), (registers, ("instance", "gate")), (macros, ("instance",))):
        for row in rows:
            for column in columns:
                row[column] = unescape(row[column])
    wanted = {row["net"] for row in scan_inputs}
    if args.spef:
        nets, unit = read_spef(Path(args.spef), wanted)
    for row in scan_inputs:
        pin_cap = float(row["pin_cap_pf"])
        if args.spef:
            instance, _, pin = row["pin"].rpartition("/")
            wire = branch_capacitance(nets[row["net"]], f"{instance}:{pin}") * unit
        else:
            wire = float(row["estimated_wire_pf"])
        capacitance_f = (pin_cap + wire) * 1e-12
        watts = 0.5 * capacitance_f * voltage ** 2 * float(row["rate"])
        driver = row["driver"].rpartition("/")[0] if row["driver"] != "port" else "port"
        driver_class = power[driver]["class"] if driver in power else "port"
        scan_branches.append((row["flop"], watts, pin_cap, wire, int(row["hold_buffers"]), driver_class))
    scan_w = sum(entry[1] for entry in scan_branches)
    scan_from = defaultdict(float)
    for entry in scan_branches:
        scan_from[entry[5]] += entry[1]

    classes = {
        "clock tree nets": sum(row["switching_w"] for row in instances if row["class"] == "tree"),
        "gated clock nets": sum(row["switching_w"] for row in instances if row["class"] == "gated"),
        "scan input branches": scan_w,
        "hold buffers with their nets": sum(total_of(row) for row in instances if row["class"] == "hold") - scan_from["hold"],
        "other nets": sum(row["switching_w"] for row in instances if row["class"] == "other") - scan_from["other"],
        "internal power of other cells": sum(row["internal_w"] for row in instances if row["class"] != "hold" and row["group"] != "macro"),
        "leakage of other cells": sum(row["leakage_w"] for row in instances if row["class"] != "hold" and row["group"] != "macro"),
        "SRAM Liberty internal power and leakage": sum(row["internal_w"] + row["leakage_w"] for row in instances if row["group"] == "macro"),
        "SRAM allowance": allowance_w,
    }
    if scan_from["tree"] or scan_from["gated"]:
        raise SplitError("a scan branch hangs on a clock net")
    class_total = sum(classes.values()) - scan_from["port"]

    # REGISTER GROUPS
    register_groups = defaultdict(lambda: {"flops": 0, "power_w": 0.0, "d_rate": 0.0, "clock_rate": 0.0, "gates": defaultdict(int)})
    for row in registers:
        key = group_name(row["instance"])
        entry = register_groups[key]
        entry["flops"] += 1
        if row["instance"] not in power:
            raise SplitError(f"register {row['instance']} has no power row")
        entry["power_w"] += total_of(power[row["instance"]])
        entry["d_rate"] += float(row["d_rate"])
        entry["clock_rate"] += float(row["clock_rate"])
        entry["gates"][gate_pattern(row["gate"])] += 1
    top = sorted(register_groups.items(), key=lambda item: -item[1]["power_w"])[:args.top]

    # LEAKAGE AT EACH CORNER
    leakage = {}
    for name in args.corners:
        rows = read_tsv(work / f"instances_{name}.tsv")
        sums = defaultdict(float)
        for row in rows:
            sums[row["group"]] += float(row["leakage_w"])
        leakage[name] = dict(sums)

    result = {
        "layout": summary.get("layout"),
        "parasitics": summary.get("parasitics"),
        "activity": summary.get("activity"),
        "voltage_v": voltage,
        "pins": pins,
        "pins_with_activity": matched,
        "total_mw": milliwatts(total_w),
        "groups_mw": {label: {"internal": milliwatts(entry[0]), "switching": milliwatts(entry[1]),
                              "leakage": milliwatts(entry[2]), "total": milliwatts(sum(entry[:3])), "cells": entry[3]}
                      for label, entry in groups.items()},
        "net_classes_mw": {label: milliwatts(value) for label, value in classes.items()},
        "scan_branches": {"pins": len(scan_branches), "behind_hold_buffers": sum(1 for entry in scan_branches if entry[4]),
                          "pin_pf": sum(entry[2] for entry in scan_branches), "wire_pf": sum(entry[3] for entry in scan_branches),
                          "mw": milliwatts(scan_w)},
        "srams": [{"instance": row["instance"], "cell": row["cell"], "liberty_internal_mw": milliwatts(float(row["internal_w"])),
                   "clock_pins_mw": milliwatts(float(row["clock_pin_w"])), "gates": row.get("gates", "")} for row in macros],
        "leakage_mw": {name: {group: milliwatts(value) for group, value in sums.items()} for name, sums in leakage.items()},
        "register_groups": [{"group": key, "flops": entry["flops"], "mw": milliwatts(entry["power_w"]),
                             "gates": dict(entry["gates"]),
                             "d_rate_mhz": entry["d_rate"] / entry["flops"] / 1e6,
                             "clock_rate_mhz": entry["clock_rate"] / entry["flops"] / 1e6} for key, entry in top],
    }

    # AGREEMENT WITH SIGN-OFF
    failures = []
    if abs(class_total - total_w) > 1e-9:
        failures.append(f"net classes sum to {milliwatts(class_total):.4f} mW, groups to {milliwatts(total_w):.4f} mW")
    if args.signoff:
        path = Path(args.signoff)
        if not path.is_file():
            raise SplitError(f"missing sign-off report {path}")
        report = json.loads(path.read_text())
        status = report.get("checks", {}).get("power", {}).get("status")
        if status != "pass":
            raise SplitError(f"sign-off's power check in {path} reads {status}, not pass")
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            raise SplitError(f"{path} has no power_mw figure")
        reference = figures["power_mw"]
        difference = 100.0 * (milliwatts(total_w) - reference) / reference
        result["signoff_power_mw"] = reference
        result["difference_pct"] = difference
        result["tolerance_pct"] = args.tolerance_pct
        result["signoff_figures_mw"] = {key: value for key, value in figures.items() if key.endswith("_power_mw")}
        if abs(difference) > args.tolerance_pct:
            failures.append(f"total {milliwatts(total_w):.3f} mW differs from sign-off's power_mw {reference:.3f} mW "
                            f"by {difference:+.3f}%, over the {args.tolerance_pct}% allowed")
    if args.reference:
        path = Path(args.reference)
        if not path.is_file():
            raise SplitError(f"missing reference split {path}")
        result["reference"] = json.loads(path.read_text())

    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    text = render(result)
    Path(args.text).write_text(text)
    print(text, end="")
    if failures:
        for failure in failures:
            print(f"power split: FAIL {failure}")
        return 1
    return 0


def render(result):
    lines = [f"Layout {result['layout']}", f"Parasitics {result['parasitics']}", f"Activity {result['activity']}",
             f"Pins with workload activity: {result['pins_with_activity']} of {result['pins']} "
             f"({100.0 * result['pins_with_activity'] / result['pins']:.2f}%)", ""]
    total = result["total_mw"]
    reference = result.get("reference")

    def compare(value, table, key):
        if not reference:
            return ""
        known = reference[table].get(key)
        if known is None:
            return ""
        known = known["total"] if isinstance(known, dict) else known
        return f" {known:9.3f} {value - known:+8.3f}"

    extra = "  reference   change" if reference else ""
    lines.append(f"{'Group at TT (mW)':44} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}{extra}")
    heading = None
    for label, entry in result["groups_mw"].items():
        group = label.split(":")[0]
        if group != heading:
            heading = group
            members = [value for key, value in result["groups_mw"].items() if key.split(":")[0] == group]
            if len(members) > 1:
                sums = {column: sum(member[column] for member in members) for column in ("internal", "switching", "leakage", "total")}
                lines.append(f"{group:44} {sums['internal']:9.3f} {sums['switching']:9.3f} {sums['leakage']:9.3f} "
                             f"{sums['total']:9.3f} {100 * sums['total'] / total:5.1f}%"
                             + (f" {sum(reference['groups_mw'][key]['total'] for key in reference['groups_mw'] if key.split(':')[0] == group):9.3f}"
                                f" {sums['total'] - sum(reference['groups_mw'][key]['total'] for key in reference['groups_mw'] if key.split(':')[0] == group):+8.3f}"
                                if reference else ""))
        shown = "  " + label.split(": ", 1)[1] if ": " in label else label
        lines.append(f"{shown:44} {entry['internal']:9.3f} {entry['switching']:9.3f} {entry['leakage']:9.3f} "
                     f"{entry['total']:9.3f} {100 * entry['total'] / total:5.1f}%" + compare(entry["total"], "groups_mw", label))
    lines.append(f"{'total':44} {'':9} {'':9} {'':9} {total:9.3f}" + (f" {reference['total_mw']:9.3f} {total - reference['total_mw']:+8.3f}" if reference else ""))
    lines.append("")
    lines.append(f"{'Net class at TT (mW)':44} {'power':>9} {'share':>6}{extra}")
    for label, value in result["net_classes_mw"].items():
        lines.append(f"{label:44} {value:9.3f} {100 * value / total:5.1f}%" + compare(value, "net_classes_mw", label))
    scan = result["scan_branches"]
    lines.append(f"Scan branches: {scan['pins']} SI pins ({scan['behind_hold_buffers']} behind hold buffers), "
                 f"{scan['pin_pf']:.3f} pF of pins and {scan['wire_pf']:.3f} pF of wire")
    lines.append("")
    corners = list(result["leakage_mw"])
    lines.append(f"{'Leakage (mW)':44} " + " ".join(f"{name:>9}" for name in corners))
    groups = sorted({group for sums in result["leakage_mw"].values() for group in sums})
    for group in groups + ["total"]:
        values = [sum(sums.values()) if group == "total" else sums.get(group, 0.0) for sums in result["leakage_mw"].values()]
        lines.append(f"{group:44} " + " ".join(f"{value:9.4f}" for value in values))
    lines.append("")
    lines.append(f"{'Register group':52} {'flops':>5} {'mW':>7} {'D MHz':>7} {'CLK MHz':>7}  clock gates")
    for entry in result["register_groups"]:
        gates = ", ".join(f"{name} ({count})" for name, count in sorted(entry["gates"].items(), key=lambda item: -item[1]))
        lines.append(f"{entry['group']:52} {entry['flops']:5d} {entry['mw']:7.3f} {entry['d_rate_mhz']:7.1f} "
                     f"{entry['clock_rate_mhz']:7.1f}  {gates}")
    if "signoff_power_mw" in result:
        lines.append("")
        lines.append(f"Total {total:.3f} mW, sign-off power_mw {result['signoff_power_mw']:.3f} mW, "
                     f"difference {result['difference_pct']:+.3f}% (tolerance {result['tolerance_pct']}%)")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--signoff")
    parser.add_argument("--reference")
    parser.add_argument("--corners", nargs="+", default=["TT"])
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--max-unannotated-pct", type=float)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--text", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    try:
        return split(args)
    except SplitError as error:
        print(f"power split: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
