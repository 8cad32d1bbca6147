# Deliberate test fault: the output pin of the first used spare in the assignment taken off its net in the final DEF.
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
    chosen = next((row for row in csv.DictReader(handle) if row["pin"] in OUTPUTS and row["net"]), None)
if chosen is None:
    sys.exit(f"{assignment} assigns no spare output to a net")
with open(layout) as handle:
    text = handle.read()

# The connection, in the NETS section only
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit(f"{layout} has no NETS section")
connection = re.compile(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(chosen["instance"]), re.escape(chosen["pin"])))
nets, count = connection.subn("", section.group(1), count=1)
if count != 1:
    sys.exit(f"{layout}: {chosen['instance']}/{chosen['pin']} is on no net")
text = text[:section.start(1)] + nets + text[section.end(1):]

# A new file in place of the old, in case the copy shares it with the original
with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"used spare {chosen['instance']}/{chosen['pin']} taken off {chosen['net']} in {layout}")
