# Deliberate test fault: one four-input spare gate of island 5 in the final layout becomes a two-input gate of the same island's mix.
import os
import re
import subprocess
import sys

ISLAND = 5
WIDE = "AND4x1_ASAP7_75t_R"
NARROW = "AND2x2_ASAP7_75t_R"

final = os.environ.get("FINAL") or subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                                                  check=True, capture_output=True, text=True).stdout.strip()
layout = f"{final}.def"
with open(layout) as handle:
    text = handle.read()

# The last four-input gate of the island, by name
start = text.index("\nCOMPONENTS ")
finish = text.index("\nEND COMPONENTS", start)
gates = re.findall(rf"(?m)^    - (spare_{ISLAND}_\S+) {WIDE} ", text[start:finish])
if not gates:
    sys.exit(f"no {WIDE} spare in island {ISLAND} of {layout}")
gate = sorted(gates)[-1]
section = re.sub(rf"(?m)^(    - {re.escape(gate)} ){WIDE} ", rf"\g<1>{NARROW} ", text[start:finish], count=1)
text = text[:start] + section + text[finish:]

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"spare {gate} turned from {WIDE} into {NARROW} in {layout}")
