# Usage: python3 flow/held_wiring.py STEP --changed NETS [options]
#   layers  --base DEF --edit DEF --tech-lef LEF --report FILE
#   scratch --edit DEF --tech-lef LEF --out DEF
#   splice  --edit DEF --routed DEF --out DEF
#   compare --base DEF --edit DEF --spliced DEF --final DEF --tech-lef LEF --report FILE --figures FILE...
#           [--markers RPT...]
import argparse
import re
import sys
from collections import Counter, defaultdict

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FIRST_HELD = "V5"


# TECHNOLOGY
# Layer order, default widths and the layers of each LEF via
class Tech:
    def __init__(self, lef):
        self.order = []
        self.cuts = set()
        self.width = {}
        self.extension = {}
        self.via_layers = {}
        units = 1000
        layer = via = None
        for line in open(lef):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and words[1] in ("ROUTING", "CUT"):
                self.order.append(layer)
                if words[1] == "CUT":
                    self.cuts.add(layer)
            elif words[0] == "WIDTH" and layer is not None and layer not in self.width and len(words) == 3:
                self.width[layer] = int(round(float(words[1]) * units))
            elif words[0] == "WIREEXTENSION" and layer is not None:
                self.extension[layer] = int(round(float(words[1]) * units))
            elif words[0] == "END" and layer is not None and words[1:] == [layer]:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                self.via_layers[via] = []
            elif words[0] == "LAYER" and via is not None:
                self.via_layers[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and via is not None and words[1:] == [via]:
                via = None
        self.rank = {name: index for index, name in enumerate(self.order)}

    def add_def_vias(self, vias):
        for name, layers in vias.items():
            self.via_layers[name] = layers

    def held(self, layer):
        return self.rank[layer] >= self.rank[FIRST_HELD]

    def cut(self, via):
        cuts = [layer for layer in self.via_layers[via] if layer in self.cuts]
        if len(cuts) != 1:
            sys.exit(f"via {via} has no single cut layer")
        return cuts[0]

    def bottom(self, via):
        metals = [layer for layer in self.via_layers[via] if layer in self.rank and layer not in self.cuts]
        return min(metals, key=self.rank.get)


# DEF
# The file as text: everything before NETS, the entries of NETS in order
# (each its exact lines), and the rest.
class Def:
    def __init__(self, path):
        lines = open(path).read().split("\n")
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
        self.head = lines[:start]
        self.count_line = lines[start]
        self.tail = lines[end:]
        self.entries = {}
        entry = []
        for line in lines[start + 1:end]:
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                if name in self.entries:
                    sys.exit(f"{path}: net {name} twice")
                self.entries[name] = "\n".join(entry)
                entry = []
        if entry:
            sys.exit(f"{path}: unterminated net {entry[0].split()[1]}")
        self.path = path

    def section(self, keyword):
        lines = self.head + self.tail
        start = next((i for i, line in enumerate(lines) if line.startswith(keyword + " ")), None)
        if start is None:
            return []
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + keyword))
        return lines[start:end + 1]

    def vias(self):
        vias = {}
        for line in self.section("VIAS")[1:-1]:
            words = line.split()
            if "+ LAYERS" in line:
                at = words.index("LAYERS")
                vias[words[1]] = words[at + 1:at + 4]
            else:
                vias[words[1]] = sorted(set(words[i + 1] for i, word in enumerate(words) if word == "RECT"))
        return vias

    def rule_spacing(self):
        spacing = defaultdict(dict)
        rule = None
        for line in self.section("NONDEFAULTRULES")[1:-1]:
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
            elif words[:2] == ["+", "LAYER"] and "SPACING" in words:
                spacing[rule][words[2]] = int(words[words.index("SPACING") + 1])
        return spacing

    def nondefault_rules(self):
        rules = defaultdict(dict)
        rule = None
        for line in self.section("NONDEFAULTRULES")[1:-1]:
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
            elif words[:2] == ["+", "LAYER"]:
                width = int(words[words.index("WIDTH") + 1])
                extension = int(words[words.index("WIREEXT") + 1]) if "WIREEXT" in words else width // 2
                rules[rule][words[2]] = (width, extension)
        return rules


# NET ENTRIES
# An entry splits into its header (name, connections and properties) and
# its wiring blocks, each from a wiring keyword to the next '+' or the end.
def split_entry(text):
    tokens = text.replace(";", " ; ").split()
    header = []
    wiring = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING:
            end = index + 2
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            wiring.append(tokens[index + 1:end])
            index = end
        else:
            header.append(token)
            index += 1
    return header, wiring


def header_text(text):
    """The entry's lines before its wiring, without the closing semicolon."""
    kept = []
    for line in text.split("\n"):
        words = line.split()
        if len(words) >= 2 and words[0] == "+" and words[1] in WIRING:
            break
        kept.append(line)
    joined = "\n".join(kept).rstrip()
    if joined.endswith(";"):
        joined = joined[:-1].rstrip()
    return joined


def wiring_lines(text):
    lines = text.split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] == "+" and words[1] in WIRING:
            return lines[index:]
    return []


def net_rule(header):
    return header[header.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in header else None


# SHAPES
# Each wiring block becomes wires (centre line, width and the extension at
# each end), vias at a point and patches as absolute rectangles. A virtual
# step only moves the current point.
def shapes(wiring, tech, rule):
    found = []
    for block in wiring:
        tokens = list(block[1:])
        layer = None
        taper = False
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW" or layer is None:
                if token == "NEW":
                    index += 1
                layer = tokens[index]
                index += 1
                taper = False
                point = None
                while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    taper = True
                    index += 1 if tokens[index] == "TAPER" else 2
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if rule is not None and not taper and layer in rule:
                    width, default_extension = rule[layer]
                else:
                    width = tech.width[layer]
                    default_extension = tech.extension.get(layer, width // 2)
                if extension is None:
                    extension = default_extension
                if point is not None:
                    found.append(("wire", layer, point[0], point[1], point[2], x, y, extension, width))
                point = (x, y, extension)
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y, point[2])
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                found.append(("rect", layer, point[0] + values[0], point[1] + values[1],
                              point[0] + values[2], point[1] + values[3]))
                index += 7
            elif token == "MASK":
                index += 2
            else:
                orient = None
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                found.append(("via", token, point[0], point[1], orient))
                index += 2 if orient else 1
    return found


def wire_box(shape):
    _, layer, x1, y1, e1, x2, y2, e2, width = shape
    half = width // 2
    if y1 == y2:
        (left, left_extension), (right, right_extension) = sorted([(x1, e1), (x2, e2)])
        return (left - left_extension, y1 - half, right + right_extension, y1 + half)
    if x1 == x2:
        (low, low_extension), (high, high_extension) = sorted([(y1, e1), (y2, e2)])
        return (x1 - half, low - low_extension, x1 + half, high + high_extension)
    sys.exit(f"diagonal wire on {layer} at ({x1} {y1}) ({x2} {y2})")


def by_layer(found, tech):
    """Wire length in um, vias and patches, by layer."""
    length = Counter()
    vias = Counter()
    patches = Counter()
    for shape in found:
        if shape[0] == "wire":
            length[shape[1]] += (abs(shape[5] - shape[2]) + abs(shape[6] - shape[3])) / 1000.0
        elif shape[0] == "via":
            vias[tech.cut(shape[1])] += 1
        elif shape[0] == "rect":
            patches[shape[1]] += 1
    return length, vias, patches


def held_layers(found, tech):
    layers = set()
    for shape in found:
        if shape[0] in ("wire", "rect") and tech.held(shape[1]):
            layers.add(shape[1])
        elif shape[0] == "via" and any(tech.held(layer) for layer in tech.via_layers[shape[1]]):
            layers.add(tech.cut(shape[1]))
    return sorted(layers, key=tech.rank.get)


def held_shapes(found, tech):
    """The shapes of a net that touch V5 and above, in a form to compare."""
    kept = []
    for shape in found:
        if shape[0] in ("wire", "rect") and tech.held(shape[1]):
            kept.append(shape)
        elif shape[0] == "via" and any(tech.held(layer) for layer in tech.via_layers[shape[1]]):
            kept.append(shape)
    return Counter(kept)


def read_changed(path, nets):
    changed = []
    for line in open(path):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if name not in nets:
            escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
            if escaped not in nets:
                sys.exit(f"changed net {name} is not in the edit's DEF")
            name = escaped
        if name not in changed:
            changed.append(name)
    if not changed:
        sys.exit(f"{path} names no net")
    return changed


def load(arguments, *names):
    tech = Tech(arguments.tech_lef) if getattr(arguments, "tech_lef", None) else None
    loaded = [Def(getattr(arguments, name)) for name in names]
    if tech is not None:
        for layout in loaded:
            tech.add_def_vias(layout.vias())
    return tech, loaded


def layer_table(rows, tech):
    layers = sorted({layer for _, counts in rows for layer in counts}, key=tech.rank.get)
    lines = []
    for name, counts in rows:
        cells = []
        for layer in layers:
            if layer in counts:
                value = counts[layer]
                cells.append(f"{layer} {value:.3f}" if isinstance(value, float) else f"{layer} {value}")
        lines.append(f"  {name:<44} {', '.join(cells) if cells else 'none'}")
    return lines


def net_layers(layout, name, tech, rules):
    if name not in layout.entries:
        return None
    header, wiring = split_entry(layout.entries[name])
    rule = rules.get(net_rule(header))
    return shapes(wiring, tech, rule)


# LAYERS OF THE CHANGED NETS
def step_layers(arguments):
    tech, (base, edit) = load(arguments, "base", "edit")
    changed = read_changed(arguments.changed, edit.entries)
    base_rules = base.nondefault_rules()
    edit_rules = edit.nondefault_rules()
    report = []
    report.append(f"Changed nets: {len(changed)} in {arguments.changed}")
    report.append("")
    faults = []
    for title, layout, rules in (("release 1.3 base", base, base_rules), ("edit input", edit, edit_rules)):
        report.append(f"Wiring of the changed nets in the {title} ({layout.path}): wire um, vias by cut layer")
        for name in changed:
            found = net_layers(layout, name, tech, rules)
            if found is None:
                report.append(f"  {name:<44} not in this layout")
                continue
            length, vias, patches = by_layer(found, tech)
            counts = {layer: round(value, 3) for layer, value in length.items()}
            counts.update(vias)
            report.extend(layer_table([(name, counts)], tech))
            held = held_layers(found, tech)
            if held and layout is base:
                faults.append(f"{name} has base wiring on {' '.join(held)}")
        report.append("")
    if faults:
        report.append("FAIL: changed nets with wiring on V5 or above, which the held layers must keep:")
        report.extend(f"  {fault}" for fault in faults)
    else:
        report.append("Every changed net lies on M1 to M5 in the base.")
    report.append("")

    # Nets whose pins changed must all be in the list, or they would be
    # held without the wiring that they need, and every other net must be
    # the base's, line for line.
    unlisted = []
    for name, text in edit.entries.items():
        if name in changed:
            continue
        pins = Counter(connections(split_entry(text)[0]))
        if name not in base.entries:
            unlisted.append(f"{name} is new")
        elif pins != Counter(connections(split_entry(base.entries[name])[0])):
            unlisted.append(f"{name} has other pins than in the base")
        elif text != base.entries[name]:
            unlisted.append(f"{name} differs from the base in its text")
    removed = [name for name in base.entries if name not in edit.entries]
    same = [name for name in changed if name in base.entries and Counter(connections(split_entry(edit.entries[name])[0]))
            == Counter(connections(split_entry(base.entries[name])[0]))]
    report.append(f"Nets of the base that the edit removed: {len(removed)} {' '.join(removed[:20])}")
    report.append(f"Changed nets whose pins are those of the base: {len(same)} {' '.join(same[:20])}")
    if unlisted:
        report.append("FAIL: nets that differ from the base but are not in the list:")
        report.extend(f"  {entry}" for entry in unlisted[:50])
    report.append("")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(report))
    if faults:
        sys.exit(f"{len(faults)} changed nets reach V5 or above: {', '.join(fault.split()[0] for fault in faults)}")
    if unlisted:
        sys.exit(f"{len(unlisted)} nets differ from the base but are not in {arguments.changed}")


# SCRATCH DEF
# Every unchanged net becomes a special net with the same shapes: wires at
# their width with the extension written into the end points (special
# wires end flush), vias, and patches as rectangles. The changed nets stay
# in NETS without wiring.
def special_entry(text, tech, rules):
    header, wiring = split_entry(text)
    rule = rules.get(net_rule(header))
    # A special net takes no rule; its shapes already have the rule's widths.
    lines = [re.sub(r" \+ NONDEFAULTRULE \S+", "", header_text(text))]
    paths = []
    rects = []
    for shape in shapes(wiring, tech, rule):
        if shape[0] == "wire":
            box = wire_box(shape)
            layer, width = shape[1], shape[8]
            if box[3] - box[1] == width:
                middle = (box[1] + box[3]) // 2
                paths.append(f"{layer} {width} ( {box[0]} {middle} ) ( {box[2]} {middle} )")
            else:
                middle = (box[0] + box[2]) // 2
                paths.append(f"{layer} {width} ( {middle} {box[1]} ) ( {middle} {box[3]} )")
        elif shape[0] == "via":
            bottom = tech.bottom(shape[1])
            orient = f" {shape[4]}" if shape[4] else ""
            paths.append(f"{bottom} 0 ( {shape[2]} {shape[3]} ) {shape[1]}{orient}")
        elif shape[0] == "rect":
            rects.append(f"+ RECT {shape[1]} ( {shape[2]} {shape[3]} ) ( {shape[4]} {shape[5]} )")
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    for rect in rects:
        lines.append("      " + rect)
    lines.append("      ;")
    return "\n".join(lines)


def step_scratch(arguments):
    tech, (edit,) = load(arguments, "edit")
    changed = read_changed(arguments.changed, edit.entries)
    rules = edit.nondefault_rules()
    held = [name for name in edit.entries if name not in changed]
    special = edit.section("SPECIALNETS")
    if not special:
        sys.exit(f"{edit.path} has no SPECIALNETS")
    count = int(special[0].split()[1])
    out = []
    for line in edit.head:
        if line.startswith("SPECIALNETS "):
            break
        out.append(line)

    out.append(f"SPECIALNETS {count + len(held)} ;")
    out.extend(special[1:-1])
    for name in held:
        out.append(special_entry(edit.entries[name], tech, rules))
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(changed)} ;")
    for name in changed:
        out.append(header_text(edit.entries[name]) + " ;")
    out.extend(edit.tail)
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(out))
    print(f"wrote {arguments.out}: {len(held)} nets held as special wiring, {len(changed)} to route")


# SPLICE
# Only the changed nets' wiring comes from the scratch result; every other
# line of the edit's DEF is copied as it is.
def step_splice(arguments):
    edit = Def(arguments.edit)
    routed = Def(arguments.routed)
    changed = read_changed(arguments.changed, edit.entries)
    faults = []
    out = edit.head + [edit.count_line]
    for name, text in edit.entries.items():
        if name not in changed:
            out.append(text)
            continue
        if name not in routed.entries:
            faults.append(f"{name} is not in the scratch result")
            continue
        edit_header, _ = split_entry(text)
        routed_header, routed_wiring = split_entry(routed.entries[name])
        if Counter(connections(edit_header)) != Counter(connections(routed_header)):
            faults.append(f"{name} has other connections in the scratch result")
        # An unrouted net goes in without wiring, so that the comparison
        # reports it with the router's figures.
        if not routed_wiring:
            out.append(header_text(text) + " ;")
            if len(connections(edit_header)) >= 2:
                print(f"splice: {name} has no wiring in the scratch result")
            continue
        out.append(header_text(text) + "\n" + "\n".join(wiring_lines(routed.entries[name])))
    out.extend(edit.tail)
    if faults:
        sys.exit("splice: " + "; ".join(faults))
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(out))
    print(f"wrote {arguments.out}: wiring of {len(changed)} nets from {arguments.routed}")


def connections(header):
    found = []
    index = 0
    while index < len(header):
        if header[index] == "(":
            close = header.index(")", index)
            found.append(tuple(word for word in header[index + 1:close] if word not in ("+", "SYNTHESIZED")))
            index = close + 1
        elif header[index] == "+":
            break
        else:
            index += 1
    return found


# COMPARISON
def rule_shapes(layout, names, tech):
    """Wire boxes of the nets with a spacing rule: (layer, box, net, spacing)."""
    rules = layout.nondefault_rules()
    spacing = layout.rule_spacing()
    found = []
    for name in names:
        header, wiring = split_entry(layout.entries[name])
        rule = net_rule(header)
        if rule is None:
            continue
        for shape in shapes(wiring, tech, rules[rule]):
            if shape[0] == "wire" and shape[1] in spacing[rule]:
                found.append((shape[1], wire_box(shape), name, spacing[rule][shape[1]]))
    return found


def step_compare(arguments):
    tech, (base, edit, spliced, final) = load(arguments, "base", "edit", "spliced", "final")
    changed = read_changed(arguments.changed, edit.entries)
    faults = []
    report = []

    # Unchanged nets, text for text
    unchanged = [name for name in edit.entries if name not in changed]
    differ = [name for name in unchanged if final.entries.get(name) != edit.entries[name]]
    missing = [name for name in final.entries if name not in edit.entries]
    report.append(f"NETS entries: {len(unchanged) - len(differ)} nets unchanged, {len(changed)} changed"
                  f" ({len(differ)} unchanged nets differ from the edit's DEF, {len(missing)} nets added)")
    for name in differ[:20]:
        faults.append(f"unchanged net {name} differs from the edit's DEF")
    for name in missing[:20]:
        faults.append(f"net {name} is not in the edit's DEF")
    as_spliced = sum(1 for name in changed if final.entries.get(name) == spliced.entries.get(name))
    report.append(f"Changed nets written as spliced: {as_spliced} of {len(changed)}")
    if final.head != edit.head or final.tail != edit.tail:
        faults.append("sections outside NETS differ from the edit's DEF")
    else:
        report.append("Sections outside NETS (components, pins, special nets, vias): equal to the edit's DEF")

    # Held layers against the base
    base_rules = base.nondefault_rules()
    final_rules = final.nondefault_rules()
    base_held = Counter()
    final_held = Counter()
    for name, text in base.entries.items():
        for shape, count in held_shapes(net_layers(base, name, tech, base_rules), tech).items():
            base_held[(name,) + shape] += count
    for name, text in final.entries.items():
        for shape, count in held_shapes(net_layers(final, name, tech, final_rules), tech).items():
            final_held[(name,) + shape] += count
    lost = base_held - final_held
    gained = final_held - base_held
    special_equal = base.section("SPECIALNETS") == final.section("SPECIALNETS")
    report.append(f"Shapes of nets on V5 to M9: {sum(base_held.values())} in the base, {sum(final_held.values())} in 9_r131,"
                  f" {sum(lost.values())} lost, {sum(gained.values())} added; special nets"
                  f" {'equal' if special_equal else 'DIFFER'}")
    for shape in list(lost)[:10]:
        faults.append(f"held shape lost: {' '.join(map(str, shape))}")
    for shape in list(gained)[:10]:
        faults.append(f"held shape added: {' '.join(map(str, shape))}")
    if not special_equal:
        faults.append("special nets differ from the base")
    report.append("")

    # Changed nets before and after
    report.append("Changed nets, wire um and vias by layer: release 1.3 base, then 9_r131")
    for name in changed:
        rows = []
        for title, layout, rules in (("base", base, base_rules), ("9_r131", final, final_rules)):
            found = net_layers(layout, name, tech, rules)
            if found is None:
                rows.append((f"{name} ({title})", {}))
                continue
            length, vias, _ = by_layer(found, tech)
            counts = {layer: round(value, 3) for layer, value in length.items()}
            counts.update(vias)
            rows.append((f"{name} ({title})", counts))
            if layout is final:
                if not found and len(connections(split_entry(final.entries[name])[0])) >= 2:
                    faults.append(f"changed net {name} has no wiring")
                high = held_layers(found, tech)
                if high:
                    faults.append(f"changed net {name} is routed on {' '.join(high)}")
        report.extend(layer_table(rows, tech))
    total_before = Counter()
    total_after = Counter()
    for name in changed:
        for total, layout, rules in ((total_before, base, base_rules), (total_after, final, final_rules)):
            found = net_layers(layout, name, tech, rules)
            if found:
                total.update(by_layer(found, tech)[0])
    report.extend(layer_table([("all changed nets (base)", {k: round(v, 3) for k, v in total_before.items()}),
                               ("all changed nets (9_r131)", {k: round(v, 3) for k, v in total_after.items()})], tech))
    report.append(f"Total wire: {sum(total_before.values()):.3f} um in the base, {sum(total_after.values()):.3f} um in 9_r131")
    report.append("")

    # Spacing rule of the held clock trunks
    # The scratch session sees the trunks as special wiring without their
    # rule, so the router keeps only the default spacing from them. Wires
    # closer than the rule are listed here, not failed, since no layout
    # rule is broken.
    trunks = defaultdict(list)
    for layer, box, name, space in rule_shapes(final, [name for name in final.entries if name not in changed], tech):
        trunks[layer].append((box, name, space))
    close = []
    for name in changed:
        header, wiring = split_entry(final.entries[name])
        for shape in shapes(wiring, tech, final_rules.get(net_rule(header))):
            if shape[0] != "wire":
                continue
            box = wire_box(shape)
            for other, trunk, space in trunks.get(shape[1], []):
                apart = (max(0, other[0] - box[2], box[0] - other[2]) ** 2 + max(0, other[1] - box[3], box[1] - other[3]) ** 2) ** 0.5
                if apart < space:
                    close.append(f"{name} on {shape[1]} {apart:.0f} from {trunk}")
    report.append(f"Changed nets' wires closer to a net with a spacing rule than that rule: {len(close)}"
                  f" ({sum(len(boxes) for boxes in trunks.values())} wires of such nets)")
    for entry in close[:20]:
        report.append(f"  {entry}")
    report.append("")

    # Router figures
    figures = {}
    for path in arguments.figures:
        for line in open(path):
            words = line.split()
            if len(words) >= 2:
                figures[words[0]] = " ".join(words[1:])
    for key in ("threads", "nets_routed", "nets_one_pin", "nets_unrouted", "drc", "drc_whole_layout", "antennas",
                "opens_changed", "route_seconds", "write_seconds"):
        if key not in figures:
            faults.append(f"no {key} in {' '.join(arguments.figures)}")
    labels = (("nets_routed", "changed nets routed"),
              ("nets_one_pin", "changed nets with one pin, no wire"),
              ("nets_unrouted", "changed nets left unrouted"),
              ("drc", "violations after the scratch route"),
              ("drc_whole_layout", "violations in the whole spliced layout"),
              ("antennas", "antenna violations on changed nets"),
              ("opens_changed", "changed nets with wiring faults"),
              ("dont_touch_restored", "dont_touch set again"),
              ("threads", "threads"),
              ("route_seconds", "scratch session, s"),
              ("detailed_route_seconds", "of which detailed route, s"),
              ("write_seconds", "writing session, s"))
    report.append("Router")
    for key, label in labels:
        report.append(f"  {label:<42} {figures.get(key, 'missing')}")
    if figures.get("drc", "1") != "0":
        faults.append(f"{figures.get('drc')} router violations")
    if figures.get("drc_whole_layout", "1") != "0":
        faults.append(f"{figures.get('drc_whole_layout')} rule violations in the spliced layout")
    if figures.get("antennas", "1") != "0":
        faults.append(f"{figures.get('antennas')} antenna violations on changed nets")
    if not figures.get("opens_changed", "1").startswith("0"):
        faults.append(f"wiring faults on changed nets: {figures.get('opens_changed')}")
    if not figures.get("nets_unrouted", "1").startswith("0"):
        faults.append(f"changed nets left unrouted: {figures.get('nets_unrouted')}")
    routed = int(figures.get("nets_routed", "0")) + int(figures.get("nets_one_pin", "0"))
    if routed != len(changed):
        faults.append(f"{routed} changed nets routed or with one pin, of {len(changed)}")
    for path in arguments.markers or []:
        nets = Counter()
        try:
            text = open(path).read()
        except FileNotFoundError:
            continue
        for sources in re.findall(r"srcs: (.*)", text):
            nets.update(re.findall(r"net:(\S+)", sources))
        if nets:
            report.append(f"Nets of the markers in {path}:")
            report.extend(f"  {name:<44} {count}{' (changed)' if name in changed else ''}"
                          for name, count in nets.most_common(30))
    report.append("")
    report.append("FAIL: " + "; ".join(faults) if faults else "PASS")

    with open(arguments.report, "a") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(report))
    if faults:
        sys.exit(f"metal route: {len(faults)} faults")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["layers", "scratch", "splice", "compare"])
    parser.add_argument("--changed", required=True)
    for option in ("base", "edit", "routed", "spliced", "final", "tech-lef", "out", "report"):
        parser.add_argument(f"--{option}")
    parser.add_argument("--figures", nargs="+")
    parser.add_argument("--markers", nargs="*")
    arguments = parser.parse_args()
    {"layers": step_layers, "scratch": step_scratch, "splice": step_splice, "compare": step_compare}[arguments.step](arguments)


if __name__ == "__main__":
    main()
