# Deliberate test fault: three BUFx2 root delay buffers inserted between the clk port and the root of its tree in the final layout, unrouted, as a root delay setting that pads the tree too far would leave it.
import os
import re
import subprocess
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
COUNT = 3

final = os.environ.get("FINAL") or subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                                                  check=True, capture_output=True, text=True).stdout.strip()
layout = f"{final}.def"
with open(layout) as handle:
    text = handle.read()

# The clk net from its port to the one cell at the root of the tree
net = re.search(r"(?m)^    - clk \( PIN clk \) \( (\S+) (\S+) \)", text)
if not net:
    sys.exit(f"clk in {layout} does not run from its port to one cell")
root, pin = net.group(1), net.group(2)
place = re.search(rf"(?m)^    - {re.escape(root)} \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
if not place:
    sys.exit(f"no placed root cell {root} in {layout}")
x, y = place.groups()

# BUFFERS
# Placed on the root cell's origin, since only their delay matters here.
names = [f"clock_root_delay_{index}" for index in range(COUNT)]
components = re.search(r"(?m)^COMPONENTS (\d+) ;\n", text)
added = "".join(f"    - {name} {BUFFER} + PLACED ( {x} {y} ) N ;\n" for name in names)
text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) + COUNT} ;\n" + added
        + text[components.end():])

# NETS
# clk now ends at the first buffer, each buffer drives the next, and the
# last drives the root.
text = text.replace(f"    - clk ( PIN clk ) ( {root} {pin} )", f"    - clk ( PIN clk ) ( {names[0]} A )", 1)
nets = re.search(r"(?m)^NETS (\d+) ;\n", text)
loads = [f"{name} A" for name in names[1:]] + [f"{root} {pin}"]
added = "".join(f"    - clk_root_delay_{index} ( {name} Y ) ( {load} ) + USE CLOCK ;\n"
                for index, (name, load) in enumerate(zip(names, loads)))
text = text[:nets.start()] + f"NETS {int(nets.group(1)) + COUNT} ;\n" + added + text[nets.end():]

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"{COUNT} {BUFFER} root delay buffers between clk and {root} in {layout}")
