# Usage: klayout -zz -r flow/gds_merge.py -rd def_file=DEF -rd out=GDS -rd top=NAME
#   -rd tech_file=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd allow_empty=REGEX
import re
import sys

import pya

# TECHNOLOGY
# The platform's layer map, with the LEFs named by their full paths: the
# .lyt names the technology LEF relative to the DEF's folder, and a DEF
# read from any other folder would silently lose its vias. The cell LEFs
# give each cell its size, without which a flipped row is misplaced.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# LAYOUT
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# Cells stay instances: their outlines from the DEF are emptied and filled
# from the cell libraries. Vias keep the geometry that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)

# Only the cells that the design uses, under one top cell
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"empty cell {cell.name}: allowed, no layout in the kit")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} faults, no GDS written")

# Without the write time in its header the GDS of an unchanged layout keeps
# its hash from one build to the next.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells")
