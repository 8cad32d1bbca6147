# Deliberate test fault: one M7 shape is added to the release 1.3.1 GDS, on a mask that the metal-only change holds.
import os
import sys

import klayout.db as db

GDS = "build/r131/pnr/9_r131.gds"
TOP = "orne_vmu"
M7 = (70, 0)

layout = db.Layout()
layout.read(GDS)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"no cell {TOP} in {GDS}")

# One track-wide strip of 2 um near the die's centre
box = top.bbox()
x = (box.left + box.right) // 2
y = (box.bottom + box.top) // 2
width = int(round(0.032 / layout.dbu))
length = int(round(2.0 / layout.dbu))
top.shapes(layout.layer(*M7)).insert(db.Box(x, y, x + length, y + width))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(GDS + ".fault.gds", options)
os.replace(GDS + ".fault.gds", GDS)
print(f"added an M7 box of 2 x 0.032 um at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um to {GDS}")
