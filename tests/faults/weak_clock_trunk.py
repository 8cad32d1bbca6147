# Deliberate test fault: every buffer of the clk trunk in the final layout, from the root down to the clock gates and leaf buffers, becomes a BUFx2.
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

# The trunk buffers are clkbuf_<level>_<index>..._clk, the leaves clkbuf_leaf_
start = text.index("\nCOMPONENTS ")
finish = text.index("\nEND COMPONENTS", start)
section, swapped = re.subn(r"(?m)^(    - clkbuf_[\d_]+clk )BUF\w+ ", rf"\g<1>{WEAK} ", text[start:finish])
if not swapped:
    sys.exit(f"no clk trunk buffer in {layout}")
text = text[:start] + section + text[finish:]

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"{swapped} clk trunk buffers swapped to {WEAK} in {layout}")
