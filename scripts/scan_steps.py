"""Steps of the scan chains between clock branches, and the cells on them."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("order")
parser.add_argument("--def", dest="def_file", help="placed DEF, for the steps' length")
args = parser.parse_args()

# NETLIST
text = open(args.netlist).read()
instances = re.findall(r"\n\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S)
driver_of = {}
cells = {}
for master, name, body in instances:
    name = name.strip().lstrip("\\")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\\\S+ )*?)\)", body)}
    cells[name] = (master, pins)
    for pin in ("Y", "QN", "Q", "GCLK"):
        if pin in pins:
            driver_of[pins[pin]] = name
if not cells:
    sys.exit(f"no cells read from {args.netlist}")


def branch(net):
    """The clock gate above a clock net, or the root."""
    for _ in range(30):
        if net not in driver_of:
            return "root"
        name = driver_of[net]
        master, pins = cells[name]
        if master.startswith("ICG"):
            return name
        net = pins.get("A")
    sys.exit(f"clock net {net} climbs past 30 cells")


def cells_between(launch, capture):
    """Cells from the launching flop's QN to the capturing flop's SI."""
    net = cells[capture][1]["SI"]
    count = 0
    while driver_of.get(net) != launch:
        name = driver_of.get(net)
        if name is None or count > 50:
            sys.exit(f"SI of {capture} does not lead back to {launch}")
        net = cells[name][1]["A"]
        count += 1
    return count


# CHAINS
chains = collections.defaultdict(list)
for line in open(args.order):
    chain, _, name = line.split(None, 2)
    chains[int(chain)].append(name.strip().replace("\\", ""))

if not chains:
    sys.exit(f"no scan order read from {args.order}")

# PLACES
places = {}
if args.def_file:
    in_components = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        sys.exit(f"no placed components read from {args.def_file}")

steps = {"same branch": [], "across branches": []}
length = {"same branch": 0.0, "across branches": 0.0}
for flops in chains.values():
    for launch, capture in zip(flops, flops[1:]):
        for name in (launch, capture):
            if name not in cells:
                sys.exit(f"{name} of the scan order is not in the netlist")
        kind = "same branch" if branch(cells[launch][1]["CLK"]) == branch(cells[capture][1]["CLK"]) else "across branches"
        steps[kind].append(cells_between(launch, capture))
        if places:
            for name in (launch, capture):
                if name not in places:
                    sys.exit(f"{name} of the scan order is not placed in {args.def_file}")
            length[kind] += abs(places[launch][0] - places[capture][0]) + abs(places[launch][1] - places[capture][1])

print(f"{'steps':16} {'count':>7} {'with cells':>11} {'cells':>7} {'length_um':>10}")
for kind, counts in steps.items():
    span = f"{length[kind]:10.0f}" if places else f"{'-':>10}"
    print(f"{kind:16} {len(counts):7} {sum(1 for c in counts if c):11} {sum(counts):7} {span}")
