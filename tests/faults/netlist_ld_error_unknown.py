# Deliberate test fault: the ld_error output of the final netlist is driven from a load data flop, which has no reset.
import os
import re
import sys

# Release 1.1's layout unless FINAL names another
netlist = os.environ.get("FINAL", "build/r11/pnr/9_r11") + ".v"
with open(netlist) as handle:
    text = handle.read()

driver = re.search(r"^\s*\w+\s+\S+\s+\(\.A\(([^)]*)\),\s*\.Y\(ld_error\)\);", text, re.M)
if not driver:
    sys.exit(f"no buffer drives ld_error in {netlist}")
flop = re.search(r"^\s*SDFHx1_ASAP7_75t_R\s+\\?(u_elem_buffer\.output_beat\S*\$_DFF_P_)\s+\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"no load data flop in {netlist}")
data = re.search(r"\.QN\(([^)]*)\)", flop.group(2))
if not data:
    sys.exit(f"{flop.group(1)} has no QN net in {netlist}")

statement = driver.group(0).replace(f".A({driver.group(1)})", f".A({data.group(1)})")
text = text[:driver.start()] + statement + text[driver.end():]
with open(netlist + ".fault", "w") as handle:
    handle.write(text)
os.replace(netlist + ".fault", netlist)
print(f"ld_error driven from the QN of {flop.group(1)} in {netlist}")
