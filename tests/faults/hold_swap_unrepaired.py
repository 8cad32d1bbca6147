# Deliberate test fault: every logic cell off the clock tree of a final-stage DEF becomes its SLVT twin, as a threshold swap with no hold repair after it would leave it.
import os
import re
import sys

KEPT = ("ICG", "TAP", "FILLER", "DECAP", "TIE")

layout = sys.argv[1]
with open(layout) as handle:
    text = handle.read()

# Tree buffers are named clkbuf_ and clock gates ICG, and both keep their
# thresholds so that the clock arrival stays as built.
start = text.index("\nCOMPONENTS ")
finish = text.index("\nEND COMPONENTS", start)
swapped = 0


def swap(match):
    global swapped
    if match.group(2).startswith("clk") or match.group(3).startswith(KEPT):
        return match.group(0)
    swapped += 1
    return f"{match.group(1)}_ASAP7_75t_SL "


section = re.sub(r"(?m)^(    - (\S+) (\w+))_ASAP7_75t_(?:R|L) ", swap, text[start:finish])
if not swapped:
    sys.exit(f"no RVT or LVT logic cell in {layout}")
text = text[:start] + section + text[finish:]

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"{swapped} logic cells swapped to SLVT in {layout}")
