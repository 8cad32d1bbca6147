# Usage: python3 scripts/check_views.py --views DIR --def DEF --signoff DIR --lef LEF ... --pin-plan CSV [--layout-only]
import argparse
import csv
import hashlib
import os
import re
import sys
import tomllib

import handoff_sdc
import supply_views

TOP = "orne_vmu"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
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
    arcs = {}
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
            if done["group"] == "timing" and stack[-1]["group"] == "pin":
                arcs.setdefault(stack[-1]["name"], set()).add((attributes.get("related_pin", ""), attributes.get("timing_type", "")))
            elif done["group"] == "pin":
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
    return pins, supplies, arcs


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


# PIN PLAN
# A table with a pin column and any of the pin order's other columns;
# each column that it has is compared.
PLAN_COLUMNS = ("direction", "edge", "layer", "position_um", "order")


def pin_plan(path):
    lines = [line for line in read(path).splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or "pin" not in rows[0]:
        raise Failure(f"{path}: no pin column")
    columns = [column for column in PLAN_COLUMNS if column in rows[0]]
    if not columns:
        raise Failure(f"{path}: none of the columns {', '.join(PLAN_COLUMNS)}")
    return {row["pin"]: row for row in rows}, columns


def plan_fields(row, columns):
    return " ".join(f"{float(row[column]):.3f}" if column == "position_um" else row[column] for column in columns)


# BUMPS AND GRID
# The bump rows as the DEF's die and the flow's array give them, and every
# feed point of sign-off's supply list under a pad of its own net.
def bump_fields(row):
    return f"{row['net']} ({float(row['x_um']):.3f}, {float(row['y_um']):.3f}) pad {float(row['pad_um']):.3f}"


def feed_points(path):
    try:
        sources = tomllib.loads(read(path))["power"]["sources"]
        return [(net, float(x), float(y)) for net, points in sources.items() for _, x, y in points]
    except (KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: unreadable supply sources ({error})")


# Each strap row stands for the centre lines it lists; the DEF's straps,
# fill patches aside, must be exactly those. Via rows give each cut
# layer's vias and cuts.
def expand_grid(rows, dbu):
    lines = set()
    vias = {}
    for row in rows:
        if row["kind"] == "via":
            vias[row["layer"]] = f"{row['nets']}: {row['count']} vias, {row['cuts']} cuts"
            continue
        nets = row["nets"].split()
        counts = [int(value) for value in row["count"].split()]
        if len(counts) != len(nets):
            raise Failure(f"grid row {row['layer']} {row['offset_um']}: {len(nets)} nets and {len(counts)} counts")
        offset = round(float(row["offset_um"]) * dbu)
        pitch = round(float(row["pitch_um"] or 0) * dbu)
        step = round(float(row["net_step_um"] or 0) * dbu)
        width = round(float(row["width_um"]) * dbu)
        for index, (net, count) in enumerate(zip(nets, counts)):
            for number in range(count):
                lines.add((row["layer"], row["kind"], row["direction"], net, width, offset + index * step + number * pitch))
    return lines, vias


def def_grid(layout):
    origin = {"vertical": layout["die"][0], "horizontal": layout["die"][1]}
    lines = set()
    for strap in layout["straps"]:
        if strap["width"] and strap["shape"] != "DRCFILL":
            lines.add((strap["layer"], strap["shape"].lower(), strap["direction"], strap["net"], strap["width"],
                       strap["center"] - origin[strap["direction"]]))
    return lines


def grid_line(line, dbu):
    layer, kind, direction, net, width, center = line
    return f"{layer} {kind} {direction} {net} {width / dbu:.3f} wide at {center / dbu:.3f}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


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
    parser.add_argument("--signoff", default="build/signoff/orne_vmu", help="out folder of the sign-off run that timed the layout")
    parser.add_argument("--lef", action="append", default=[], help="technology and macro LEFs")
    parser.add_argument("--sources", default="signoff/orne_vmu.power.toml")
    parser.add_argument("--pin-plan", required=True, help="the pin plan table, compared with the pin order")
    parser.add_argument("--layout-only", action="store_true", help="leave out the views that need the sign-off run")
    args = parser.parse_args()
    problems = []
    try:
        lef_pins, lef_size = lef_view(os.path.join(args.views, f"{TOP}.lef"))
        signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USE}
        supplies = {name: SUPPLY_USE[pin["use"]] for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USE}

        ports = netlist_ports(os.path.join(args.views, f"{TOP}.v"))
        compare("LEF pins and netlist ports", "the LEF", signals, "the netlist", ports, problems)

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

        if not args.pin_plan or not os.path.isfile(args.pin_plan):
            raise Failure(f"no pin plan table at {args.pin_plan}")
        plan, columns = pin_plan(args.pin_plan)
        compare(f"Pin order and pin plan ({', '.join(columns)})", "the pin order",
                {name: plan_fields(row, columns) for name, row in order.items()},
                "the plan", {name: plan_fields(row, columns) for name, row in plan.items()}, problems)

        try:
            values = supply_views.settings()
            sizes, lef_vias = supply_views.read_lefs(args.lef)
            layout = supply_views.read_def(args.def_file)
            expected_bumps = supply_views.bump_rows(layout, values)
            expected_vias = supply_views.via_rows(layout, lef_vias)
        except (supply_views.DefError, OSError) as error:
            raise Failure(str(error))
        dbu = layout["dbu"]

        bumps = {row["bump"]: row for row in csv.DictReader(read(os.path.join(args.views, f"{TOP}_bumps.csv")).splitlines()[1:])}
        compare("Bump view and DEF", "the bump view", {name: bump_fields(row) for name, row in bumps.items()},
                "the DEF", {row["bump"]: bump_fields(row) for row in expected_bumps}, problems)
        feed_problems = []
        for net, x, y in feed_points(args.sources):
            under = [name for name, row in bumps.items()
                     if abs(x - float(row["x_um"])) <= float(row["pad_um"]) / 2 and abs(y - float(row["y_um"])) <= float(row["pad_um"]) / 2]
            if not under or bumps[under[0]]["net"] != net:
                where = f"under {under[0]} of {bumps[under[0]]['net']}" if under else "under no pad"
                feed_problems.append(f"{net} feed point ({x:.3f}, {y:.3f}) of {args.sources} lies {where}")
        fed = {name for name, row in bumps.items()
               if any(net == row["net"] and abs(x - float(row["x_um"])) <= float(row["pad_um"]) / 2
                      and abs(y - float(row["y_um"])) <= float(row["pad_um"]) / 2 for net, x, y in feed_points(args.sources))}
        feed_problems += [f"bump {name} has no feed point in {args.sources}" for name in sorted(set(bumps) - fed)]
        print(f"Bump view and sign-off feed points: {len(feed_problems)} differences")
        for line in feed_problems[:10]:
            print(f"  {line}")
        problems.extend(feed_problems)

        grid_rows = list(csv.DictReader(read(os.path.join(args.views, f"{TOP}_grid.csv")).splitlines()[1:]))
        try:
            described, vias = expand_grid(grid_rows, dbu)
        except (KeyError, ValueError) as error:
            raise Failure(f"grid view: unreadable row ({error})")
        built = def_grid(layout)
        compare("Grid view and DEF straps", "the grid view", {grid_line(line, dbu): "" for line in described},
                "the DEF", {grid_line(line, dbu): "" for line in built}, problems)
        compare("Grid view and DEF vias", "the grid view", vias, "the DEF",
                {row["layer"]: f"{row['nets']}: {row['count']} vias, {row['cuts']} cuts" for row in expected_vias}, problems)

        if args.layout_only:
            print("Timing views: not checked (layout only)")
        else:
            check_timing_views(args, signals, supplies, problems)
    except Failure as failure:
        print(f"check_views: FAIL: {failure}")
        sys.exit(1)

    if problems:
        print(f"check_views: FAIL, {len(problems)} differences")
        sys.exit(1)
    print("check_views: PASS" + (" (layout views only)" if args.layout_only else ""))


# TIMING VIEWS
# They must come from a sign-off run of this very DEF: its parasitics
# unchanged, and each SDC as the generator makes it from the constraints
# that the run read and the arrivals that it measured.
def check_timing_views(args, signals, supplies, problems):
    report_path = os.path.join(args.signoff, "report.json")
    try:
        report = handoff_sdc.signoff_report(report_path, args.def_file)
    except handoff_sdc.SdcError as error:
        raise Failure(str(error))
    print(f"Sign-off run and DEF: {report_path} read {os.path.normpath(args.def_file)} as it is, verdict {report.get('verdict')}")

    for corner in CORNERS:
        view = os.path.join(args.views, f"{TOP}_{corner}.spef")
        timed = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        for path in (view, timed):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        header = open(view).read(4096)
        differences = []
        if f'*DESIGN "{TOP}"' not in header:
            differences.append(f"{view} is not of design {TOP}")
        if sha256(view) != sha256(timed):
            differences.append(f"{view} differs from {timed}, which sign-off timed")
        print(f"{corner} parasitics and sign-off's: {len(differences)} differences")
        for line in differences:
            print(f"  {line}")
        problems.extend(differences)

    for mode in MODES:
        for corner in CORNERS:
            view = os.path.join(args.views, f"{TOP}_{mode}_{corner}.sdc")
            text = read(view)
            source = re.match(r"# Generated by scripts/handoff_sdc\.py from (\S+) ", text)
            if not source:
                raise Failure(f"{view}: no generated-by header naming its constraints")
            differences = []
            name = os.path.normpath(source.group(1))
            if report.get("inputs", {}).get(name) != sha256(name):
                differences.append(f"{name} is not the file that sign-off read")
            try:
                expected = handoff_sdc.resolve(name, mode, corner, report_path, args.def_file)
            except handoff_sdc.SdcError as error:
                raise Failure(str(error))
            if text != expected:
                changed = [line for line in text.splitlines() if line not in expected.splitlines()]
                differences.append(f"{view} differs from its constraints and sign-off's arrivals: "
                                   f"{changed[0].strip() if changed else 'lines missing'}")
            print(f"{mode} {corner} constraints and sign-off: {len(differences)} differences")
            for line in differences:
                print(f"  {line}")
            problems.extend(differences)

            lib = os.path.join(args.views, f"{TOP}_{mode}_{corner}.lib")
            lib_pins, lib_supplies, arcs = liberty_pins(lib)
            compare(f"LEF pins and {mode} {corner} Liberty pins", "the LEF", signals, f"the {mode} {corner} Liberty", lib_pins, problems)
            compare(f"LEF and {mode} {corner} Liberty supply pins", "the LEF", supplies, f"the {mode} {corner} Liberty", lib_supplies, problems)
            if mode == "shift":
                missing = []
                for pin in sorted(lib_pins):
                    types = {kind for _, kind in arcs.get(pin, ())}
                    if pin.startswith("scan_out") and "rising_edge" not in types:
                        missing.append(f"{pin} has no clock-to-output arc")
                    if (pin.startswith("scan_in") or pin in ("scan_en", "scan_mode")) and not {"setup_rising", "hold_rising"} <= types:
                        missing.append(f"{pin} lacks a setup or hold arc")
                print(f"Scan arcs of the shift {corner} Liberty: {len(missing)} missing")
                for line in missing[:10]:
                    print(f"  {line}")
                problems.extend(missing)


if __name__ == "__main__":
    main()
