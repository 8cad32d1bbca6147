#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

# PLAN
# The bump array of the plan's power grid section
PITCH = 50.0
COLUMNS = 4
ROWS = 3
PAD = 16.0
BUMPS_PER_RAIL = 6
LAYER = "M9"
RAILS = ("VDD", "VSS")
CENTERING = 1.0                      # um, the feed points' span about a pad's centre along its straps


class ParseError(Exception):
    pass


def default_def():
    if os.path.exists("build/pnr/7_eco.def"):
        return "build/pnr/7_eco.def"
    layouts = glob.glob("build/pnr/*.def")
    if not layouts:
        raise ParseError("no DEF in build/pnr")
    return max(layouts, key=os.path.getmtime)


# DEF
# Die area and the special wires of the supply nets
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise ParseError(f"{path}: no UNITS, rectangular DIEAREA or SPECIALNETS section")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    straps = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        net, rects = special_net(tokens)
        straps[net] = [[value / dbu for value in rect] for rect in rects]
    return die, straps


def special_net(tokens):
    """Rectangles of one net's wires on the feed layer; every word is read."""
    if tokens[0] != "-" or len(tokens) < 2:
        raise ParseError(f"special net statement starts with {' '.join(tokens[:4])}")
    net = tokens[1]
    rects = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        index = end + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"{net}: unparsed word {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = wire(net, tokens, index, rects)
        elif keyword == "RECT":
            layer = tokens[index]
            numbers, index = numbers_in(tokens, index + 1, 2)
            if layer == LAYER:
                rects.append([min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])])
        elif keyword == "POLYGON":
            if tokens[index] == LAYER:
                raise ParseError(f"{net}: a polygon on {LAYER}, which this check does not read")
            index += 1
            while index < len(tokens) and tokens[index] == "(":
                index = tokens.index(")", index) + 1
        elif keyword in ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
            index += 1
        elif keyword == "FIXEDBUMP":
            pass
        else:
            raise ParseError(f"{net}: unparsed keyword + {keyword}")
    return net, rects


def numbers_in(tokens, index, count):
    numbers = []
    for _ in range(count):
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ParseError(f"expected a point at {' '.join(tokens[index:index + 4])}")
        numbers += [int(tokens[index + 1]), int(tokens[index + 2])]
        index += 4
    return numbers, index


def wire(net, tokens, index, rects):
    """One routed wire and its NEW continuations; returns the next index."""
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        previous = None
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise ParseError(f"{net}: point ( {' '.join(values)} )")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and layer == LAYER and (x, y) != previous:
                    rects.append(segment(net, previous, (x, y), width))
                previous = (x, y)
                index = end + 1
            elif tokens[index] == "MASK":
                index += 2
            elif previous is not None and re.fullmatch(r"[A-Za-z_][\w\[\]./$]*", tokens[index]):
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    index += 7
            else:
                raise ParseError(f"{net}: unparsed word {tokens[index]} in a wire")
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def segment(net, start, end, width):
    # Special wires end flush at their points.
    half = width / 2
    if start[0] == end[0]:
        return [start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1])]
    if start[1] == end[1]:
        return [min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half]
    raise ParseError(f"{net}: diagonal wire from {start} to {end}")


# FEED POINTS
def read_sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    power = data.get("power")
    if set(data) != {"power"} or not isinstance(power, dict) or set(power) != {"sources"}:
        raise ParseError(f"{path}: expected only [power] sources, read {sorted(data)}")
    sources = power["sources"]
    if set(sources) != set(RAILS):
        raise ParseError(f"{path}: sources of {sorted(sources)}, not {' and '.join(RAILS)}")
    points = []
    for net in RAILS:
        for entry in sources[net]:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise ParseError(f"{path}: unparsed source {entry!r} of {net}")
            points.append((net, entry[0], float(entry[1]), float(entry[2])))
    return points


def inside(rect, x, y, slack=1e-6):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--sources", default="signoff/orne_vmu.power.toml")
    arguments = parser.parse_args()

    try:
        layout = arguments.layout or default_def()
        die, straps = read_def(layout)
        points = read_sources(arguments.sources)
    except (ParseError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"BUMPS FAIL: {error}")
        return 1

    problems = []
    for net in RAILS:
        if not straps.get(net):
            problems.append(f"{layout} has no {LAYER} wire of {net}")

    # ARRAY
    # Columns and rows about the die centre, VDD where column plus row is
    # even, counted from the south-west bump.
    center_x = (die[0] + die[2]) / 2
    center_y = (die[1] + die[3]) / 2
    half = PAD / 2
    bumps = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            x = center_x + (column - (COLUMNS - 1) / 2) * PITCH
            y = center_y + (row - (ROWS - 1) / 2) * PITCH
            net = RAILS[(column + row) % 2]
            pad = [x - half, y - half, x + half, y + half]
            if not (die[0] <= pad[0] and pad[2] <= die[2] and die[1] <= pad[1] and pad[3] <= die[3]):
                problems.append(f"bump c{column} r{row} pad reaches outside the die")
            bumps.append({"name": f"c{column} r{row}", "net": net, "x": x, "y": y, "pad": pad, "points": []})
    for net in RAILS:
        count = sum(1 for bump in bumps if bump["net"] == net)
        if count != BUMPS_PER_RAIL:
            problems.append(f"{count} {net} bumps, not {BUMPS_PER_RAIL}")

    # POINTS
    for net, layer, x, y in points:
        label = f"{net} point ({x:.3f}, {y:.3f})"
        if layer != LAYER:
            problems.append(f"{label} is on {layer}, not {LAYER}")
            continue
        under = [bump for bump in bumps if inside(bump["pad"], x, y)]
        if not under:
            problems.append(f"{label} lies under no pad")
            continue
        bump = under[0]
        if bump["net"] != net:
            problems.append(f"{label} lies under the {bump['net']} pad {bump['name']}")
            continue
        bump["points"].append((x, y))
        if not any(inside(rect, x, y) for rect in straps.get(net, [])):
            others = [other for other in RAILS if other != net and any(inside(rect, x, y) for rect in straps.get(other, []))]
            where = f"on a {others[0]} strap, not on one of {net}" if others else f"on no {LAYER} strap"
            problems.append(f"{label} lies {where}")

    # BUMPS
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {LAYER} straps from {layout}")
    for bump in bumps:
        pad = bump["pad"]
        # A strap is under the pad when its centre line is; one that the
        # pad only grazes at its edge is fed from the next bump instead.
        crossing = [rect for rect in straps.get(bump["net"], [])
                    if pad[0] <= (rect[0] + rect[2]) / 2 <= pad[2] and rect[1] < pad[3] and rect[3] > pad[1]]
        fed = [rect for rect in crossing if any(inside(rect, x, y) for x, y in bump["points"])]
        misses = []
        if not bump["points"]:
            misses.append("no feed point")
        if len(fed) < len(crossing):
            misses.append(f"{len(crossing) - len(fed)} of {len(crossing)} straps under the pad unfed")
        if bump["points"]:
            low = min(y for _, y in bump["points"])
            high = max(y for _, y in bump["points"])
            if abs((low + high) / 2 - bump["y"]) > CENTERING:
                misses.append(f"points span {low:.3f} to {high:.3f}, off the pad centre")
        state = "fail (" + "; ".join(misses) + ")" if misses else "pass"
        print(f"bump {bump['name']}  {bump['net']}  ({bump['x']:.3f}, {bump['y']:.3f})  "
              f"{len(bump['points']):2d} points on {len(fed)} of {len(crossing)} straps  {state}")
        problems += [f"bump {bump['name']} {bump['net']}: {miss}" for miss in misses]

    if problems:
        for problem in problems[:30]:
            print(f"  {problem}")
        print(f"BUMPS FAIL: {len(problems)} problems ({arguments.sources}, {layout})")
        return 1
    print(f"BUMPS PASS: {COLUMNS} x {ROWS} bumps at {PITCH:g} um pitch centred on the die, {BUMPS_PER_RAIL} a rail "
          f"in a checkerboard, {len(points)} feed points on {LAYER} straps of their net under their pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
