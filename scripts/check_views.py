# Usage: python3 scripts/check_views.py [--views DIR] [--def DEF]
import argparse
import csv
import os
import re
import sys

TOP = "orne_vmu"
CORNERS = ("SS", "TT", "FF")
SUPPLY_USE = {"POWER": "primary_power", "GROUND": "primary_ground"}


class Failure(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return open(path).read()


def expand(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# LEF
# Pins with direction and use, and the macro's size in microns.
def lef_view(path):
    text = read(path)
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\n", text, re.M | re.S)
    if not macro:
        raise Failure(f"{path}: no MACRO {TOP}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise Failure(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin.group(2), re.M)
        use = re.search(r"^\s*USE (\w+) ;", pin.group(2), re.M)
        layers = re.findall(r"^\s*LAYER (\S+) ;", pin.group(2), re.M)
        rects = re.findall(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2), re.M)
        if not direction or not rects:
            raise Failure(f"{path}: pin {pin.group(1)} has no direction or no shape")
        pins[pin.group(1)] = {
            "direction": direction.group(1).lower(),
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(layers),
            "rects": [tuple(float(value) for value in rect) for rect in rects],
        }
    return pins, (float(size.group(1)), float(size.group(2)))


# NETLIST
# Ports of the top module, bit by bit.
def netlist_ports(path):
    text = read(path)
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Failure(f"{path}: no module {TOP}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            bits = expand(name, int(msb), int(lsb)) if msb else [name]
            for bit in bits:
                ports[bit] = direction
    if not ports:
        raise Failure(f"{path}: module {TOP} has no ports")
    return ports


# LIBERTY
# Pins of the cell, bus members included, and its supply pins. Groups
# are followed by their braces; attributes outside a pin are skipped.
TOKEN = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|(\w+)\s*\([^)]*\)\s*;|(\})', re.S)


def liberty_pins(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    stack = []
    types = {}
    pins = {}
    supplies = {}
    for match in TOKEN.finditer(text):
        group, argument, key, value, _, close = match.groups()
        if group:
            stack.append({"group": group, "name": argument.strip(), "attributes": {}})
        elif key and stack:
            stack[-1]["attributes"][key] = value.strip()
        elif close:
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            done = stack.pop()
            inside = [entry["group"] for entry in stack]
            attributes = done["attributes"]
            if done["group"] == "type":
                types[done["name"]] = attributes
            if "cell" not in inside or stack[[entry["group"] for entry in stack].index("cell")]["name"] != TOP:
                continue
            if done["group"] == "pin":
                direction = attributes.get("direction") or (stack[-1]["attributes"].get("direction") if stack[-1]["group"] == "bus" else None)
                if not direction:
                    raise Failure(f"{path}: pin {done['name']} has no direction")
                pins[done["name"]] = direction
                if stack[-1]["group"] == "bus":
                    stack[-1]["attributes"].setdefault("bits", []).append(done["name"])
            elif done["group"] == "bus":
                # A bus without member pins stands for all bits of its type.
                if not attributes.get("bits"):
                    bus_type = types.get(attributes.get("bus_type", ""))
                    if not bus_type or "direction" not in attributes:
                        raise Failure(f"{path}: bus {done['name']} has no members, type or direction")
                    for bit in expand(done["name"], int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                        pins[bit] = attributes["direction"]
            elif done["group"] == "pg_pin":
                supplies[done["name"]] = attributes.get("pg_type", "")
    if stack:
        raise Failure(f"{path}: unbalanced braces")
    if not pins:
        raise Failure(f"{path}: no pins of cell {TOP}")
    return pins, supplies


# DEF
def def_die(path):
    with open(path) as handle:
        units = die = None
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    if not units or not die:
        raise Failure(f"{path}: no UNITS or rectangular DIEAREA")
    return units, die


# PIN ORDER
def pin_order(path):
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("# Generated by"):
        raise Failure(f"{path}: no generated-by header")
    return {row["pin"]: row for row in csv.DictReader(lines[1:])}


# COMPARISONS
# Each difference is a line of its own; the first few are printed.
def compare(title, left_name, left, right_name, right, problems):
    found = []
    for name in sorted(set(left) - set(right)):
        found.append(f"{name} in {left_name}, not in {right_name}")
    for name in sorted(set(right) - set(left)):
        found.append(f"{name} in {right_name}, not in {left_name}")
    for name in sorted(set(left) & set(right)):
        if left[name] != right[name]:
            found.append(f"{name} is {left[name]} in {left_name}, {right[name]} in {right_name}")
    print(f"{title}: {len(left)} against {len(right)}, {len(found)} differences")
    for line in found[:10]:
        print(f"  {line}")
    if len(found) > 10:
        print(f"  and {len(found) - 10} more")
    problems.extend(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="def_file", default="build/pnr/7_eco.def")
    args = parser.parse_args()
    problems = []
    try:
        lef_pins, lef_size = lef_view(os.path.join(args.views, f"{TOP}.lef"))
        signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USE}
        supplies = {name: SUPPLY_USE[pin["use"]] for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USE}

        ports = netlist_ports(os.path.join(args.views, f"{TOP}.v"))
        compare("LEF pins and netlist ports", "the LEF", signals, "the netlist", ports, problems)

        for corner in CORNERS:
            lib = os.path.join(args.views, f"{TOP}_{corner}.lib")
            lib_pins, lib_supplies = liberty_pins(lib)
            compare(f"LEF pins and {corner} Liberty pins", "the LEF", signals, f"the {corner} Liberty", lib_pins, problems)
            compare(f"LEF and {corner} Liberty supply pins", "the LEF", supplies, f"the {corner} Liberty", lib_supplies, problems)

        units, die = def_die(args.def_file)
        die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        size_problems = []
        if (die[0], die[1]) != (0, 0):
            size_problems.append(f"the DEF die starts at ({die[0] / units}, {die[1] / units}), not at the origin")
        if any(round(lef * units) != round(defined * units) for lef, defined in zip(lef_size, die_size)):
            size_problems.append(f"the LEF is {lef_size[0]} by {lef_size[1]} um, the DEF die {die_size[0]} by {die_size[1]} um")
        print(f"LEF size and DEF die: {lef_size[0]} by {lef_size[1]} um, {len(size_problems)} differences")
        for line in size_problems:
            print(f"  {line}")
        problems.extend(size_problems)

        # The pin order must name the LEF's pins on their layers, each at
        # the centre of its LEF shape along its edge.
        order = pin_order(os.path.join(args.views, f"{TOP}_pins.csv"))
        placed = {}
        for name, pin in lef_pins.items():
            if name not in signals:
                continue
            x0, y0, x1, y1 = pin["rects"][0]
            along = (y0 + y1) / 2 if x0 <= 0 or x1 >= lef_size[0] else (x0 + x1) / 2
            placed[name] = f"{'/'.join(sorted(pin['layers']))} {along:.3f}"
        listed = {name: f"{row['layer']} {float(row['position_um']):.3f}" for name, row in order.items()}
        compare("LEF pins and pin order (layer, position)", "the LEF", placed, "the pin order", listed, problems)
    except Failure as failure:
        print(f"check_views: FAIL: {failure}")
        sys.exit(1)

    if problems:
        print(f"check_views: FAIL, {len(problems)} differences")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
