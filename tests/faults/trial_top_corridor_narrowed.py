# Deliberate test fault: the free M7 corridor nearest the middle of the block narrowed from the west by half a spacing in a LEF view (release 1.0's unless named), so a top wire on its track misses the spacing.
import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/views/orne_vmu.lef"
NARROWER = 0.016

with open(LEF) as handle:
    text = handle.read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
obstructions = re.search(r"^    LAYER M7\b[^\n]*\n((?:\s+RECT [^\n]*\n)+)", text[text.index("\n  OBS\n"):], re.M)
if not size or not obstructions:
    sys.exit(f"no size or no M7 obstruction in {LEF}")
middle = float(size.group(1)) / 2
rects = sorted((tuple(float(value) for value in line.split()[1:5]), line)
               for line in obstructions.group(1).splitlines())
gaps = [(left, right) for left, right in zip(rects, rects[1:]) if right[0][0] - left[0][2] > 0.09]
if not gaps:
    sys.exit(f"no free M7 corridor in {LEF}")
(box, line), right = min(gaps, key=lambda gap: abs((gap[0][0][2] + gap[1][0][0]) / 2 - middle))
width = right[0][0] - box[2]
track = (box[2] + right[0][0]) / 2
wider = line.replace(f" {box[2]:g} " if f" {box[2]:g} " in line else f" {box[2]} ", f" {box[2] + NARROWER:.3f} ", 1)
if wider == line:
    sys.exit(f"cannot move the edge of '{line.strip()}'")
start = text.index("\n  OBS\n")
text = text[:start] + text[start:].replace(line + "\n", wider + "\n", 1)

with open(LEF, "w") as handle:
    handle.write(text)
print(f"M7 corridor of the track at {track:.3f} um narrowed from {width:.3f} to {width - NARROWER:.3f} um in {LEF}")
