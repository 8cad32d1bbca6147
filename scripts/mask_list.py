# Usage: klayout -b -r scripts/mask_list.py -rd old=GDS -rd new=GDS -rd top=NAME
#   -rd layer_names=LYP -rd allowed="M1 V1 ..." -rd out=FILE
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya


# LAYER NAMES
# The platform's layer properties name each GDS layer and datatype, such
# as "20 / 0 M2 drawing".
def read_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        found = re.match(r"^(\d+)/(\d+)", source)
        if found:
            words = name.split()
            label = " ".join(words[3:]) if len(words) > 3 and words[1] == "/" else name
            names[(int(found.group(1)), int(found.group(2)))] = label
    return names


def read_layout(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"no cell {top} in {path}")
    return layout, cell


# Labels are not polygons and stay out of the XOR. Those of the cells
# come with the cells, so only the top cell's own labels are compared.
def top_labels(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return set()
    found = set()
    for shape in cell.shapes(index).each(pya.Shapes.STexts):
        text = shape.text
        found.add((text.string, text.x, text.y))
    return found


names = read_names(layer_names)
allowed_layers = set(allowed.split())
old_layout, old_top = read_layout(old)
new_layout, new_top = read_layout(new)
if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
    sys.exit(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")

# XOR BY LAYER
# Each layer and datatype of either file, flattened under the top cell.
# Hierarchical regions keep the cells' shapes in the cells, so the
# unchanged cell library costs little.
keys = set()
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

store = pya.DeepShapeStore()
rows = []
faults = []
for layer, datatype in sorted(keys):
    regions = []
    for layout, cell in ((old_layout, old_top), (new_layout, new_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(cell.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    labels = top_labels(old_layout, old_top, layer, datatype) ^ top_labels(new_layout, new_top, layer, datatype)
    if difference.is_empty() and not labels:
        continue
    flat = difference.dup()
    flat.flatten()
    area = flat.area() * old_layout.dbu * old_layout.dbu
    name = names.get((layer, datatype), "unnamed")
    mask = name.split()[0] if name != "unnamed" else name
    held = mask not in allowed_layers
    rows.append((layer, datatype, name, area, flat.count() + len(labels), held))
    if held:
        faults.append(f"{layer}/{datatype} ({name})")

lines = [f"Mask list: {new} against {old}, layer XOR under {top}", ""]
lines.append(f"{'layer':>8}  {'name':<16} {'XOR area um2':>14} {'shapes':>8}  status")
for layer, datatype, name, area, count, held in rows:
    lines.append(f"{layer:>4}/{datatype:<3}  {name:<16} {area:14.4f} {count:8d}  {'HELD LAYER CHANGED' if held else 'changed'}")
if not rows:
    lines.append("  no layer differs")
lines.append("")
lines.append("Shapes are the polygons of the XOR and the top cell's labels that differ.")
masks = sorted({name.split()[0] for _, _, name, _, _, _ in rows})
lines.append(f"Masks that differ: {' '.join(masks) if masks else 'none'}")
if faults:
    lines.append(f"FAIL: layers outside {' '.join(sorted(allowed_layers))} differ: {', '.join(faults)}")
else:
    lines.append("PASS")
with open(out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
if faults:
    sys.exit(1)
