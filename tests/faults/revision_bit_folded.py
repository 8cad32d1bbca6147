# Deliberate test fault: a REVISION bit that reads 1 (16, or the bit given) folded, its multiplexer pin tied to 1 and its tie-high cell left driving nothing.
import os
import re
import subprocess
import sys

BIT = int(sys.argv[1]) if len(sys.argv) > 1 else 16
NET = f"u_regs.u_revision[{BIT}].u_bit.value"

final = subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                       check=True, capture_output=True, text=True).stdout.strip()
netlist = f"{final}.v"
layout = f"{final}.def"

# NETLIST
with open(netlist) as handle:
    text = handle.read()
connection = re.compile(r"(\.(\w+)\()\\" + re.escape(NET) + r" \)")
pins = [match for match in connection.finditer(text) if match.group(2) not in ("H", "L")]
if len(pins) != 1:
    sys.exit(f"{netlist}: {NET} reaches {len(pins)} pins besides the tie cell, 1 expected")
pin = pins[0].group(2)
text = text[:pins[0].start()] + pins[0].group(1) + "1'b1)" + text[pins[0].end():]

with open(netlist + ".fault", "w") as handle:
    handle.write(text)

# DEF
with open(layout) as handle:
    text = handle.read()
def_net = NET.replace("[", r"\[").replace("]", r"\]")
statement = re.search(r"^\s*- " + re.escape(def_net) + r"\s.*?;", text, re.M | re.S)
if not statement:
    sys.exit(f"{layout}: no net {def_net}")
loads = re.findall(r"\(\s*(\S+)\s+" + pin + r"\s*\)", statement.group(0))
folded, cuts = re.subn(r"\(\s*\S+\s+" + pin + r"\s*\)\s*", "", statement.group(0), count=1)
if cuts != 1:
    sys.exit(f"{layout}: net {def_net} has no pin {pin}")
text = text[:statement.start()] + folded + text[statement.end():]

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(netlist + ".fault", netlist)
os.replace(layout + ".fault", layout)
print(f"REVISION bit {BIT} folded: {loads[0]}/{pin} tied to 1 in {netlist} and taken off {def_net} in {layout}")
