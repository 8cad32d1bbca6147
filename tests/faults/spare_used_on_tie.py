# Deliberate test fault: one assigned input pin of a used spare put back on its island's tie net in the final DEF.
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

# NETS
# Each net's connection list, by its name without escapes
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit(f"{layout} has no NETS section")
statements = {}
for found in re.finditer(r"^\s*- (\S+)(.*?)(?=\+ |;)", section.group(1), re.M | re.S):
    statements[found.group(1).replace("\\", "")] = (section.start(1) + found.start(2), section.start(1) + found.end(2))

# The first assigned input that is on a signal net, not a tie
chosen = next((row for row in rows if row["pin"] not in OUTPUTS and row["net"]
               and not re.fullmatch(r"spare_\d+_(low|high)", row["net"])), None)
if chosen is None:
    sys.exit(f"{assignment} assigns no spare input to a signal net")
instance, pin, net = chosen["instance"], chosen["pin"], chosen["net"].replace("\\", "")
tie = f"spare_{instance.split('_')[1]}_low"
for name in (net, tie):
    if name not in statements:
        sys.exit(f"{layout} has no net {name}")

# MOVE
connection = re.compile(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(instance), re.escape(pin)))
start, end = statements[net]
cut, count = connection.subn("", text[start:end], count=1)
if count != 1:
    sys.exit(f"{layout}: {instance}/{pin} is not on {net}")
tie_start, tie_end = statements[tie]
edits = sorted([(start, end, cut), (tie_start, tie_end, text[tie_start:tie_end].rstrip() + f" ( {instance} {pin} ) ")],
               reverse=True)
for begin, finish, replacement in edits:
    text = text[:begin] + replacement + text[finish:]

# A new file in place of the old, in case the copy shares it with the original
with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"used spare {instance}/{pin} moved from {net} back to {tie} in {layout}")
