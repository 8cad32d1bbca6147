#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

COUNTERS = ("req", "bank", "store", "load")
WIDTH = 32
ALL_ONES = (1 << WIDTH) - 1
COUNTER_FLOP = re.compile(r"^u_counters\.(req|bank|store|load)_stalls_q\[(\d+)\]")
STALL_FLOP = re.compile(r"^(u_req_port|u_addr_gen|u_elem_buffer)\.(req|bank|store|load)_stall(\$|$)")

# The capture must not clear the counters: snapshot_ack high keeps the
# snapshot handshake from capturing, so clear_stalls stays low whatever
# the unscanned request synchronizer holds.
HELD_HIGH = (re.compile(r"^u_counters\.snapshot_ack(\$|$)"),)

# Each pattern loads every counter, captures one clk edge with every stall
# condition true, and names the value it expects.
PATTERNS = {
    "saturate": [("all_ones", ALL_ONES, ALL_ONES), ("all_ones_less_one", ALL_ONES - 1, ALL_ONES)],
    "wrap": [("all_ones", ALL_ONES, 0), ("all_ones_less_one", ALL_ONES - 1, ALL_ONES)],
}


class PlanError(Exception):
    pass


# CHAINS
# Per chain its flops from scan_in on, the inversions from scan_in to each
# flop's SI, and from each flop's state to scan_out.
def chain_polarity(netlist_path, order_path, models):
    directions, kinds, _ = scan_chains.read_models(models)
    netlist = scan_chains.read_netlist(netlist_path, directions)
    chains = scan_chains.read_order(order_path)
    scan_cells = {cell for cell, pins in directions.items() if "SI" in pins and "CLK" in pins}
    result = {}
    for chain in range(scan_chains.CHAINS):
        flops = chains[chain]
        links = []
        previous = f"scan_in[{chain}]"
        for position, flop in enumerate(flops + [None], 1):
            if flop is None:
                net = f"scan_out[{chain}]"
            elif flop not in netlist.instances:
                raise PlanError(f"chain {chain} position {position}: {flop} is not in the netlist")
            else:
                net = netlist.pins[flop].get("SI")
            source, inversions, problem = scan_chains.trace_back(netlist, kinds, net, scan_cells)
            if problem:
                raise PlanError(f"chain {chain} position {position}: {problem}")
            found = source[1] if source[0] == "port" else source[0]
            if found != previous:
                raise PlanError(f"chain {chain} position {position}: comes from {found}, not {previous}")
            links.append(inversions + (source[1] == "QN"))
            previous = flop
        into = []
        total = 0
        for link in links[:-1]:
            total += link
            into.append(total % 2)
        out_of = [0] * len(flops)
        total = 0
        for position in range(len(flops) - 1, -1, -1):
            total += links[position + 1]
            out_of[position] = total % 2
        result[chain] = {"flops": flops, "into": into, "out_of": out_of}
    return result


def find_flops(chains):
    counters = {name: {} for name in COUNTERS}
    stalls = {}
    held = []
    for chain, data in chains.items():
        for position, flop in enumerate(data["flops"]):
            place = (chain, position)
            found = COUNTER_FLOP.match(flop)
            if found:
                counters[found.group(1)][int(found.group(2))] = (flop, place)
            found = STALL_FLOP.match(flop)
            if found:
                if found.group(2) in stalls:
                    raise PlanError(f"two {found.group(2)}_stall flops: {stalls[found.group(2)][0]} and {flop}")
                stalls[found.group(2)] = (flop, place)
            if any(pattern.match(flop) for pattern in HELD_HIGH):
                held.append((flop, place))
    for name in COUNTERS:
        missing = sorted(set(range(WIDTH)) - set(counters[name]))
        if missing:
            raise PlanError(f"{name}_stalls_q bits {missing[:4]} are in no chain")
        if name not in stalls:
            raise PlanError(f"no {name}_stall flop in the chains")
    if len(held) != len(HELD_HIGH):
        raise PlanError(f"{len(held)} of the {len(HELD_HIGH)} flops held high (snapshot_ack) are in the chains")
    return counters, stalls, held


# Spare flops that a metal-only change connects, from its assignment
def used_flops(path, chains):
    if not path or not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        used = {row.get("instance", "") for row in csv.DictReader(handle)}
    return sorted(flop for data in chains.values() for flop in data["flops"] if flop in used)


# PLAN
# Flop k of a chain of length L holds, after L shift edges, the bit
# applied before edge L - k + 1, inverted by the stages from scan_in to its
# SI. After the capture, the sample before unload edge j shows flop L - j,
# inverted by the stages from it to scan_out.
def plan(arguments):
    models = arguments.models
    chains = chain_polarity(arguments.netlist, arguments.order, models)
    counters, stalls, held = find_flops(chains)
    extra = {}
    for setting in arguments.set or []:
        name, _, value = setting.partition("=")
        if value not in ("0", "1"):
            raise PlanError(f"--set {setting}: the value must be 0 or 1")
        places = [(chain, position) for chain, data in chains.items()
                  for position, flop in enumerate(data["flops"]) if flop == name]
        if len(places) != 1:
            raise PlanError(f"--set {setting}: {name} is in {len(places)} chain positions")
        extra[name] = (places[0], int(value))

    patterns = []
    for label, loaded, expected in PATTERNS[arguments.expect]:
        state = {chain: [0] * len(data["flops"]) for chain, data in chains.items()}
        for name in COUNTERS:
            for bit, (_, (chain, position)) in counters[name].items():
                state[chain][position] = (loaded >> bit) & 1
        for _, (chain, position) in list(stalls.values()) + held:
            state[chain][position] = 1
        for (chain, position), value in extra.values():
            state[chain][position] = value
        shifted = {}
        for chain, data in chains.items():
            length = len(data["flops"])
            shifted[chain] = "".join(str(state[chain][length - step] ^ data["into"][length - step])
                                     for step in range(1, length + 1))
        patterns.append({"label": label, "loaded": loaded, "expected": expected, "shift_in": shifted})

    with open(arguments.stimulus, "w") as handle:
        for pattern in patterns:
            handle.write(f"PATTERN {pattern['label']}\n")
            for chain in sorted(chains):
                handle.write(f"{chain} {len(chains[chain]['flops'])} {pattern['shift_in'][chain]}\n")
    with open(arguments.plan, "w") as handle:
        json.dump({"expect": arguments.expect, "netlist": arguments.netlist,
                   "chains": {str(chain): data for chain, data in chains.items()},
                   "counters": {name: {str(bit): place for bit, (_, place) in bits.items()} for name, bits in counters.items()},
                   "stalls": {name: [flop, place] for name, (flop, place) in stalls.items()},
                   "held": [[flop, place] for flop, place in held],
                   "extra": {name: [place, value] for name, (place, value) in extra.items()},
                   "patterns": [{key: pattern[key] for key in ("label", "loaded", "expected")} for pattern in patterns]},
                  handle)

    # The flops that the test sets and their loads, a line each, beside the plan
    table = os.path.join(os.path.dirname(arguments.plan) or ".", "loaded_flops.txt")
    with open(table, "w") as handle:
        handle.write("# chain position flop " + " ".join(pattern["label"] for pattern in patterns) + "\n")
        entries = [(flop, place) for name in COUNTERS for flop, place in counters[name].values()]
        entries += list(stalls.values()) + held + [(name, place) for name, (place, _) in extra.items()]
        for flop, (chain, position) in sorted(entries, key=lambda entry: entry[1]):
            values = []
            for pattern in patterns:
                bit = int(pattern["shift_in"][chain][len(chains[chain]["flops"]) - 1 - position])
                values.append(str(bit ^ chains[chain]["into"][position]))
            handle.write(f"{chain} {position + 1} {flop} {' '.join(values)}\n")

    flops = sum(len(data["flops"]) for data in chains.values())
    print(f"PLAN {arguments.expect}: {flops} flops in {len(chains)} chains of {arguments.netlist}, "
          f"the flops that the test sets in {table}")
    for name in COUNTERS:
        chain_list = sorted({place[0] for _, place in counters[name].values()})
        print(f"  loaded {name}_stalls_q[31:0] ({WIDTH} flops in chains {', '.join(map(str, chain_list))}) "
              f"and {stalls[name][0]} = 1 (chain {stalls[name][1][0]} position {stalls[name][1][1] + 1})")
    for flop, (chain, position) in held:
        print(f"  loaded {flop} = 1 (chain {chain} position {position + 1}), so that no snapshot clears the counters")
    for name, ((chain, position), value) in extra.items():
        print(f"  loaded {name} = {value} (chain {chain} position {position + 1})")
    for name in used_flops(arguments.assignment, chains):
        if name not in extra:
            print(f"  used spare flop {name} loaded 0 like the other flops (another value by --set)")
    print("  loaded every other scan flop with 0; rst_n and cfg_rst_n high, scan_mode high, one clk edge with scan_en low")
    for pattern in patterns:
        print(f"  pattern {pattern['label']}: counters loaded 0x{pattern['loaded']:08x}, expected 0x{pattern['expected']:08x} "
              "after the capture")
    return 0


# JUDGE
def judge(arguments):
    with open(arguments.plan) as handle:
        plan_data = json.load(handle)
    chains = plan_data["chains"]
    seen = {}
    done = False
    with open(arguments.log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "SEEN":
                seen[(fields[1], fields[2])] = fields[3]
            elif line.startswith("SCAN COUNTERS DONE"):
                done = True
    problems = []
    if not done:
        problems.append(f"the simulation did not finish (log {arguments.log})")

    for pattern in plan_data["patterns"]:
        label = pattern["label"]
        print(f"pattern {label}: loaded 0x{pattern['loaded']:08x} in each counter with its stall flop set, "
              f"one clk edge, expected 0x{pattern['expected']:08x}")
        for name in COUNTERS:
            value = 0
            unknown = []
            for bit in range(WIDTH):
                chain, position = plan_data["counters"][name][str(bit)]
                data = chains[str(chain)]
                length = len(data["flops"])
                text = seen.get((label, str(chain)))
                if text is None or len(text) != length:
                    unknown.append(bit)
                    continue
                sample = text[length - 1 - position]
                if sample not in "01":
                    unknown.append(bit)
                    continue
                value |= (int(sample) ^ data["out_of"][position]) << bit
            if unknown:
                problems.append(f"pattern {label}: {name}_stalls_q bits {unknown[:4]} unknown or not shifted out")
                print(f"  {name}_stalls_q: unknown in bits {unknown[:8]}")
                continue
            verdict = "as expected" if value == pattern["expected"] else "WRONG"
            print(f"  {name}_stalls_q: 0x{pattern['loaded']:08x} -> 0x{value:08x}, expected 0x{pattern['expected']:08x}, {verdict}")
            if value != pattern["expected"]:
                how = (f"wrapped to 0x{value:08x}" if pattern["loaded"] == ALL_ONES and value == 0
                       else f"became 0x{value:08x}")
                problems.append(f"pattern {label}: {name}_stalls_q {how} from 0x{pattern['loaded']:08x}, "
                                f"expected 0x{pattern['expected']:08x}")
    compared = len(plan_data["patterns"]) * len(COUNTERS) * WIDTH
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"SCAN COUNTERS FAIL: {len(problems)} problems on {plan_data['netlist']}")
        return 1
    print(f"SCAN COUNTERS PASS: {compared} counter flop values compared on {plan_data['netlist']} "
          f"({plan_data['expect']})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    planner = commands.add_parser("plan")
    planner.add_argument("--netlist", required=True)
    planner.add_argument("--order", required=True)
    planner.add_argument("--stimulus", required=True)
    planner.add_argument("--plan", required=True)
    planner.add_argument("--expect", choices=sorted(PATTERNS), default="saturate")
    planner.add_argument("--set", action="append", help="another scan flop's load value, NAME=0 or NAME=1")
    planner.add_argument("--assignment", help="a change's spare assignment, whose spare flops are named")
    planner.add_argument("models", nargs="+")
    judger = commands.add_parser("judge")
    judger.add_argument("--plan", required=True)
    judger.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return plan(arguments) if arguments.command == "plan" else judge(arguments)
    except (PlanError, scan_chains.ParseError, OSError, ValueError, KeyError) as error:
        print(f"SCAN COUNTERS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
