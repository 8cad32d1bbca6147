# Deliberate test fault: the most isolated spare island of the final layout is removed, its cells and their net connections.
# With --added PLAN, the islands that the layout adds after those of the spare plan are removed instead.
import argparse
import csv
import math
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--added", metavar="PLAN", help="spare plan whose islands stay")
arguments = parser.parse_args()

final = os.environ.get("FINAL") or subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                                                  check=True, capture_output=True, text=True).stdout.strip()
layout = f"{final}.def"
with open(layout) as handle:
    text = handle.read()

# ISLANDS
# Each island's centre from its cells' origins, by the number in their names
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"{layout} has no COMPONENTS section")
islands = {}
for found in re.finditer(r"^\s*- (spare_(\d+)_\S+) \S+ \+ PLACED \( (-?\d+) (-?\d+) \)", section.group(2), re.M):
    islands.setdefault(found.group(2), []).append((int(found.group(3)), int(found.group(4))))
if len(islands) < 2:
    sys.exit(f"{layout} has {len(islands)} spare islands")
centers = {island: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
           for island, cells in islands.items()}


# The island farthest from its nearest neighbour leaves the largest hole.
def isolation(island):
    return min(math.dist(centers[island], centers[other]) for other in centers if other != island)


if arguments.added:
    with open(arguments.added) as handle:
        planned = {row["island"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    added = sorted(set(islands) - planned, key=int)
    if not planned or not added:
        sys.exit(f"{layout} adds no island to the {len(planned)} of {arguments.added}")
else:
    added = [max(centers, key=isolation)]

# REMOVAL
for removed in added:
    prefix = f"spare_{removed}_"
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    lines = section.group(2).splitlines(keepends=True)
    kept = [line for line in lines if not line.lstrip().startswith(f"- {prefix}")]
    components = f"COMPONENTS {int(section.group(1)) - len(islands[removed])} ;\n" + "".join(kept)
    text = text[:section.start()] + components + text[section.end() - len("END COMPONENTS"):]
    text, connections = re.subn(r"\( %s\S+ \S+ \)\s*" % re.escape(prefix), "", text)
    print(f"removed spare island {removed} ({len(islands[removed])} cells, {connections} net connections, "
          f"{isolation(removed) / 1000:.1f} um from the next island) from {layout}")

# A new file in place of the old, in case the copy shares it with the original
with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
