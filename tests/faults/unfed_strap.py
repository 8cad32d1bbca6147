# Deliberate test fault: the feed points of one VDD strap under its bump are dropped from the sources (release 1.0's, or the file given).
import os
import re
import sys

SOURCES = sys.argv[1] if len(sys.argv) > 1 else "signoff/orne_vmu.power.toml"
PAD = 16.0                           # um, as the bump check reads it

with open(SOURCES) as handle:
    lines = handle.readlines()

# The strap of the first VDD point, within the pad of that point's bump
point = re.compile(r'^\s*\["M9", (-?[\d.]+), (-?[\d.]+)\],?\s*$')
start = next(index for index, line in enumerate(lines) if line.startswith("sources.VDD"))
first = point.match(lines[start + 1])
if not first:
    sys.exit(f"{SOURCES}: no VDD point after {lines[start].strip()}")
strap_x, bump_y = float(first.group(1)), float(first.group(2))
kept = []
dropped = 0
net = None
for line in lines:
    if line.startswith("sources."):
        net = line.split("=")[0].strip()
    found = point.match(line)
    if net == "sources.VDD" and found and float(found.group(1)) == strap_x and abs(float(found.group(2)) - bump_y) <= PAD:
        dropped += 1
        continue
    kept.append(line)

with open(SOURCES + ".fault", "w") as handle:
    handle.writelines(kept)
os.replace(SOURCES + ".fault", SOURCES)
print(f"dropped {dropped} VDD feed points on the M9 strap at x {strap_x:.3f} um from {SOURCES}")
