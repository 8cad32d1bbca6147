# Deliberate test fault: the notch around pin req_valid closed by obstructions on its layer to half a spacing from the pin's sides and end in a LEF view (release 1.0's unless named).
import re
import sys

LEF = sys.argv[1] if len(sys.argv) > 1 else "build/views/orne_vmu.lef"
PIN = "req_valid"
NOTCH = 0.096
GAP = 0.012

with open(LEF) as handle:
    text = handle.read()
pin = re.search(rf"^  PIN {PIN}\n.*?LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M | re.S)
if not pin:
    sys.exit(f"no pin {PIN} in {LEF}")
layer = pin.group(1)
x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
if x0 != 0:
    sys.exit(f"pin {PIN} is not on the west edge of {LEF}")
closed = [(0, y0 - NOTCH, x1 + NOTCH, y0 - GAP), (0, y1 + GAP, x1 + NOTCH, y1 + NOTCH),
          (x1 + GAP, y0 - GAP, x1 + NOTCH, y1 + GAP)]
start = text.index("\n  OBS\n")
heading = re.search(rf"^    LAYER {layer} ;\n", text[start:], re.M)
if not heading:
    sys.exit(f"no {layer} obstruction in {LEF}")
at = start + heading.end()
added = "".join(f"     RECT  {' '.join(f'{value:.3f}' for value in box)} ;\n" for box in closed)
text = text[:at] + added + text[at:]

with open(LEF, "w") as handle:
    handle.write(text)
print(f"notch of pin {PIN} on {layer} closed to {GAP:.3f} um from its sides and end in {LEF}")
