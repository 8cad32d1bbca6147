"""Choose the spare cells of release 1.3.1's counter edit from release 1.3's layout.

Usage: openroad -python scripts/assign_spares.py PLAN.json DEF LEF... --assignment CSV --connections CSV --report TXT
"""
import argparse
import csv
import json
import math
import re

import odb

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
SPARE_TYPE = {"AND4": "AND4x1_ASAP7_75t_R", "AND2": "AND2x2_ASAP7_75t_R", "NAND2": "NAND2x1_ASAP7_75t_R", "INV": "INVx1_ASAP7_75t_R"}
INPUT_PINS = {"AND4": ["A", "B", "C", "D"], "AND2": ["A", "B"], "NAND2": ["A", "B"], "INV": ["A"]}


# DATABASE
def load(def_path, lefs):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), def_path)
    return database.getChip().getBlock()


def point(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return (x, y)


# TREE
def tree(counter, entry, block):
    """The counter's logical cells: the AND4 tree on its true-polarity nets, then the plan's cells."""
    leaves = list(entry["leaves"])
    spots = {}
    for net in leaves:
        existing = block.findNet(net)
        spots[net] = [point(iterm) for iterm in existing.getITerms()] if existing else []
    for cell in entry["cells"]:
        if cell["output"] in spots:
            source = block.findNet(cell["inputs"][0])
            spots[cell["output"]] = [point(iterm) for iterm in source.getITerms()]

    # Leaves in groups of four by place: the farthest leaf from the rest
    # with its three nearest neighbours, until none is left
    def centre(net):
        points = spots[net]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    remaining = sorted(leaves)
    groups = []
    while remaining:
        middle = (sum(centre(n)[0] for n in remaining) / len(remaining), sum(centre(n)[1] for n in remaining) / len(remaining))
        seed = max(remaining, key=lambda n: (math.dist(centre(n), middle), n))
        remaining.remove(seed)
        nearest = sorted(remaining, key=lambda n: (math.dist(centre(n), centre(seed)), n))[:3]
        for net in nearest:
            remaining.remove(net)
        groups.append([seed] + nearest)

    cells = []
    for index, group in enumerate(groups):
        cells.append({"role": f"detect_{index}", "type": "AND4", "inputs": group, "output": f"r131_{counter}_detect_{index}"})
    level_one = [cell["output"] for cell in cells]
    prefix = entry["prefix"]["net"] if entry["prefix"] else None
    first = ([prefix] if prefix else []) + level_one[:3 if prefix else 4]
    second = level_one[len(first) - (1 if prefix else 0):]
    assert 0 < len(second) <= 4, f"{counter}: {len(level_one)} detect groups do not fit two AND4"
    cells.append({"role": "partial_0", "type": "AND4", "inputs": first, "output": f"r131_{counter}_partial_0"})
    cells.append({"role": "partial_1", "type": "AND4", "inputs": second, "output": f"r131_{counter}_partial_1"})
    cells.extend(entry["cells"])
    for cell in cells:
        cell["counter"] = counter
    return cells


# COST
class Edit:
    def __init__(self, block, plan):
        self.block = block
        self.cells = []
        for counter, entry in plan["counters"].items():
            self.cells.extend(tree(counter, entry, block))
        self.moves = [move for entry in plan["counters"].values() for move in entry["moves"]]
        self.spares = {}
        for inst in block.getInsts():
            match = SPARE.match(inst.getName())
            if match and inst.getMaster().getName() in SPARE_TYPE.values():
                box = inst.getBBox()
                self.spares[inst.getName()] = (inst.getMaster().getName(), int(match.group(1)), ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))

        # Fixed pins of every net that the edit touches: existing pins that
        # stay, and the pins that the moves bring
        self.fixed = {}
        moved = {move["pin"] for move in self.moves}
        nets = {net for cell in self.cells for net in cell["inputs"] + [cell["output"]]}
        for net_name in nets:
            net = block.findNet(net_name)
            points = []
            if net:
                for iterm in net.getITerms():
                    if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in moved:
                        points.append(point(iterm))
            self.fixed[net_name] = points
        for move in self.moves:
            name, pin = move["pin"].rsplit("/", 1)
            self.fixed.setdefault(move["to"], []).append(point(block.findInst(name).findITerm(pin)))
        self.base = {net: self.hpwl(points) for net, points in self.fixed.items()}

        # The detect's own nets count three times, so that a long hop falls
        # on the stall net, which has time to spare, and on a stronger driver
        self.weight = {net: 1 for net in self.fixed}
        for cell in self.cells:
            if cell["role"].startswith(("detect", "partial", "saturated")):
                self.weight[cell["output"]] = 3

    @staticmethod
    def hpwl(points):
        if len(points) < 2:
            return 0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def net_points(self, assignment):
        points = {net: list(p) for net, p in self.fixed.items()}
        for index, cell in enumerate(self.cells):
            spot = self.spares[assignment[index]][2]
            for net in cell["inputs"] + [cell["output"]]:
                points[net].append(spot)
        return points

    def cost(self, assignment):
        points = self.net_points(assignment)
        return sum(self.weight[net] * (self.hpwl(p) - self.base[net]) for net, p in points.items())


def choose(edit):
    # A first choice cell by cell, leaves first, nearest to the cell's fixed
    # pins, then single moves and swaps while the total wire falls
    by_type = {}
    for name, (master, island, spot) in sorted(edit.spares.items()):
        by_type.setdefault(master, []).append(name)
    used = set()
    assignment = []
    for cell in edit.cells:
        points = [p for net in cell["inputs"] + [cell["output"]] for p in edit.fixed.get(net, [])]
        if not points:
            points = [edit.spares[assignment[i]][2] for i, other in enumerate(edit.cells[:len(assignment)])
                      if other["counter"] == cell["counter"]]
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = [n for n in by_type[SPARE_TYPE[cell["type"]]] if n not in used]
        best = min(candidates, key=lambda n: (math.dist(edit.spares[n][2], target), n))
        used.add(best)
        assignment.append(best)

    cost = edit.cost(assignment)
    improved = True
    while improved:
        improved = False
        for index, cell in enumerate(edit.cells):
            for other in by_type[SPARE_TYPE[cell["type"]]]:
                if other == assignment[index]:
                    continue
                trial = list(assignment)
                if other in used:
                    swap = assignment.index(other)
                    trial[swap] = assignment[index]
                trial[index] = other
                trial_cost = edit.cost(trial)
                if trial_cost < cost:
                    assignment, cost = trial, trial_cost
                    used = set(assignment)
                    improved = True
    assert len(set(assignment)) == len(assignment), "a spare was chosen twice"
    return assignment, cost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--assignment", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    plan = json.load(open(arguments.plan))
    block = load(arguments.def_file, arguments.lefs)
    dbu = block.getDbUnitsPerMicron()
    edit = Edit(block, plan)
    assignment, cost = choose(edit)

    # ASSIGNMENT
    rows = []
    for index, cell in enumerate(edit.cells):
        name = assignment[index]
        master, island, spot = edit.spares[name]
        pins = INPUT_PINS[cell["type"]]
        for position, pin in enumerate(pins):
            net = cell["inputs"][position] if position < len(cell["inputs"]) else f"spare_{island}_high"
            rows.append([cell["counter"], cell["role"], name, master, pin, net])
        rows.append([cell["counter"], cell["role"], name, master, "Y", cell["output"]])
    with open(arguments.assignment, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["counter", "role", "instance", "master", "pin", "net"])
        writer.writerows(rows)

    # CONNECTIONS
    # Every pin that the edit connects, spare pins and moved pins alike
    with open(arguments.connections, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "pin", "from", "to"])
        for counter, role, name, master, pin, net in rows:
            current = block.findInst(name).findITerm(pin).getNet()
            writer.writerow([name, pin, current.getName() if current else "", net])
        for move in edit.moves + plan["revision"]:
            name, pin = move["pin"].rsplit("/", 1)
            writer.writerow([name, pin, move["from"], move["to"]])

    # REPORT
    points = edit.net_points(assignment)
    hops = []
    for index, cell in enumerate(edit.cells):
        spot = edit.spares[assignment[index]][2]
        for net in cell["inputs"] + [cell["output"]]:
            others = [p for p in points[net] if p != spot]
            if others:
                hops.append((min(math.dist(spot, p) for p in others) / dbu, cell["counter"], cell["role"], assignment[index], net))
    longest = max(hops)
    counts = {}
    for cell in edit.cells:
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    with open(arguments.report, "w") as out:
        out.write(f"spares used: {len(edit.cells)} ({', '.join(f'{SPARE_TYPE[t]} {n}' for t, n in sorted(counts.items()))})\n")
        out.write(f"pins moved: {len(edit.moves) + len(plan['revision'])} ({len(plan['revision'])} for REVISION bit 0)\n")
        added = sum(edit.hpwl(p) - edit.base[net] for net, p in points.items())
        out.write(f"total added wire (HPWL): {added / dbu:.1f} um, weighted {cost / dbu:.1f} um\n")
        out.write(f"longest hop: {longest[0]:.1f} um, {longest[1]} {longest[2]} {longest[3]} on {longest[4]}\n")
        for counter in plan["counters"]:
            cells = [i for i, c in enumerate(edit.cells) if c["counter"] == counter]
            islands = sorted({edit.spares[assignment[i]][1] for i in cells})
            out.write(f"{counter}: {len(cells)} spares from islands {' '.join(map(str, islands))}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
