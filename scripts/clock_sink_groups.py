#!/usr/bin/env python3
"""Sign-off's clk arrivals by sink group: ungated, behind a clock gate of the
reference release, behind a gate that the reference lacks, and SRAM clock pins."""

import argparse
import re
import statistics
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "GCLK"}


def fail(message):
    sys.exit(f"clock_sink_groups: {message}")


def read_netlist(path):
    """Cell and pin nets of every instance, from a flat netlist."""
    cells = {}
    name = None
    text = []
    with open(path) as netlist:
        for line in netlist:
            if name is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                name = match.group(2).lstrip("\\")
                cell = match.group(1)
                text = [line]
            else:
                text.append(line)
            if line.rstrip().endswith(");"):
                pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall("".join(text))}
                cells[name] = (cell, pins)
                name = None
    if not cells:
        fail(f"no instance read from {path}")
    return cells


def gates_of(cells):
    return {name for name, (cell, _) in cells.items() if cell.startswith("ICG")}


def trace(cells):
    """For each net, the chain of clock cells that drives it."""
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and (cell.startswith(("BUF", "INV", "CKINV", "ICG", "HB"))):
                input_pin = "CLK" if cell.startswith("ICG") else "A"
                if input_pin not in pins:
                    fail(f"{name} ({cell}) has no {input_pin} pin")
                driver[net] = (name, cell, pins[input_pin])
    return driver


def path_of(net, driver):
    chain = []
    while net in driver and len(chain) < 64:
        name, cell, upstream = driver[net]
        chain.append((name, cell))
        net = upstream
    return chain, net


def read_sinks(path, clock):
    sinks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and fields[1] == clock:
                sinks[fields[2]] = 1000.0 * float(fields[3])
    if not sinks:
        fail(f"no {clock} sink in {path}")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True, help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--netlist", required=True, help="the layout's netlist that sign-off read")
    parser.add_argument("--reference", required=True, help="the reference release's netlist, for its clock gates")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--label", default="")
    parser.add_argument("--list", type=int, default=5, help="earliest and latest sinks to print")
    parser.add_argument("--gates", type=int, default=0, help="latest and earliest clock gates to print")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    old_gates = gates_of(read_netlist(arguments.reference))
    driver = trace(cells)
    sinks = read_sinks(arguments.facts, arguments.clock)

    groups = {}
    rows = []
    for pin, arrival in sinks.items():
        instance, _, pin_name = pin.rpartition("/")
        if instance not in cells:
            fail(f"{instance} is not in the netlist")
        cell, pins = cells[instance]
        if pin_name not in pins:
            fail(f"{pin} is not connected")
        chain, root = path_of(pins[pin_name], driver)
        if root != arguments.clock:
            fail(f"{pin} traces to {root}, not {arguments.clock}")
        gate = next((name for name, kind in chain if kind.startswith("ICG")), None)
        if not cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
            group = "SRAM clock pins"
        elif gate is None:
            group = "ungated"
        elif gate in old_gates:
            group = "behind reference gates"
        else:
            group = "behind new gates"
        buffers = sum(1 for _, kind in chain if not kind.startswith("ICG"))
        groups.setdefault(group, []).append((arrival, buffers, pin, gate))
        rows.append((arrival, group, buffers, pin))

    every = [arrival for arrival, _, _, _ in rows]
    print(f"{arguments.label} {arguments.clock}: {len(every)} sinks, mean {statistics.mean(every):.1f} ps, "
          f"spread {max(every) - min(every):.1f} ps ({min(every):.1f} to {max(every):.1f})")
    print(f"{'group':26} {'sinks':>6} {'gates':>6} {'min':>7} {'mean':>7} {'max':>7} {'levels':>7}")
    for group in ("ungated", "behind reference gates", "behind new gates", "SRAM clock pins"):
        members = groups.get(group, [])
        if not members:
            print(f"{group:26} {0:6}")
            continue
        arrivals = [arrival for arrival, _, _, _ in members]
        levels = statistics.mean(buffers for _, buffers, _, _ in members)
        gates = len({gate for _, _, _, gate in members if gate})
        print(f"{group:26} {len(members):6} {gates:6} {min(arrivals):7.1f} {statistics.mean(arrivals):7.1f} "
              f"{max(arrivals):7.1f} {levels:7.1f}")
    if arguments.gates:
        by_gate = {}
        for group, members in groups.items():
            for arrival, buffers, pin, gate in members:
                by_gate.setdefault(gate or "(ungated)", []).append((arrival, buffers, group))
        spans = sorted((statistics.mean(a for a, _, _ in members), min(a for a, _, _ in members), max(a for a, _, _ in members),
                        len(members), statistics.mean(b for _, b, _ in members), members[0][2], gate)
                       for gate, members in by_gate.items())
        print(f"gates by mean arrival, {arguments.gates} latest and earliest (mean, min, max, sinks, levels, group):")
        shown = spans[-arguments.gates:][::-1] + [None] + spans[:arguments.gates][::-1]
        for row in shown:
            if row is None:
                print("  ...")
                continue
            mean, low, high, count, levels, group, gate = row
            print(f"  {mean:7.1f} {low:7.1f} {high:7.1f} {count:5} {levels:5.1f}  {group:24} {gate}")
    rows.sort()
    if not arguments.list:
        return
    print("earliest:")
    for arrival, group, buffers, pin in rows[:arguments.list]:
        print(f"  {arrival:7.1f}  {group:24} {buffers:2} buffers  {pin}")
    print("latest:")
    for arrival, group, buffers, pin in rows[-arguments.list:]:
        print(f"  {arrival:7.1f}  {group:24} {buffers:2} buffers  {pin}")


if __name__ == "__main__":
    main()
