# Deliberate test fault: scan chain 3 of the final netlist is cut, the SI pin of its 300th flop left open.
import os
import re
import subprocess
import sys

CHAIN = 3
POSITION = 300

final = subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                       check=True, capture_output=True, text=True).stdout.strip()
netlist = f"{final}.v"
order = os.environ.get("SCAN_ORDER", "build/pnr/scan_order.txt")
flop = None
with open(order) as handle:
    for line in handle:
        chain, position, name = line.split()
        if int(chain) == CHAIN and int(position) == POSITION:
            flop = name.replace("\\", "")
if flop is None:
    sys.exit(f"{order} has no chain {CHAIN} position {POSITION}")

with open(netlist) as handle:
    text = handle.read()
instance = re.search(r"^\s*\w+\s+\\?" + re.escape(flop) + r"\s+\(.*?\);", text, re.M | re.S)
if not instance:
    sys.exit(f"{flop} is not in {netlist}")
statement, cuts = re.subn(r"\.SI\([^)]*\)", ".SI()", instance.group(0))
if cuts != 1:
    sys.exit(f"{flop} has {cuts} SI pins in {netlist}")
text = text[:instance.start()] + statement + text[instance.end():]

with open(netlist + ".fault", "w") as handle:
    handle.write(text)
os.replace(netlist + ".fault", netlist)
print(f"chain {CHAIN} cut at position {POSITION}: SI of {flop} left open in {netlist}")
