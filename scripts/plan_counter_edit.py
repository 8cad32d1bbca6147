"""Plan the saturating-counter edit of release 1.3.1 from release 1.3's final netlist.

Usage: python3 scripts/plan_counter_edit.py NETLIST LIBERTY... --def DEF --out PLAN.json
"""
import argparse
import gzip
import json
import random
import re

COUNTERS = ["req", "bank", "store", "load"]
FLOP = "u_counters.{counter}_stalls_q[{bit}]$_SDFFE_PP0P_"
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "TIE", "fake")
WIDTH = 4096
MASK = (1 << WIDTH) - 1

# The saturation detect is an AND4 tree over true-polarity nets that exist:
# one early prefix of the incrementer's carry and single bits. A prefix that
# arrives late would put the detect in series with the whole carry chain, so
# prefixes are short: the longest of up to seven bits, or, where bits have no
# true-polarity net, the shortest of up to eleven bits that covers most of
# them. Bits left without a net get a spare inverter.
SHORT_PREFIX_BITS = 7
LONG_PREFIX_BITS = 11


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")")[0].strip().strip('"')
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?(?:\{[^{}]*\}[^{}]*?)*?)function\s*:\s*"([^"]+)"', cell):
                pins[pin.group(1)] = pin.group(3)
            if pins:
                functions[name] = pins
    return functions


class Design:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, master, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return True
        name, master, pin = driver
        function = self.functions.get(master, {}).get(pin)
        return master.startswith(SEQUENTIAL) or function is None or "IQ" in function

    def cone(self, nets):
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.is_leaf(net):
                continue
            name = self.driver[net][0]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(n for p, n in self.instances[name][1].items() if p not in OUTPUT_PINS)
        return cells


def held_nets(def_path):
    """Nets with wiring on V5 or above, which the edit may not reroute."""
    held = set()
    current = None
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
            if current and re.search(r"(ROUTED|NEW) M[6-9]\b|\bVIA[5-8]\d", text):
                held.add(current)
    return held


# SIMULATION
def biased(generator, probability):
    value = 0
    for index in range(WIDTH):
        if generator.random() < probability:
            value |= 1 << index
    return value


def evaluate(design, counter, generator):
    """Bit-parallel values of every net in the counter's next-state cone."""
    values = {}
    bits = {}
    for bit in range(32):
        flop = design.instances[FLOP.format(counter=counter, bit=bit)][1]
        bits[bit] = biased(generator, 0.985)
        values[flop["QN"]] = ~bits[bit] & MASK
    leaves = set(values)

    def value(net):
        if net in values:
            return values[net]
        if design.is_leaf(net):
            values[net] = biased(generator, 0.5)
            leaves.add(net)
            return values[net]
        name, master, pin = design.driver[net]
        inputs = {p: value(n) for p, n in design.instances[name][1].items() if p not in OUTPUT_PINS}
        expression = design.functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"inputs['{m.group(1)}']", expression)
        values[net] = eval(expression) & MASK
        return values[net]

    stack = [design.instances[FLOP.format(counter=counter, bit=bit)][1]["D"] for bit in range(32)]
    for net in stack:
        value(net)
    return values, bits, leaves


def true_products(values, bits, leaves):
    """Nets equal to the AND of a set of counter bits, in true polarity."""
    products = {}
    for net, value in values.items():
        if net in leaves or value in (0, MASK):
            continue
        support = [bit for bit in range(32) if value & ~bits[bit] & MASK == 0]
        product = MASK
        for bit in support:
            product &= bits[bit]
        if support and product == value:
            products[net] = support
    return products


# PLAN
def plan_counter(design, counter, generator, held):
    flops = [FLOP.format(counter=counter, bit=bit) for bit in range(32)]
    next_state = [design.instances[flop][1]["D"] for flop in flops]
    cone = design.cone(next_state)
    values, bits, leaves = evaluate(design, counter, generator)
    products = true_products(values, bits, leaves)

    # Single bits of true polarity, and the longest short prefix of the carry
    single = {}
    for net, support in sorted(products.items()):
        if len(support) == 1:
            single.setdefault(support[0], net)
    prefixes = sorted((len(s), net) for net, s in products.items() if len(s) > 1 and s == list(range(len(s))))
    lacking = [bit for bit in range(32) if bit not in single]
    prefix_bits, prefix = 0, None
    if lacking:
        best = (0, 0)
        for bits_covered, net in prefixes:
            covered = sum(1 for bit in lacking if bit < bits_covered)
            if bits_covered <= LONG_PREFIX_BITS and covered > best[0]:
                best = (covered, bits_covered)
                prefix_bits, prefix = bits_covered, net
    if prefix is None:
        short = [entry for entry in prefixes if entry[0] <= SHORT_PREFIX_BITS]
        prefix_bits, prefix = short[-1] if short else (0, None)

    # Bits with no true net get a spare inverter on the flop's QN
    inverted = [bit for bit in range(prefix_bits, 32) if bit not in single]
    leaf_inputs = [single[bit] for bit in range(prefix_bits, 32) if bit in single]
    cells = []
    for bit in inverted:
        output = f"r131_{counter}_q{bit}"
        cells.append({"role": f"q{bit}", "type": "INV", "inputs": [design.instances[flops[bit]][1]["QN"]], "output": output})
        leaf_inputs.append(output)

    # Stall condition: the flop that makes it, and the topmost nets of its
    # buffer tree whose loads all lie in this counter's next-state logic
    stall_flop = [net for net in leaves if net in design.driver and design.driver[net][1].startswith("SDF")
                  and design.driver[net][0] not in flops and "stall" in design.driver[net][0]]
    assert len(stall_flop) == 1, f"{counter}: stall flops {stall_flop}"
    stall_qn = stall_flop[0]

    def exclusive(net):
        for name, pin in design.loads.get(net, []):
            master = design.instances[name][0]
            if name not in cone:
                return False
            if master.startswith(("INV", "BUF")) and not exclusive(design.instances[name][1]["Y"]):
                return False
        return True

    true_cuts = []
    inverted_cuts = []

    def walk(net, polarity):
        if exclusive(net) and polarity:
            true_cuts.append(net)
            return
        for name, pin in design.loads.get(net, []):
            master = design.instances[name][0]
            if name not in cone:
                continue
            if master.startswith(("INV", "BUF")) and not exclusive(design.instances[name][1]["Y"]):
                walk(design.instances[name][1]["Y"], polarity if master.startswith("BUF") else not polarity)
            elif master.startswith(("INV", "BUF")) and not polarity and master.startswith("INV"):
                walk(design.instances[name][1]["Y"], True)
            else:
                (true_cuts if polarity else inverted_cuts).append(f"{name}/{pin}")

    walk(stall_qn, False)
    assert len(true_cuts) == 1, f"{counter}: true-polarity cuts {true_cuts}"
    stall_true = true_cuts[0]

    # Where the true net only feeds one inverter in front of the counter's
    # gates, the cut goes behind that inverter, so that the detect stays
    # beside the counter and only the stall travels, unless the inverter's
    # net is held
    lone = design.loads[stall_true]
    behind_inverter = None
    if len(lone) == 1 and design.instances[lone[0][0]][0].startswith("INV") and design.instances[lone[0][0]][1]["Y"] not in held:
        behind_inverter = design.instances[lone[0][0]][1]["Y"]
    if behind_inverter:
        moves = [{"pin": f"{name}/{pin}", "from": behind_inverter, "to": f"r131_{counter}_stall_gated_n"}
                 for name, pin in sorted(design.loads[behind_inverter])]
    else:
        moves = [{"pin": f"{name}/{pin}", "from": stall_true, "to": f"r131_{counter}_stall_gated"}
                 for name, pin in sorted(design.loads[stall_true])]

    # An inverted cut on a net with wiring on V5 or above would reroute it,
    # so the AND2 that it feeds is copied from a spare, with the gated stall
    # in place of the held one, and its loads move to the copy
    copies = []
    for pin in sorted(inverted_cuts):
        if stall_qn not in held:
            moves.append({"pin": pin, "from": stall_qn, "to": f"r131_{counter}_stall_gated_n"})
            continue
        name, pin_name = pin.split("/")
        master, pins = design.instances[name]
        assert master.startswith("AND2") and set(pins) == {"A", "B", "Y"}, f"{counter}: cannot copy {name} ({master})"
        other = pins["B" if pin_name == "A" else "A"]
        output = pins["Y"]
        assert output not in held and other not in held, f"{counter}: {name} has held nets"
        copy = f"r131_{counter}_hold"
        copies.append({"role": "hold", "type": "AND2", "inputs": [f"r131_{counter}_stall_gated_n", other], "output": copy})
        for load, load_pin in sorted(design.loads[output]):
            moves.append({"pin": f"{load}/{load_pin}", "from": output, "to": copy})
    for move in moves:
        name = move["pin"].split("/")[0]
        assert name in cone, f"{counter}: {name} is outside the counter's next-state logic"

    cells.append({"role": "saturated_n", "type": "NAND2", "inputs": [f"r131_{counter}_partial_0", f"r131_{counter}_partial_1"],
                  "output": f"r131_{counter}_saturated_n"})
    if behind_inverter:
        cells.append({"role": "stall_gated_n", "type": "NAND2", "inputs": [stall_true, f"r131_{counter}_saturated_n"],
                      "output": f"r131_{counter}_stall_gated_n"})
    else:
        cells.append({"role": "stall_gated", "type": "AND2", "inputs": [stall_true, f"r131_{counter}_saturated_n"],
                      "output": f"r131_{counter}_stall_gated"})
    if inverted_cuts and not behind_inverter:
        cells.append({"role": "stall_gated_n", "type": "INV", "inputs": [f"r131_{counter}_stall_gated"],
                      "output": f"r131_{counter}_stall_gated_n"})
    cells.extend(copies)
    return {
        "stall_flop": design.driver[stall_qn][0],
        "stall_true": stall_true,
        "prefix": {"net": prefix, "bits": prefix_bits} if prefix else None,
        "leaves": leaf_inputs,
        "cells": cells,
        "moves": moves,
    }


def plan_revision(design):
    low = design.instances["u_regs.u_revision[0].u_bit.u_tie_low"][1]["L"]
    high = design.instances["u_regs.u_revision[0].u_bit.u_tie_high"][1]["H"]
    return [{"pin": f"{name}/{pin}", "from": low, "to": high} for name, pin in sorted(design.loads.get(low, []))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    design = Design(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    held = held_nets(arguments.def_file)
    generator = random.Random(1)
    plan = {"counters": {counter: plan_counter(design, counter, generator, held) for counter in COUNTERS},
            "revision": plan_revision(design)}
    touched = {move[key] for entry in plan["counters"].values() for move in entry["moves"] for key in ("from", "to")}
    touched |= {net for entry in plan["counters"].values() for cell in entry["cells"] for net in cell["inputs"]}
    touched |= {net for entry in plan["counters"].values() for net in entry["leaves"]}
    touched |= {move[key] for move in plan["revision"] for key in ("from", "to")}
    assert not touched & held, f"nets with wiring on V5 or above: {sorted(touched & held)}"
    with open(arguments.out, "w") as out:
        json.dump(plan, out, indent=1, sort_keys=True)
    for counter, entry in plan["counters"].items():
        prefix = entry["prefix"]
        print(f"{counter}: stall {entry['stall_flop']} cut at {entry['stall_true']}, {len(entry['moves'])} pins moved, "
              f"prefix {prefix['net'] if prefix else 'none'} ({prefix['bits'] if prefix else 0} bits), "
              f"{len(entry['leaves'])} single bits, {len(entry['cells'])} cells besides the AND4 tree")
    print(f"revision bit 0: {len(plan['revision'])} pins to the TIEHI net")


if __name__ == "__main__":
    main()
