# Deliberate test fault: the output of a free spare inverter joined to a signal net that the change uses, in the final DEF.
import csv
import os
import re
import subprocess
import sys

OUTPUTS = {"Y", "QN", "H", "L"}

final = os.environ.get("FINAL") or subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                                                  check=True, capture_output=True, text=True).stdout.strip()
layout = f"{final}.def"
assignment = os.path.join(os.path.dirname(final), "spare_assignment.csv")
with open(assignment, newline="") as handle:
    rows = list(csv.DictReader(handle))
with open(layout) as handle:
    text = handle.read()

# FREE INVERTER
# The first by name of the islands that the change uses, else of any island
used = {row["instance"] for row in rows}
islands = {row["instance"].split("_")[1] for row in rows}
inverters = sorted(re.findall(r"^\s*- (spare_(\d+)_INVx1_\d+) ", text, re.M), key=lambda found: (found[1] not in islands, found[0]))
free = next((name for name, _ in inverters if name not in used), None)
if free is None:
    sys.exit(f"{layout} has no free spare inverter")

# TARGET NET
# A signal net that an assigned input reads, so that the rewired output
# lands where the change works
target = next((row["net"].replace("\\", "") for row in rows if row["pin"] not in OUTPUTS and row["net"]
               and not re.fullmatch(r"spare_\d+_(low|high)", row["net"])), None)
if target is None:
    sys.exit(f"{assignment} assigns no spare input to a signal net")
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit(f"{layout} has no NETS section")
found = next((found for found in re.finditer(r"^\s*- (\S+)(.*?)(?=\+ |;)", section.group(1), re.M | re.S)
              if found.group(1).replace("\\", "") == target), None)
if found is None:
    sys.exit(f"{layout} has no net {target}")
end = section.start(1) + found.end(2)
text = text[:end].rstrip() + f" ( {free} Y ) " + text[end:]

# A new file in place of the old, in case the copy shares it with the original
with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"free spare {free}/Y joined to {target} in {layout}")
