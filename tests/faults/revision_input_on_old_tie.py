# Deliberate test fault: a metal change moves a REVISION bit from its tie-low to its tie-high cell, but of the two gate inputs on the bit (an AO32 used as an AO22) only the first moves, and the other stays on the old tie-low.
import os
import re
import subprocess
import sys

BIT = int(sys.argv[1]) if len(sys.argv) > 1 else 2
PREFIX = f"u_regs.u_revision[{BIT}].u_bit"
VALUE = f"{PREFIX}.value"


def escaped(name):
    return name.replace("[", r"\[").replace("]", r"\]")


final = subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                       check=True, capture_output=True, text=True).stdout.strip()
netlist = f"{final}.v"
layout = f"{final}.def"

# NETLIST
# The bit reads 0 as built, so its value net is on the tie-low cell.
with open(netlist) as handle:
    text = handle.read()
high = re.search(r"\\" + re.escape(f"{PREFIX}.u_tie_high") + r"\s+\(\.H\((\S+)\s*\)\)", text)
low = re.search(r"\\" + re.escape(f"{PREFIX}.u_tie_low") + r"\s+\(\.L\(\\" + re.escape(VALUE) + r" \)\)", text)
if not high or not low:
    sys.exit(f"{netlist}: bit {BIT} is not on its tie-low cell with a net on its tie-high cell")
high_net = high.group(1).lstrip("\\")
connection = re.compile(r"(\.(\w+)\()\\" + re.escape(VALUE) + r" \)")
pins = [match for match in connection.finditer(text) if match.group(2) != "L"]
if len(pins) != 2:
    sys.exit(f"{netlist}: {VALUE} reaches {len(pins)} pins besides the tie cell, 2 of one gate expected")
moved = pins[0]
text = text[:moved.start()] + moved.group(1) + high.group(1) + " )" + text[moved.end():]

with open(netlist + ".fault", "w") as handle:
    handle.write(text)

# DEF
# The pin leaves the value net for the tie-high net.
with open(layout) as handle:
    text = handle.read()
pin = moved.group(2)
value_net = re.search(r"^    - " + re.escape(escaped(VALUE)) + r"\s.*?;", text, re.M | re.S)
if not value_net:
    sys.exit(f"{layout}: no net {escaped(VALUE)}")
gate = re.search(r"\(\s*(\S+)\s+" + pin + r"\s*\)\s*", value_net.group(0))
if not gate:
    sys.exit(f"{layout}: net {escaped(VALUE)} has no pin {pin}")
cut = value_net.group(0)[:gate.start()] + value_net.group(0)[gate.end():]
text = text[:value_net.start()] + cut + text[value_net.end():]
tie_net = re.search(r"^(    - " + re.escape(escaped(high_net)) + r" \(\s*\S+ H \))", text, re.M)
if not tie_net:
    sys.exit(f"{layout}: no net {high_net} on the tie-high cell of bit {BIT}")
text = text[:tie_net.end()] + f" ( {gate.group(1)} {pin} )" + text[tie_net.end():]

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(netlist + ".fault", netlist)
os.replace(layout + ".fault", layout)
print(f"REVISION bit {BIT}: {gate.group(1)}/{pin} moved to the tie-high net {high_net}, the other input left on {VALUE}")
