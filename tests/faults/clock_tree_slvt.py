# Deliberate test fault: every buffer and clock gate of the clk tree in the final layout, root delay buffers included, becomes its SLVT twin.
import os
import re
import subprocess
import sys
from collections import defaultdict

OUTPUTS = {"BUF": "Y", "ICG": "GCLK"}

final = subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                       check=True, capture_output=True, text=True).stdout.strip()
layout = f"{final}.def"
with open(layout) as handle:
    text = handle.read()

# Masters from COMPONENTS, connections from NETS
start = text.index("\nCOMPONENTS ")
finish = text.index("\nEND COMPONENTS", start)
masters = dict(re.findall(r"(?m)^    - (\S+) (\S+) ", text[start:finish]))
loads = defaultdict(list)
driven = {}
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for match in re.finditer(r"^    - (\S+)\s(.*?)(?=\+|;)", nets, re.M | re.S):
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
        loads[match.group(1)].append((instance, pin))
        driven[(instance, pin)] = match.group(1)

# The tree from the clk port down to the flops and SRAMs
tree = []
waiting = ["clk"]
while waiting:
    net = waiting.pop()
    for instance, pin in loads[net]:
        kind = next((kind for kind in OUTPUTS if masters.get(instance, "").startswith(kind)), None)
        if kind and pin in ("A", "CLK") and (instance, OUTPUTS[kind]) in driven:
            tree.append(instance)
            waiting.append(driven[(instance, OUTPUTS[kind])])
if not any(name.startswith("clock_root_delay_") for name in tree):
    sys.exit(f"no root delay buffer on clk in {layout}")

members = set(tree)
swapped = 0


def swap(match):
    global swapped
    if match.group(2) not in members:
        return match.group(0)
    swapped += 1
    return f"{match.group(1)}_ASAP7_75t_SL "


section = re.sub(r"(?m)^(    - (\S+) \w+)_ASAP7_75t_(?:R|L) ", swap, text[start:finish])
text = text[:start] + section + text[finish:]

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"{swapped} of {len(tree)} clk tree cells swapped to SLVT in {layout}")
