# Usage: python3 flow/lef_obstructions.py ABSTRACT SHAPES TECH_LEF DEF OUT
#   --reserved LAYER --supply-layer LAYER --notch-pitches N
import argparse
import bisect
import re
import sys

DBU = 1000


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def dbu(text):
    return int(round(float(text) * DBU))


# GEOMETRY
# Boxes are (x0, y0, x1, y1) in database units.
def clip(box, die):
    return (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, others):
    return any(other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3] for other in others)


# TECHNOLOGY
# Pitch, width, direction and plain spacing of each routing layer.
def routing_layers(tech_lef):
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
            continue
        if name is None:
            continue
        if words[0] == "TYPE" and words[1] == "ROUTING":
            layers.setdefault(name, {})
        elif name in layers and words[0] in ("PITCH", "WIDTH", "SPACING", "DIRECTION") and words[0].lower() not in layers[name]:
            value = words[1] if words[0] == "DIRECTION" else dbu(words[1])
            layers[name][words[0].lower()] = value
    for name, rules in layers.items():
        missing = {"pitch", "width", "direction"} - set(rules)
        if missing:
            sys.exit(f"{tech_lef}: layer {name} has no {', '.join(sorted(missing))}")
    return layers


# Spacing that the layer's table asks between long parallel runs, for the
# wider of two shapes; the plain spacing where the layer has no table.
# Property strings are taken out first, since some hold WIDTH lines.
def spacing_rule(tech_lef, layer, rules):
    text = open(tech_lef).read()
    block = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}\b", text, re.M | re.S)
    if not block:
        sys.exit(f"{tech_lef}: no layer {layer}")
    body = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", block.group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[-\d.\s]+?((?:WIDTH\s+[-\d.\s]+?)+);", body)
    if not table:
        if "spacing" not in rules:
            sys.exit(f"{tech_lef}: layer {layer} has no spacing")
        return lambda width: rules["spacing"]
    rows = []
    for row in re.findall(r"WIDTH\s+([-\d.\s]+)", table.group(1)):
        values = [dbu(value) for value in row.split()]
        if len(values) < 2:
            sys.exit(f"{tech_lef}: unread spacing table row of {layer}: WIDTH {row.strip()}")
        rows.append((values[0], values[-1]))
    return lambda width: max([spacing for least, spacing in rows if least <= width] or [rows[0][1]])


# FREE TRACKS
# The reserved layer's track patterns in its routing direction leave some
# tracks of its pitch empty. Those are the tracks that the block keeps
# free for the node top.
def free_tracks(def_file, layer, rules, die):
    axis = "X" if rules["direction"] == "VERTICAL" else "Y"
    pitch = rules["pitch"]
    patterns = []
    for line in open(def_file):
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
        if match and match.group(1) == axis and match.group(5) == layer:
            patterns.append(tuple(int(match.group(index)) for index in (2, 3, 4)))
        if line.startswith("COMPONENTS"):
            break
    if not patterns:
        sys.exit(f"{def_file}: no {axis} tracks on {layer}")
    used = set()
    for start, count, step in patterns:
        used.update(start + step * index for index in range(count))
    first = min(start for start, _, _ in patterns) % pitch
    limit = die[2] if axis == "X" else die[3]
    free = [position for position in range(first, limit, pitch) if position not in used]
    return axis, free


# SUPPLY LAYER
# Wires of the supply layer in the DEF, special and signal, as rectangles.
# Special wires end flush; signal wires only count, since none may be there.
def layer_wires(def_file, layer):
    special = []
    signal = 0
    section = None
    for line in open(def_file):
        if line.startswith("SPECIALNETS"):
            section = "special"
        elif line.startswith("NETS"):
            section = "signal"
        elif line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            section = None
        if section is None or f" {layer} " not in line:
            continue
        if section == "signal":
            signal += 1
            continue
        match = re.search(rf"\b{layer} (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if not match:
            sys.exit(f"{def_file}: unread {layer} wire: {line.strip()}")
        half = int(match.group(1)) // 2
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        if x0 == x1:
            special.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        else:
            special.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    return special, signal


# RESERVED LAYER SHAPES
# Every shape of the block on one layer, from the DEF: wires of signal and
# supply nets at their own widths, patches, and the landing of every via
# with a shape on the layer, the grid's included. Each shape keeps the
# name of its net.
def via_landings(tech_lef, def_text, layer):
    landings = {}
    for name, body in re.findall(r"^VIA (\S+)\b.*?\n(.*?)^END \1\b", open(tech_lef).read(), re.M | re.S):
        landings[name] = []
        current = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                landings[name].append(tuple(dbu(value) for value in words[1:5]))
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        landings[name] = []
        if "VIARULE" in words:
            fields = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    fields[words[index + 1]] = words[index + 2:index + 8]
                index += 1
            bottom, _, top = fields["LAYERS"][:3]
            if layer not in (bottom, top):
                continue
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][:2])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][:2])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"])[:2])
            enclosure = [int(value) for value in fields["ENCLOSURE"][:4]]
            origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])[:2]]
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])[:4]]
            side = 0 if layer == bottom else 2
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2 + enclosure[side]
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2 + enclosure[side + 1]
            x, y = origin[0] + offset[side], origin[1] + offset[side + 1]
            landings[name] = [(x - half_x, y - half_y, x + half_x, y + half_y)]
        else:
            for index, word in enumerate(words):
                if word == "RECT" and words[index + 1] == layer:
                    landings[name].append(tuple(int(value) for value in words[index + 2:index + 6]))
    return landings


def rule_widths(def_text, layer):
    widths = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", def_text, re.M | re.S)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        width = re.search(rf"\+ LAYER {layer} WIDTH (\d+)", body)
        if width:
            widths[name] = int(width.group(1))
    return widths


ROUTE_START = ("ROUTED", "FIXED", "COVER")
PATH_OPTIONS = ("SHAPE", "STYLE", "MASK")


def route_shapes(words, layer, width, rules, landings, special):
    shapes = []
    index = 0
    while index < len(words):
        if words[index] in ("POLYGON", "VIRTUAL") or (words[index] == "RECT" and words[index - 1] == "+"):
            sys.exit(f"unread route word {words[index]}")
        if words[index] == "NEW" or (words[index] in ROUTE_START and words[index - 1] == "+"):
            current = words[index + 1]
            index += 2
            wire_width = width
            if special:
                wire_width = int(words[index])
                index += 1
            points = []
            while index < len(words):
                word = words[index]
                if word == "NEW" or (word == "+" and words[index + 1] not in PATH_OPTIONS):
                    break
                if word == "+":
                    index += 3
                elif word == "MASK":
                    index += 2
                elif word == "TAPER":
                    wire_width = rules["width"]
                    index += 1
                elif word == "TAPERRULE":
                    wire_width = rules["rule_widths"].get(words[index + 1], rules["width"])
                    index += 2
                elif word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    last = points[-1] if points else (0, 0, None)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    points.append((x, y, extension))
                    index = close + 1
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                    x, y = points[-1][:2]
                    if current == layer:
                        shapes.append((x + dx0, y + dy0, x + dx1, y + dy1))
                    index += 7
                elif word in landings:
                    x, y = points[-1][:2]
                    for box in landings[word]:
                        shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
                    index += 1
                else:
                    sys.exit(f"unread route word {word}")
            if current == layer and wire_width:
                for start, end in zip(points, points[1:]):
                    default = 0 if special else wire_width // 2
                    first = default if start[2] is None else start[2]
                    second = default if end[2] is None else end[2]
                    half = wire_width // 2
                    if start[0] == end[0]:
                        low, high = sorted((start, end), key=lambda point: point[1])
                        low_extension, high_extension = (first, second) if low is start else (second, first)
                        shapes.append((start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension))
                    elif start[1] == end[1]:
                        low, high = sorted((start, end), key=lambda point: point[0])
                        low_extension, high_extension = (first, second) if low is start else (second, first)
                        shapes.append((low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half))
                    else:
                        sys.exit(f"diagonal {layer} wire at ({start[0]} {start[1]})")
            continue
        index += 1
    return shapes


def def_layer_shapes(def_file, tech_lef, layer, rules):
    text = open(def_file).read()
    landings = via_landings(tech_lef, text, layer)
    layer_vias = [name for name, boxes in landings.items() if boxes]
    widths = rule_widths(text, layer)
    rules = dict(rules, rule_widths=widths)
    shapes = []
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not body:
            sys.exit(f"{def_file}: no {section} section")
        for statement in body.group(1).split(";"):
            if f" {layer} " not in statement and not any(name in statement for name in layer_vias):
                continue
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
            width = widths.get(rule.group(1), rules["width"]) if rule else rules["width"]
            shapes.extend((words[1], box) for box in route_shapes(words, layer, width, rules, landings, special))
    return shapes


# Every shape of the reserved layer must lie within the wire of one
# track that is not free, so that a wire of the layer's width on a free
# track needs only the spacing to a shape of that width. The first shape
# that does not is named.
def check_reserved(shapes, layer, rules, axis, free):
    pitch = rules["pitch"]
    half = rules["width"] // 2
    first = free[0] % pitch
    low, high = (0, 2) if axis == "X" else (1, 3)
    free_set = set(free)
    for net, box in shapes:
        centre = (box[low] + box[high]) // 2
        track = first + round((centre - first) / pitch) * pitch
        if track not in free_set and track - half <= box[low] and box[high] <= track + half:
            continue
        where = f"{layer} shape {' '.join(microns(value) for value in box)}{f' of net {net}' if net else ''}"
        if track in free_set:
            sys.exit(f"{where} lies on free track {microns(track)}")
        index = bisect.bisect_left(free, centre)
        beside = min(free[max(index - 1, 0):index + 1], key=lambda position: abs(position - centre))
        sys.exit(f"{where} is wider than one track beside free track {microns(beside)}")


# ABSTRACT
def read_abstract(path):
    text = open(path).read()
    head, separator, rest = text.partition("\n  OBS\n")
    if not separator:
        sys.exit(f"{path}: no OBS section")
    obstruction_text, _, tail = rest.partition("\n  END\n")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", head, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    die = (0, 0, dbu(size.group(1)), dbu(size.group(2)))
    used = re.findall(r"^\s*LAYER (\S+) ;", obstruction_text, re.M)
    return head + "\n", tail, die, used


# Metal of the block near the die edges, from an abstract that lists every
# shape as an obstruction, by layer, and every shape of one layer wherever
# it lies.
def edge_metal(path, wanted, die, band, whole_layer):
    metal = {}
    whole = []
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["OBS"]:
                in_obstructions = True
            elif not in_obstructions:
                continue
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and (layer in wanted or layer == whole_layer):
                box = tuple(dbu(value) for value in words[1:5])
                if layer == whole_layer:
                    whole.append(box)
                if layer in wanted and (box[0] < die[0] + band or box[2] > die[2] - band
                                        or box[1] < die[1] + band or box[3] > die[3] - band):
                    metal.setdefault(layer, []).append(box)
    if not in_obstructions:
        sys.exit(f"{path}: no OBS section")
    return metal, whole


PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)


def pin_ports(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(dbu(value) for value in words[1:5])))
    return shapes


# Supply pins keep only their shapes on the supply layer, one for each
# strap: the abstract also lists each strap's two end pieces, and the
# stubs where the layer below meets the die edge.
def supply_pins(head, supply_layer):
    def rewrite(pin):
        name, body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            return pin.group(0)
        boxes = [box for layer, box in pin_ports(body) if layer == supply_layer]
        kept = []
        for box in boxes:
            if not inside(box, [other for other in boxes if other != box]) and box not in kept:
                kept.append(box)
        if not kept:
            sys.exit(f"supply pin {name} has no shape on {supply_layer}")
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        lines = [f"  PIN {name}\n"]
        if direction:
            lines.append(f"    DIRECTION {direction.group(1)} ;\n")
        lines.append(f"    USE {use.group(1)} ;\n    PORT\n      LAYER {supply_layer} ;\n")
        lines.extend(f"        RECT  {' '.join(microns(value) for value in box)} ;\n" for box in kept)
        lines.append(f"    END\n  END {name}\n")
        return "".join(lines)
    return PIN.sub(rewrite, head)


# PIN CLEARANCE
# The block's own wire along a pin's track is left open for up to two
# plain spacings beyond the pin's inner end, and obstructed from there on.
# No shape of another net fits in that opening: it would need a spacing
# from the pin and another from the obstruction beyond. A wire that ends
# within one spacing needs nothing beyond it, since every net keeps that
# spacing from the pin. One that ends between one and two spacings gets a
# cap one wire wide at two spacings, over empty space, so that the same
# holds. Returns the open part and the cap.
def clearance(pin, piece, die, spacing, width):
    if not (piece[0] <= pin[2] and pin[0] <= piece[2] and piece[1] <= pin[3] and pin[1] <= piece[3]):
        return None, None
    along_x = pin[0] == die[0] or pin[2] == die[2]
    low, high = (0, 2) if along_x else (1, 3)
    side_low, side_high = (1, 3) if along_x else (0, 2)
    if piece[side_low] < pin[side_low] or piece[side_high] > pin[side_high]:
        return None, None
    inward = 1 if pin[low] == die[low] else -1
    end = pin[high] if inward > 0 else pin[low]
    beyond = (piece[high] - end) if inward > 0 else (end - piece[low])
    if beyond <= 0:
        return None, None

    def span(first, last):
        box = list(pin)
        box[low], box[high] = (end + first, end + last) if inward > 0 else (end - last, end - first)
        return tuple(box)

    reach = min(beyond, 2 * spacing)
    opening = span(0, reach)
    part = tuple(max(piece[index], opening[index]) if index < 2 else min(piece[index], opening[index]) for index in range(4))
    cap = span(2 * spacing, 2 * spacing + width) if spacing < beyond <= 2 * spacing else None
    return part, (clip(cap, die) if cap else None)


# OBSTRUCTIONS
# The die less the openings, with the block's metal inside them except
# within a pin's own shape, as few rectangles as a grid of all their
# edges gives, merged along columns or along rows, whichever is fewer.
def decompose(die, openings, blocked, freed, by_columns):
    everything = openings + blocked + freed
    xs = sorted({die[0], die[2]} | {x for box in everything for x in (box[0], box[2])})
    ys = sorted({die[1], die[3]} | {y for box in everything for y in (box[1], box[3])})
    if not by_columns:
        xs, ys = ys, xs
        openings, blocked, freed = ([(box[1], box[0], box[3], box[2]) for box in boxes] for boxes in (openings, blocked, freed))
    covered = [[False] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    for boxes, value in ((openings, True), (blocked, False), (freed, True)):
        for box in boxes:
            for column in range(bisect.bisect_left(xs, box[0]), bisect.bisect_left(xs, box[2])):
                for row in range(bisect.bisect_left(ys, box[1]), bisect.bisect_left(ys, box[3])):
                    covered[column][row] = value
    rects = []
    previous = None
    start = None
    for column in range(len(xs) - 1):
        spans = []
        row = 0
        while row < len(ys) - 1:
            if covered[column][row]:
                row += 1
                continue
            first = row
            while row < len(ys) - 1 and not covered[column][row]:
                row += 1
            spans.append((ys[first], ys[row]))
        if spans != previous:
            if previous:
                rects.extend((xs[start], low, xs[column], high) for low, high in previous)
            previous = spans
            start = column
    if previous:
        rects.extend((xs[start], low, xs[-1], high) for low, high in previous)
    if not by_columns:
        rects = [(box[1], box[0], box[3], box[2]) for box in rects]
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("shapes")
    parser.add_argument("tech_lef")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--reserved", required=True, help="layer whose free tracks stay open")
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins, which holds nothing else")
    parser.add_argument("--notch-pitches", type=int, required=True, help="reach of the opening around each pin")
    args = parser.parse_args()
    layers = routing_layers(args.tech_lef)
    for layer in (args.reserved, args.supply_layer):
        if layer not in layers:
            sys.exit(f"{args.tech_lef}: no routing layer {layer}")
    head, tail, die, used = read_abstract(args.abstract)
    with open(args.def_file) as handle:
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(4096), re.M)
    if not units or int(units.group(1)) != DBU:
        sys.exit(f"{args.def_file}: DEF units are not {DBU} a micron")
    head = supply_pins(head, args.supply_layer)
    shapes = {}
    for pin in PIN.finditer(head):
        for layer, box in pin_ports(pin.group(2)):
            shapes.setdefault(layer, []).append(box)

    # The supply layer gets no obstruction, so every wire on it must be
    # a supply pin's shape.
    special, signal = layer_wires(args.def_file, args.supply_layer)
    if signal:
        sys.exit(f"{args.def_file}: {signal} signal wires on {args.supply_layer}")
    loose = [box for box in special if not inside(box, shapes.get(args.supply_layer, []))]
    if loose:
        sys.exit(f"{args.def_file}: {len(loose)} {args.supply_layer} wires lie outside the supply pins, "
                 f"the first at {' '.join(microns(value) for value in loose[0])}")

    # Every other routing layer in use is closed but for a notch around
    # each of its pins. The notch reaches two pitches, since at one the
    # router's pin access under a trial top stopped at an M4 pin with no
    # access point. Implant layers are left out.
    openings = {}
    for layer in used:
        if layer not in layers or layer == args.supply_layer:
            continue
        grow = args.notch_pitches * layers[layer]["pitch"]
        openings[layer] = [clip((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), die)
                           for box in shapes.get(layer, [])]

    # Each signal pin keeps its own shape, the one that the pin plan draws
    # at the die edge, so that no top wire lands on metal that differs from
    # one layout of the slot to the next. The block's own wire in a notch is
    # obstructed, except next to the pin's inner end, since OpenROAD's pin
    # access found no access point on a pin whose end an obstruction met.
    band = max([min(box[2] - die[0], die[2] - box[0], box[3] - die[1], die[3] - box[1])
                for boxes in openings.values() for box in boxes] or [0])
    metal, reserved_metal = edge_metal(args.shapes, set(openings), die, band, args.reserved)
    freed = {}
    caps = {}
    for pin in PIN.finditer(head):
        for layer, box in pin_ports(pin.group(2)):
            if layer not in openings:
                continue
            freed.setdefault(layer, []).append(box)
            if "spacing" not in layers[layer]:
                sys.exit(f"{args.tech_lef}: layer {layer} has no plain spacing")
            for piece in metal.get(layer, []):
                part, cap = clearance(box, piece, die, layers[layer]["spacing"], layers[layer]["width"])
                if part:
                    freed[layer].append(part)
                if cap:
                    caps.setdefault(layer, []).append(cap)

    # FREE TRACKS
    # A merged obstruction beside a free track is wider than a track, and
    # the kit's spacing table asks 0.072 um from such a shape, more than a
    # corridor of one track and two plain spacings leaves. Every shape of
    # the block on the reserved layer, in the DEF and in the shapes
    # abstract, is first held to one track's wire. The layer is then
    # obstructed by one strip of that width along each track that is not
    # free, which covers all of its metal and asks only the plain spacing.
    # OpenROAD's detailed router took no DESIGNRULEWIDTH on merged
    # obstructions into its search, so the width is drawn, not stated.
    rules = layers[args.reserved]
    if shapes.get(args.reserved):
        sys.exit(f"{args.abstract}: pins on {args.reserved}, which the strips would cover")
    axis, tracks = free_tracks(args.def_file, args.reserved, rules, die)
    if not tracks:
        sys.exit(f"{args.def_file}: {args.reserved} has no free track")
    spacing = spacing_rule(args.tech_lef, args.reserved, rules)
    routed = def_layer_shapes(args.def_file, args.tech_lef, args.reserved, rules)
    check_reserved(routed + [(None, box) for box in reserved_metal], args.reserved, rules, axis, tracks)
    low, high = (0, 2) if axis == "X" else (1, 3)
    half = rules["width"] // 2
    free = set(tracks)
    strips = []
    for track in range(tracks[0] % rules["pitch"], die[high], rules["pitch"]):
        if track in free or track - half < die[low] or track + half > die[high]:
            continue
        if axis == "X":
            strips.append((track - half, die[1], track + half, die[3]))
        else:
            strips.append((die[0], track - half, die[2], track + half))
    corridor = 2 * rules["pitch"] - rules["width"]
    merged = (tracks[1] - tracks[0] if len(tracks) > 1 else 3 * rules["pitch"]) - corridor
    print(f"{args.reserved}: {len(tracks)} free tracks; {len(routed)} shapes in the DEF and {len(reserved_metal)} "
          f"in the shapes abstract, each within one track's wire; {len(strips)} strips of {microns(rules['width'])} um")
    print(f"{args.reserved}: corridor {microns(corridor)} um; a {microns(rules['width'])} um wire needs "
          f"{microns(rules['width'] + 2 * spacing(rules['width']))} um between strips, "
          f"{microns(rules['width'] + 2 * spacing(merged))} um between merged {microns(merged)} um obstructions")

    obstructions = []
    for layer, layer_openings in openings.items():
        if layer == args.reserved:
            obstructions.append((layer, strips))
            continue
        blocked = [box for box in metal.get(layer, []) if any(overlaps(box, opening) for opening in layer_openings)]
        blocked += caps.get(layer, [])
        layer_freed = freed.get(layer, [])
        rects = min(decompose(die, layer_openings, blocked, layer_freed, True),
                    decompose(die, layer_openings, blocked, layer_freed, False), key=len)
        obstructions.append((layer, rects))

    with open(args.out, "w") as lef:
        lef.write(head)
        lef.write("  OBS\n")
        for layer, rects in obstructions:
            lef.write(f"    LAYER {layer} ;\n")
            for box in rects:
                lef.write(f"     RECT  {' '.join(microns(value) for value in box)} ;\n")
        lef.write("  END\n")
        lef.write(tail)


if __name__ == "__main__":
    main()
