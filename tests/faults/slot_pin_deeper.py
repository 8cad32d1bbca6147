# Deliberate test fault: pin req_valid of an implementation's LEF view (build/BUILD) reaches twice as deep into the block as before, its centre along the west edge kept.
import os
import re
import subprocess
import sys

PIN = "req_valid"
BUILD = sys.argv[1]
LEF = f"build/{BUILD}/views/orne_vmu.lef"

# With --as-built the LEF that make signoff made before sign-off is used as
# it is, since make would reach the stage keys in a copy of the build.
if sys.argv[2:] != ["--as-built"]:
    subprocess.run(["make", "--no-print-directory", f"check-layout-views-{BUILD}"], check=True, stdout=subprocess.DEVNULL)
with open(LEF) as handle:
    text = handle.read()

block = re.search(rf"^  PIN {PIN}\n.*?^  END {PIN}\n", text, re.M | re.S)
if not block:
    sys.exit(f"no pin {PIN} in {LEF}")
shape = re.search(r"RECT\s+0 (\S+) (\S+) (\S+) ;", block.group(0))
if not shape:
    sys.exit(f"pin {PIN} has no shape on the west edge in {LEF}")
low, depth, high = shape.groups()
deeper = f"{2 * float(depth):.3f}"
pin = block.group(0).replace(shape.group(0), f"RECT  0 {low} {deeper} {high} ;", 1)
text = text[:block.start()] + pin + text[block.end():]

with open(LEF + ".fault", "w") as handle:
    handle.write(text)
os.replace(LEF + ".fault", LEF)
print(f"pin {PIN} reaches {deeper} um into the block in {LEF}, {depth} um before")
