# Usage: python3 scripts/supply_views.py DEF BUMPS_CSV GRID_CSV --lef TECH_LEF --lef MACRO_LEF ...
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

SUPPLIES = ("VDD", "VSS")
SETTINGS = "flow/settings.tcl"


class DefError(Exception):
    pass


# SETTINGS
# The bump array and the macro halo as the flow sets them.
def settings(path=SETTINGS):
    values = {}
    for name, value in re.findall(r"^set (\w+) ([-\d.]+)\b", open(path).read(), re.M):
        values[name] = float(value)
    needed = ("bump_pitch", "bump_columns", "bump_rows", "bump_pad", "macro_halo")
    missing = [name for name in needed if name not in values]
    if missing:
        raise DefError(f"{path} does not set {', '.join(missing)}")
    return values


# LEF
# Macro sizes, and the cut layer and cut count of each fixed via.
def read_lefs(paths):
    sizes = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^VIA (\S+)(?: [Dd][Ee][Ff][Aa][Uu][Ll][Tt])?\s*\n(.*?)^END \1\b", text, re.M | re.S):
            cuts = defaultdict(int)
            layer = None
            for line in body.splitlines():
                match = re.match(r"\s*LAYER (\S+) ;", line)
                if match:
                    layer = match.group(1)
                elif re.match(r"\s*RECT\b", line) and layer and layer.startswith("V"):
                    cuts[layer] += 1
            if len(cuts) == 1:
                vias[name] = next(iter(cuts.items()))
    return sizes, vias


# DEF
# Die, macro boxes, generated vias and the supply nets' special wiring.
def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and components and special):
        raise DefError(f"{path}: no UNITS, rectangular DIEAREA, COMPONENTS or SPECIALNETS")
    layout = {
        "dbu": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "vias": generated_vias(vias.group(1) if vias else ""),
        "components": [],
        "straps": [],
        "via_instances": [],
    }
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1), re.M):
        layout["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
    for statement in re.split(r";\s*$", special.group(1), flags=re.M):
        if statement.strip():
            special_net(statement, layout)
    return layout


def generated_vias(section):
    found = {}
    for statement in section.split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if layers:
            found[name.group(1)] = (layers.group(1), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)
            continue
        cuts = re.findall(r"\+ RECT (V\d+) ", statement)
        if not cuts or len(set(cuts)) != 1:
            raise DefError(f"via {name.group(1)}: no single cut layer")
        found[name.group(1)] = (cuts[0], len(cuts))
    return found


def special_net(statement, layout):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        raise DefError(f"special net starts with {' '.join(tokens[:3])}")
    net = tokens[1]
    if net not in SUPPLIES:
        raise DefError(f"special net {net} is not a supply")
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{net}: unparsed word {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "ROUTED":
            index = wires(net, tokens, index, layout)
        elif keyword == "USE":
            index += 1
        else:
            raise DefError(f"{net}: unparsed keyword + {keyword}")


def wires(net, tokens, index, layout):
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        shape = ""
        if tokens[index:index + 2] == ["+", "SHAPE"]:
            shape = tokens[index + 2]
            index += 3
        points = []
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            if tokens[index] == "(":
                x, y = tokens[index + 1:index + 3]
                if tokens[index + 3] != ")":
                    raise DefError(f"{net}: point with extension")
                previous = points[-1] if points else None
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index += 4
            elif points and re.fullmatch(r"[A-Za-z]\w*", tokens[index]):
                layout["via_instances"].append((net, tokens[index], points[-1]))
                index += 1
            else:
                raise DefError(f"{net}: unparsed word {tokens[index]} in a wire")
        for start, end in zip(points, points[1:]):
            if start[0] == end[0]:
                direction, center, low, high = "vertical", start[0], min(start[1], end[1]), max(start[1], end[1])
            elif start[1] == end[1]:
                direction, center, low, high = "horizontal", start[1], min(start[0], end[0]), max(start[0], end[0])
            else:
                raise DefError(f"{net}: diagonal wire on {layer}")
            layout["straps"].append({"net": net, "layer": layer, "width": width, "shape": shape,
                                     "direction": direction, "center": center, "low": low, "high": high})
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


# REGIONS
# A strap that runs over most of a macro, inside its halo, belongs to that
# macro's grid. Short pieces there, such as the M7 via landings, do not.
def macro_boxes(layout, sizes, halo):
    boxes = []
    dbu = layout["dbu"]
    for name, master, x, y, orient in layout["components"]:
        if master not in sizes:
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        margin = round(halo * dbu)
        boxes.append((name, (x - margin, y - margin, x + width + margin, y + height + margin)))
    return boxes


def region(strap, boxes):
    for name, (x0, y0, x1, y1) in boxes:
        if strap["direction"] == "vertical":
            across, low, high = (x0, x1), y0, y1
        else:
            across, low, high = (y0, y1), x0, x1
        inside = across[0] <= strap["center"] <= across[1] and low <= strap["low"] and strap["high"] <= high
        if inside and strap["high"] - strap["low"] > (high - low) / 2:
            return name
    return "core"


# PATTERNS
# Centre lines fall into runs at the most common pitch. A strap off that
# pitch is left for a later pass instead of breaking the run around it.
def runs(centers):
    remaining = sorted(set(centers))
    found = []
    while len(remaining) > 1:
        pitches = Counter(high - low for low, high in zip(remaining, remaining[1:]))
        pitch = pitches.most_common(1)[0][0]
        present = set(remaining)
        used = set()
        for center in remaining:
            if center in used:
                continue
            chain = [center]
            while chain[-1] + pitch in present:
                chain.append(chain[-1] + pitch)
            if len(chain) > 1:
                found.append((center, pitch, len(chain)))
                used.update(chain)
        if not used:
            break
        remaining = [center for center in remaining if center not in used]
    return found + [(center, 0, 1) for center in remaining]


def grid_rows(layout, boxes):
    dbu = layout["dbu"]
    origin = {"vertical": layout["die"][0], "horizontal": layout["die"][1]}
    groups = defaultdict(set)
    for strap in layout["straps"]:
        # Fill patches beside the via stacks are not part of the grid.
        if strap["width"] == 0 or strap["shape"] == "DRCFILL":
            continue
        key = (strap["layer"], region(strap, boxes), strap["shape"].lower(), strap["direction"], strap["width"], strap["net"])
        groups[key].add(strap["center"] - origin[strap["direction"]])

    # Runs of the two nets at one pitch, the second within a pitch of the
    # first, form one row of pairs.
    patterns = defaultdict(list)
    for (layer, where, kind, direction, width, net), centers in groups.items():
        for offset, pitch, count in runs(centers):
            patterns[(layer, where, kind, direction, width, pitch)].append((offset, net, count))
    rows = []
    for (layer, where, kind, direction, width, pitch), members in patterns.items():
        members.sort()
        while members:
            first = members.pop(0)
            group = [first]
            partner = next((member for member in members
                            if member[1] != first[1] and pitch and 0 < member[0] - first[0] < pitch), None)
            if partner:
                members.remove(partner)
                group.append(partner)
            rows.append({"layer": layer, "kind": kind, "region": where, "direction": direction,
                         "nets": " ".join(member[1] for member in group), "width_um": um(width, dbu),
                         "offset_um": um(first[0], dbu), "pitch_um": um(pitch, dbu) if pitch else "",
                         "net_step_um": um(partner[0] - first[0], dbu) if partner else "",
                         "count": " ".join(str(member[2]) for member in group), "cuts": ""})
    rows.sort(key=lambda row: (layer_index(row["layer"]), row["region"] != "core", row["region"], float(row["offset_um"])))
    return rows


def via_rows(layout, lef_vias):
    counts = defaultdict(lambda: [0, 0, set()])
    for net, name, _ in layout["via_instances"]:
        if name in layout["vias"]:
            cut, cuts = layout["vias"][name]
        elif name in lef_vias:
            cut, cuts = lef_vias[name]
        else:
            raise DefError(f"via {name} of {net} is defined neither in the DEF nor in a LEF")
        entry = counts[cut]
        entry[0] += 1
        entry[1] += cuts
        entry[2].add(net)
    table = []
    for cut in sorted(counts, key=layer_index):
        count, cuts, nets = counts[cut]
        table.append({"layer": cut, "kind": "via", "region": "", "direction": "", "nets": " ".join(sorted(nets)),
                      "width_um": "", "offset_um": "", "pitch_um": "", "net_step_um": "", "count": str(count), "cuts": str(cuts)})
    return table


def layer_index(name):
    # Metal n sits below cut n, which joins it to metal n + 1.
    number = int(re.sub(r"\D", "", name) or 0)
    return 2 * number + (1 if name.startswith("V") else 0)


def um(value, dbu):
    return f"{value / dbu:.3f}"


# BUMPS
# Columns and rows about the die centre, VDD where column plus row is even,
# counted from the south-west bump.
def bump_rows(layout, values):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    center_x = (die[0] + die[2]) / 2
    center_y = (die[1] + die[3]) / 2
    pitch = values["bump_pitch"]
    pad = values["bump_pad"]
    columns = int(values["bump_columns"])
    rows = int(values["bump_rows"])
    m9 = defaultdict(list)
    for strap in layout["straps"]:
        if strap["layer"] == "M9" and strap["width"] > 0:
            m9[strap["net"]].append(strap)
    table = []
    for row in range(rows):
        for column in range(columns):
            x = center_x + (column - (columns - 1) / 2) * pitch - die[0]
            y = center_y + (row - (rows - 1) / 2) * pitch - die[1]
            net = SUPPLIES[(column + row) % 2]
            under = [strap for strap in m9[net] if abs(strap["center"] / dbu - die[0] - x) <= pad / 2
                     and strap["low"] / dbu - die[1] < y - pad / 2 and strap["high"] / dbu - die[1] > y + pad / 2]
            if not under:
                raise DefError(f"bump c{column}_r{row}: no M9 strap of {net} crosses its pad")
            table.append({"bump": f"c{column}_r{row}", "net": net, "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "pad_um": f"{pad:.3f}"})
    return table


def write(path, header, rows):
    with open(path, "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("bumps")
    parser.add_argument("grid")
    parser.add_argument("--lef", action="append", default=[], help="technology and macro LEFs")
    args = parser.parse_args()
    try:
        values = settings()
        sizes, lef_vias = read_lefs(args.lef)
        layout = read_def(args.def_file)
        boxes = macro_boxes(layout, sizes, values["macro_halo"])
        grid = grid_rows(layout, boxes) + via_rows(layout, lef_vias)
        grid.sort(key=lambda row: layer_index(row["layer"]))
        bumps = bump_rows(layout, values)
    except (DefError, OSError) as error:
        sys.exit(f"supply_views: {error}")

    write(args.bumps, f"# Generated by scripts/supply_views.py from {args.def_file}: one row a bump with its centre and pad "
          "in um from the die's south-west corner", bumps)
    write(args.grid, f"# Generated by scripts/supply_views.py from {args.def_file}: one row a strap pattern or via "
          "layer with the centre of the first strap in um from the die's south-west corner", grid)


if __name__ == "__main__":
    main()
