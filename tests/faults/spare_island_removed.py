# Deliberate test fault: the most isolated spare island of the final layout is removed, its cells and their net connections.
import math
import os
import re
import subprocess
import sys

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


removed = max(centers, key=isolation)
prefix = f"spare_{removed}_"

# REMOVAL
lines = section.group(2).splitlines(keepends=True)
kept = [line for line in lines if not line.lstrip().startswith(f"- {prefix}")]
components = f"COMPONENTS {int(section.group(1)) - len(islands[removed])} ;\n" + "".join(kept)
text = text[:section.start()] + components + text[section.end() - len("END COMPONENTS"):]
text, connections = re.subn(r"\( %s\S+ \S+ \)\s*" % re.escape(prefix), "", text)

# A new file in place of the old, in case the copy shares it with the original
with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"removed spare island {removed} ({len(islands[removed])} cells, {connections} net connections, "
      f"{isolation(removed) / 1000:.1f} um from the next island) from {layout}")
