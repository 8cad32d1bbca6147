# Deliberate test fault: the clk leaf buffer with the most sinks in the final layout becomes a BUFx2.
import os
import re
import subprocess
import sys

WEAK = "BUFx2_ASAP7_75t_R"

final = subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                       check=True, capture_output=True, text=True).stdout.strip()
layout = f"{final}.def"
with open(layout) as handle:
    text = handle.read()

# Leaf nets of clk from the NETS section, with their driver and sink count
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
leaves = []
for match in re.finditer(r"^    - (clknet_leaf_\S+_clk)\s(.*?)(?=\+|;)", nets, re.M | re.S):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    drivers = [inst for inst, pin in pins if pin == "Y"]
    if len(drivers) == 1:
        leaves.append((len(pins) - 1, drivers[0], match.group(1)))
if not leaves:
    sys.exit(f"no clk leaf net in {layout}")
sinks, driver, net = max(leaves)

component = re.search(r"^(    - " + re.escape(driver) + r" )(\S+)( )", text, re.M)
if not component:
    sys.exit(f"{driver} is not among the components of {layout}")
text = text[:component.start()] + component.group(1) + WEAK + component.group(3) + text[component.end():]

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"{driver} on {net} ({sinks} sinks) swapped from {component.group(2)} to {WEAK} in {layout}")
