#!/usr/bin/env python3
import argparse
import bisect
import csv
import gzip
import math
import os
import re
import sys

import numpy

# TARGETS
# The sizing case: the four 32-bit stall counters made to saturate at all
# ones, within reach of any point of the u_counters region.
REACH = 20.0                           # um
SPREAD = 3.0                           # um that legalization may move an island's centre off a region
CASE_UNIT = "u_counters"
CASE = {
    "AND4x1": 40,
    "AND2x2": 8,
    "NAND2x1": 4,
    "INVx1": 4,
    "SDFHx1 clk": 4,
    "BUFx4": 1,
    "TIEHIx1": 1,
    "TIELOx1": 1,
}
DELAY_CELL = "BUFx2"
SPARE_PREFIX = "spare_"
TIE_CELLS = ("TIEHIx1", "TIELOx1")
FLOP = "SDFHx1"

# HOLD ESTIMATE
# Hold at FF from the Liberty tables alone, as a lower bound of the path
# delay: each cell at the smallest input slew of its table, loaded by the
# next pin only, with no wire. The requirement takes the end's hold
# constraint (worst entry for data and clock slews up to 40 ps), the hold
# uncertainty and the tree builder's skew bound, which is set for SS and
# so is generous at FF.
HOLD_UNCERTAINTY = 8.0                 # ps
SKEW = 30.0                            # ps
CONSTRAINT_SLEW = 40.0                 # ps
SRAM_MASTER = "fakeram_256x64"
SRAM_CLOCK_PINS = ("clk",)
CASE_GATE = "AND2x2"                   # the enable or reset gate ahead of a counter flop


class CheckError(Exception):
    pass


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    dbu = int(units.group(1))
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                        text, re.M):
        rows.append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu))
    if not rows:
        raise CheckError(f"{path}: no ROW lines")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not found:
            raise CheckError(f"{path}: unparsed component {statement.strip()[:60]}")
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(1)) / dbu, int(place.group(2)) / dbu,
                                                  place.group(3))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} placed components of {section.group(1)}")
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=\+|;)", section.group(1), re.M | re.S):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
        nets[found.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return rows, components, nets


# LEF
# Cell sizes, pin directions and pin centres of the macros
def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = found.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: {found.group(1)} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [[float(value) for value in rect]
                         for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", rects)
            macros[found.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def placed_point(component, macros, x, y):
    """A point of a master at DEF orientation N, FN, S or FS."""
    master, origin_x, origin_y, orient = component
    width, height, _ = macros[master]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    if orient not in ("N", "FN", "S", "FS"):
        raise CheckError(f"orientation {orient} of a {master}")
    return origin_x + x, origin_y + y


# LIBERTY
def read_liberty(paths):
    texts = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            texts.append(handle.read())
    return texts


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise CheckError("unbalanced Liberty group")


def groups(text, kind):
    return [(found.group(1).strip().strip('"'), group_body(text, found.end() - 1))
            for found in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text)]


def cell(libraries, name):
    """A cell's text, with its library's units in ps and fF"""
    for text in libraries:
        found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if found:
            time = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
            load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
            if not time or not load:
                raise CheckError(f"the library of {name} gives no time or load unit")
            return {"text": group_body(text, found.end() - 1), "time": 1000.0 if time.group(1) == "ns" else 1.0,
                    "load": 1000.0 if load.group(1).lower() == "pf" else 1.0}
    raise CheckError(f"no Liberty cell {name}")


def pin_group(cell_text, name):
    for pin, body in groups(cell_text, "pin"):
        if pin == name:
            return body
    for bus, body in groups(cell_text, "bus"):
        if bus == name:
            return body
    raise CheckError(f"no pin {name}")


def attribute(body, name):
    found = re.search(r"\b%s\s*:\s*\"?([^;\"]+)\"?\s*;" % name, body)
    return found.group(1).strip() if found else None


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def table(body):
    first = re.search(r"index_1\s*\(([^)]*)\)", body)
    second = re.search(r"index_2\s*\(([^)]*)\)", body)
    values = re.search(r"values\s*\(([^)]*)\)", body)
    if not first or not values:
        raise CheckError("Liberty table without index_1 or values")
    rows = numbers(first.group(1))
    columns = numbers(second.group(1)) if second else [0.0]
    flat = numbers(values.group(1))
    if len(flat) != len(rows) * len(columns):
        raise CheckError("Liberty table of the wrong size")
    return rows, columns, [flat[row * len(columns):(row + 1) * len(columns)] for row in range(len(rows))]


def lookup(entry, first, second):
    """Bilinear in the table, linear beyond its edges, as the timer does."""
    rows, columns, values = entry

    def span(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    row, next_row, row_part = span(rows, first)
    column, next_column, column_part = span(columns, second)
    upper = values[row][column] + (values[row][next_column] - values[row][column]) * column_part
    lower = values[next_row][column] + (values[next_row][next_column] - values[next_row][column]) * column_part
    return upper + (lower - upper) * row_part


def timing_groups(library_cell, pin, related, kind=None):
    found = []
    for _, body in groups(pin_group(library_cell["text"], pin), "timing"):
        if attribute(body, "related_pin") == related and (kind is None or attribute(body, "timing_type") == kind):
            found.append(body)
    if not found:
        raise CheckError(f"no timing arc {related} to {pin}")
    return found


def least_delay(library_cell, output, related, load):
    """The smaller of rise and fall in ps at the table's smallest input slew, for a load in fF"""
    delays = []
    for body in timing_groups(library_cell, output, related):
        for kind in ("cell_rise", "cell_fall"):
            for _, entry in groups(body, kind):
                rows = table(entry)
                delays.append(lookup(rows, rows[0][0], load / library_cell["load"]) * library_cell["time"])
    if not delays:
        raise CheckError(f"no delay table {related} to {output}")
    return min(delays)


def worst_hold(library_cell, pin, clock):
    """The largest hold constraint in ps for data and clock slews up to CONSTRAINT_SLEW"""
    scale = library_cell["time"]
    worst = None
    for body in timing_groups(library_cell, pin, clock, "hold_rising"):
        for kind in ("rise_constraint", "fall_constraint"):
            for _, entry in groups(body, kind):
                rows, columns, values = table(entry)
                for row, first in enumerate(rows):
                    for column, second in enumerate(columns):
                        if first * scale <= CONSTRAINT_SLEW and second * scale <= CONSTRAINT_SLEW:
                            value = values[row][column] * scale
                            worst = value if worst is None else max(worst, value)
    if worst is None:
        raise CheckError(f"no hold constraint on {pin}")
    return worst


def capacitance(library_cell, pin):
    value = attribute(pin_group(library_cell["text"], pin), "capacitance")
    if value is None:
        raise CheckError(f"no capacitance on {pin}")
    return float(value) * library_cell["load"]


# REACH
def sample_points(rows, step):
    points = []
    bottom = min(row[1] for row in rows)
    for x0, y0, x1 in rows:
        if round((y0 - bottom) / 0.27) % 2:
            continue
        for x in numpy.arange(x0, x1 + 1e-9, step):
            points.append((x, y0 + 0.135))
    return numpy.array(points)


def within(points, spots, radius):
    """How many spots lie within the radius of each point"""
    if not len(spots) or not len(points):
        return numpy.zeros(len(points), dtype=int)
    counts = []
    spots = numpy.asarray(spots)
    for start in range(0, len(points), 2000):
        chunk = points[start:start + 2000]
        distance = numpy.hypot(chunk[:, None, 0] - spots[None, :, 0], chunk[:, None, 1] - spots[None, :, 1])
        counts.append((distance <= radius).sum(axis=1))
    return numpy.concatenate(counts)


def inside(points, box):
    x0, y0, x1, y1 = box
    keep = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    return points[keep]


# CLOCKS
def clock_port(net, pin_net, net_driver, components):
    """The port behind a clock net, back through buffers, inverters and clock gates"""
    for _ in range(64):
        if net is None:
            return None
        driver = net_driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        base = base_name(components[inst][0])
        if base.startswith("ICG"):
            net = pin_net.get((inst, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", base):
            net = pin_net.get((inst, "A"))
        else:
            return None
    return None


def source_port(net, pin_net, net_driver, components):
    """The port behind a net, back through buffers and inverters"""
    for _ in range(64):
        driver = net_driver.get(net) if net else None
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        if not re.match(r"(BUF|INV|HB)", base_name(components[inst][0])):
            return None
        net = pin_net.get((inst, "A"))
    return None


# SPARES BY TYPE
def spare_kinds(components, macros, pin_net, net_driver, skip=()):
    """Spares by type with their centres, and islands and area, leaving out those in skip. A flop's type
    carries the clock port behind its CLK."""
    spares = {}
    islands = {}
    area = {}
    problems = []
    for name, component in components.items():
        if not name.startswith(SPARE_PREFIX) or name in skip:
            continue
        master, x, y, _ = component
        width, height, _ = macros[master]
        kind = base_name(master)
        if kind == FLOP:
            port = clock_port(pin_net.get((name, "CLK")), pin_net, net_driver, components)
            kind = f"{kind} {port or 'unclocked'}"
        island = re.match(re.escape(SPARE_PREFIX) + r"(\d+)_", name)
        if not island:
            problems.append(f"{name} names no island")
            continue
        center = (x + width / 2, y + height / 2)
        spares.setdefault(kind, []).append(center)
        islands.setdefault(island.group(1), []).append(center)
        area[kind] = area.get(kind, 0.0) + width * height
    return spares, islands, area, problems


def connectivity(nets, components, macros):
    pin_net = {}
    net_driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                net_driver.setdefault(net, (inst, pin))
            elif macros[components[inst][0]][2].get(pin, ("INPUT",))[0] == "OUTPUT":
                net_driver[net] = (inst, pin)
    return pin_net, net_driver


# A unit's region is the box of its registers, grouped by the first level
# of their names (two for the bank arrays), as the flow groups them.
def unit_regions(components):
    members = {}
    for name, (master, x, y, _) in components.items():
        parts = name.split(".")
        if len(parts) < 2 or not re.match(r"(SDF|DFF)", master):
            continue
        unit = parts[0]
        if unit.endswith("]") and len(parts) > 2:
            unit = f"{unit}.{parts[1]}"
        members.setdefault(unit, []).append((x, y))
    return {unit: (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
                   max(y for _, y in points)) for unit, points in members.items()}


def worst_reach(samples, box, spares, kinds):
    """Spares of each type within reach of the worst row point of a box, its centre if it holds none"""
    points = inside(samples, box)
    if not len(points):
        x0, y0, x1, y1 = box
        points = numpy.array([((x0 + x1) / 2, (y0 + y1) / 2)])
    return {kind: int(within(points, spares.get(kind, []), REACH).min()) for kind in kinds}


# ASSIGNMENT
# The change's use of the spares, one row per signal pin of each used
# spare, with the net that pin has in the edited layout
ASSIGNMENT_HEADER = ["counter", "role", "instance", "master", "pin", "net"]


def read_assignment(path, components, macros):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != ASSIGNMENT_HEADER:
        raise CheckError(f"{path}: header is not {','.join(ASSIGNMENT_HEADER)}")
    used = {}
    for number, fields in enumerate(rows[1:], 2):
        if not any(field.strip() for field in fields):
            continue
        if len(fields) != len(ASSIGNMENT_HEADER):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(ASSIGNMENT_HEADER)}")
        counter, role, instance, master, pin, net = (field.strip().replace("\\", "") for field in fields)
        if not counter or not role:
            raise CheckError(f"{path}:{number}: no counter or role")
        if not instance.startswith(SPARE_PREFIX) or instance not in components:
            raise CheckError(f"{path}:{number}: {instance} is no spare of the layout")
        placed = components[instance][0]
        if master not in (placed, base_name(placed)):
            raise CheckError(f"{path}:{number}: {instance} is a {placed}, not a {master}")
        if pin not in macros[placed][2] or pin in ("VDD", "VSS"):
            raise CheckError(f"{path}:{number}: {placed} has no signal pin {pin}")
        if pin in used.setdefault(instance, {"counter": counter, "pins": {}})["pins"]:
            raise CheckError(f"{path}:{number}: {instance}/{pin} is listed twice")
        used[instance]["pins"][pin] = net or None
    if not used:
        raise CheckError(f"{path} assigns no spare")
    return used


# OPEN ITEMS
# A failing item whose key stands in the pending list is open, not
# failed; a listed item that passes fails, so that its row goes.
class Judge:
    def __init__(self, path):
        self.pending = {}
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    line = line.strip()
                    if line and not line.startswith("#"):
                        key, _, reason = line.partition(" ")
                        self.pending[key] = reason.strip()
        self.counts = {"passed": 0, "open": 0, "failed": 0}

    def __call__(self, name, ok, detail):
        key = f"spares/{name}"
        if ok and key in self.pending:
            self.counts["failed"] += 1
            print(f"FAIL {name:<20} {detail}; it passes, so its row in the pending list must go")
        elif ok:
            self.counts["passed"] += 1
            print(f"PASS {name:<20} {detail}")
        elif key in self.pending:
            self.counts["open"] += 1
            print(f"OPEN {name:<20} {detail} (pending: {self.pending[key]})")
        else:
            self.counts["failed"] += 1
            print(f"FAIL {name:<20} {detail}")

    def finish(self):
        print(f"{self.counts['passed']} passed, {self.counts['open']} open, {self.counts['failed']} failed")
        return 1 if self.counts["failed"] else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--access", required=True, help="pin-access table of the spare pins")
    parser.add_argument("--islands", required=True, help="the flow's plan of the islands")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="FF views of the cells and the bank SRAM")
    parser.add_argument("--assignment", help="the spares that a metal-only change uses, with each pin's net")
    parser.add_argument("--base", help="the DEF of the release that the change starts from, for the sizing case")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--margin", type=int, default=0,
                        help="spares of every type of the case that must be left over in reach")
    arguments = parser.parse_args()
    judge = Judge(arguments.pending)
    if bool(arguments.assignment) != bool(arguments.base):
        judge("inputs", False, "could not run: --assignment and --base go together")
        return judge.finish()

    try:
        rows, components, nets = read_def(arguments.layout)
        macros = read_lefs(arguments.lef)
        libraries = read_liberty(arguments.liberty)
        for name, (master, *_rest) in components.items():
            if master not in macros:
                raise CheckError(f"{name} is a {master}, which no LEF given holds")
    except (CheckError, OSError, ValueError) as error:
        judge("inputs", False, f"could not run: {error}")
        return judge.finish()
    pin_net, net_driver = connectivity(nets, components, macros)

    # USED SPARES
    # Without an assignment every spare is free.
    used = {}
    if arguments.assignment:
        try:
            used = read_assignment(arguments.assignment, components, macros)
        except (CheckError, OSError, ValueError) as error:
            judge("assignment", False, f"could not run: {error}")
            return judge.finish()

    # SPARES
    # Each spare by type, its island (the number in its name) and its
    # centre, all of them for the islands and the free ones for the reach
    spares, islands, area, problems = spare_kinds(components, macros, pin_net, net_driver)
    free, _, free_area, _ = spare_kinds(components, macros, pin_net, net_driver, skip=used)
    row_area = sum((x1 - x0) * 0.27 for x0, _, x1 in rows)
    count = sum(len(spots) for spots in spares.values())
    judge("present", bool(spares) and not problems,
          f"{count} spare cells in {len(islands)} islands, {sum(area.values()):.1f} um2, "
          f"{100 * sum(area.values()) / row_area:.2f}% of {row_area:.1f} um2 of rows"
          + (f", {len(used)} used and {count - len(used)} free" if arguments.assignment else "")
          if spares and not problems else (", ".join(problems[:3]) or f"no cell named {SPARE_PREFIX}* in {arguments.layout}"))
    if not spares:
        return judge.finish()

    # Every island of the flow's plan, with all its cells, near its planned
    # centre
    try:
        with open(arguments.islands) as handle:
            plan = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        plan = {fields[0]: (float(fields[1]), float(fields[2]), int(fields[3])) for fields in plan}
    except (OSError, ValueError, IndexError) as error:
        judge("islands", False, f"could not run: {error}")
        return judge.finish()
    short = []
    for island, (x, y, cells) in sorted(plan.items(), key=lambda item: int(item[0])):
        found = islands.get(island, [])
        if len(found) < cells:
            short.append(f"island {island} at ({x:.1f}, {y:.1f}) has {len(found)} of its {cells} cells")
        elif math.dist(numpy.mean(found, axis=0), (x, y)) > SPREAD:
            short.append(f"island {island} lies {math.dist(numpy.mean(found, axis=0), (x, y)):.1f} um off ({x:.1f}, {y:.1f})")
    extra = sorted(set(islands) - set(plan), key=int)
    if extra:
        short.append(f"islands {', '.join(extra[:4])} are not in the plan")
    judge("islands", plan and not short, f"{len(short)} of {len(plan)} planned islands off: {'; '.join(short[:3])}"
          if short else f"every one of {len(plan)} planned islands holds all its cells within {SPREAD:g} um of its centre")
    print(f"{'type':<16} {'count':>6} {'area_um2':>9}" + (f" {'free':>6}" if arguments.assignment else ""))
    for kind in sorted(spares):
        print(f"{kind:<16} {len(spares[kind]):>6} {area[kind]:>9.2f}"
              + (f" {len(free.get(kind, [])):>6}" if arguments.assignment else ""))

    # USED WIRING
    # Every signal pin of a used spare is listed, and on the net listed.
    if arguments.assignment:
        unlisted = []
        off = []
        for name, use in sorted(used.items()):
            master = components[name][0]
            for pin, (direction, _) in macros[master][2].items():
                if pin in ("VDD", "VSS"):
                    continue
                if pin not in use["pins"]:
                    unlisted.append(f"{name}/{pin}")
                    continue
                net = pin_net.get((name, pin))
                if net == use["pins"][pin]:
                    continue
                driver = net_driver.get(net) if net else None
                tie = driver is not None and driver[0].startswith(SPARE_PREFIX) \
                    and base_name(components[driver[0]][0]) in TIE_CELLS
                if tie and direction != "OUTPUT":
                    off.append(f"{name}/{pin} is left on its tie {net}, assigned {use['pins'][pin]}")
                else:
                    off.append(f"{name}/{pin} is on {net or 'no net'}, assigned {use['pins'][pin] or 'no net'}")
        pins = sum(len(use["pins"]) for use in used.values())
        counters = sorted({use["counter"] for use in used.values()})
        judge("used", not unlisted and not off,
              f"{len(off)} of {pins} assigned pins off their net: {'; '.join(off[:3])}" if off else
              f"{len(unlisted)} pins of used spares not in the assignment: {', '.join(unlisted[:4])}" if unlisted else
              f"{len(used)} used spares ({', '.join(counters)}) with all {pins} pins on their assigned nets")

    # FREE WIRING
    # Gate inputs on their own island's tie and outputs open; flop D on that
    # tie, SE from scan_en and QN on to the next scan input.
    faults = []
    for name, (master, *_rest) in components.items():
        if not name.startswith(SPARE_PREFIX) or name in used:
            continue
        kind = base_name(master)
        island = name.split("_")[1]
        for pin, (direction, _) in macros[master][2].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pin_net.get((name, pin))
            driver = net_driver.get(net) if net else None
            tied = driver is not None and driver[0] != "PIN" and driver[0].startswith(f"{SPARE_PREFIX}{island}_") \
                and base_name(components[driver[0]][0]) in TIE_CELLS
            if kind in TIE_CELLS:
                continue
            if kind == FLOP:
                if pin == "D" and not tied:
                    faults.append(f"{name}/D is not on its island's tie")
                elif pin == "SE" and source_port(net, pin_net, net_driver, components) != "scan_en":
                    faults.append(f"{name}/SE does not come from scan_en")
                elif pin == "QN" and net is None:
                    faults.append(f"{name}/QN is open")
            elif direction == "OUTPUT" and net is not None:
                faults.append(f"{name}/{pin} drives {net}")
            elif direction != "OUTPUT" and not tied:
                faults.append(f"{name}/{pin} is not on its island's tie")
    judge("wiring", not faults, f"{len(faults)} free spare pins rewired: {', '.join(faults[:3])}" if faults else
          "gate inputs on their island's tie and outputs open; flops with D tied, SE from scan_en, QN chained"
          + (", on every free spare" if arguments.assignment else ""))

    # REGIONS
    regions = unit_regions(components)
    centers = numpy.array([numpy.mean(spots, axis=0) for spots in islands.values()])
    samples = sample_points(rows, 1.0)
    empty = [unit for unit, (x0, y0, x1, y1) in regions.items()
             if not len(inside(centers, (x0 - SPREAD, y0 - SPREAD, x1 + SPREAD, y1 + SPREAD)))]
    judge("regions", CASE_UNIT in regions and not empty,
          f"{len(empty)} unit regions have no island over them: {', '.join(sorted(empty)[:4])}" if empty else
          f"an island over each of {len(regions)} unit regions (within {SPREAD:g} um)" if CASE_UNIT in regions
          else f"no {CASE_UNIT} region")

    nearest = numpy.full(len(samples), numpy.inf)
    for center in centers:
        nearest = numpy.minimum(nearest, numpy.hypot(samples[:, 0] - center[0], samples[:, 1] - center[1]))
    far = int(numpy.argmax(nearest))
    judge("coverage", nearest[far] <= REACH,
          f"farthest row point ({samples[far][0]:.1f}, {samples[far][1]:.1f}) lies {nearest[far]:.1f} um from an island "
          f"centre (at most {REACH:g} um)")

    # Free spares of each type within reach of the worst point of each region
    kinds = sorted(spares)
    print(f"{'free ' if arguments.assignment else ''}spares within {REACH:g} um of the worst row point of each unit's "
          "region (its centre if no row point)")
    print(f"{'region':<18} " + " ".join(f"{kind.replace('SDFHx1 ', 'SDFH '):>12}" for kind in kinds))
    worst = {}
    for unit in sorted(regions):
        worst[unit] = worst_reach(samples, regions[unit], free, kinds)
        print(f"{unit:<18} " + " ".join(f"{worst[unit][kind]:>12}" for kind in kinds))

    # SIZING CASE ON THE BASE
    # A change that uses spares leaves fewer in reach, so the case that
    # sized the islands is judged on the release it started from.
    case_source = arguments.layout
    if arguments.base:
        try:
            base_rows, base_components, base_nets = read_def(arguments.base)
            for name, (master, *_rest) in base_components.items():
                if master not in macros:
                    raise CheckError(f"{name} is a {master}, which no LEF given holds")
        except (CheckError, OSError, ValueError) as error:
            judge("case", False, f"could not run on the base: {error}")
            judge("hold/case", False, f"could not run on the base: {error}")
            return judge.finish()
        base_pins, base_drivers = connectivity(base_nets, base_components, macros)
        base_spares, _, _, _ = spare_kinds(base_components, macros, base_pins, base_drivers)
        base_regions = unit_regions(base_components)
        case_source = arguments.base
        have = worst_reach(sample_points(base_rows, 1.0), base_regions[CASE_UNIT], base_spares, sorted(base_spares)) \
            if CASE_UNIT in base_regions else {}
    else:
        have = worst.get(CASE_UNIT, {})

    # HOLD AT FF
    try:
        flop = cell(libraries, f"{FLOP}_ASAP7_75t_R")
        gate = cell(libraries, f"{CASE_GATE}_ASAP7_75t_R")
        delay_cell = cell(libraries, f"{DELAY_CELL}_ASAP7_75t_R")
        sram = cell(libraries, SRAM_MASTER)
        sram_pins = [pin for pin, (direction, _) in macros[SRAM_MASTER][2].items()
                     if direction == "INPUT" and pin not in SRAM_CLOCK_PINS and pin not in ("VDD", "VSS")]
        if not sram_pins:
            raise CheckError(f"{SRAM_MASTER} has no input pin in its LEF")
        sram_hold = max(worst_hold(sram, bus, "clk") for bus in {re.sub(r"\[\d+\]$", "", pin) for pin in sram_pins})
        sram_load = min(capacitance(sram, bus) for bus in {re.sub(r"\[\d+\]$", "", pin) for pin in sram_pins})
        clock_to_output = least_delay(flop, "QN", "CLK", capacitance(gate, "A"))
        gate_delay = least_delay(gate, "Y", "A", capacitance(flop, "D"))
        flop_hold = worst_hold(flop, "D", "CLK")
        sram_clock_to_output = least_delay(flop, "QN", "CLK", sram_load)
        buffer_delay = least_delay(delay_cell, "Y", "A", capacitance(delay_cell, "A"))
    except CheckError as error:
        judge("hold/case", False, f"could not run: {error}")
        judge("hold/sram", False, f"could not run: {error}")
        return judge.finish()

    def buffers_needed(arrival, required):
        return max(0, math.ceil((required - arrival) / buffer_delay))

    case_required = flop_hold + HOLD_UNCERTAINTY + SKEW
    case_arrival = clock_to_output + gate_delay
    case_buffers = buffers_needed(case_arrival, case_required)
    sram_required = sram_hold + HOLD_UNCERTAINTY + SKEW
    sram_buffers = buffers_needed(sram_clock_to_output, sram_required)
    print(f"hold estimate at FF: {FLOP} CLK to QN {clock_to_output:.1f} ps, {CASE_GATE} {gate_delay:.1f} ps, "
          f"{DELAY_CELL} {buffer_delay:.1f} ps a stage; {FLOP} D hold {flop_hold:.1f} ps, {SRAM_MASTER} input hold "
          f"{sram_hold:.1f} ps, uncertainty {HOLD_UNCERTAINTY:g} ps, skew {SKEW:g} ps")

    # SIZING CASE
    # Every type of the case, and the case's own delay cells, within reach
    # of the worst point of the stall counters' region
    need = {kind: count + arguments.margin for kind, count in CASE.items()}
    need[DELAY_CELL] = need.get(DELAY_CELL, arguments.margin) + case_buffers
    short = [f"{kind} {have.get(kind, 0)} of {count}" for kind, count in need.items() if have.get(kind, 0) < count]
    base_note = f" on the base {case_source}" if arguments.base else ""
    judge("case", bool(have) and not short,
          f"short near {CASE_UNIT}{base_note}: {', '.join(short)}" if short else
          f"{CASE_UNIT} worst point{base_note} reaches " + ", ".join(f"{kind} {have[kind]} of {count}" for kind, count in need.items()))
    judge("hold/case", have.get(DELAY_CELL, 0) >= case_buffers + arguments.margin,
          f"estimate: a spare {FLOP} through one {CASE_GATE} into a counter flop arrives at {case_arrival:.1f} ps "
          f"against {case_required:.1f} ps, so {case_buffers} {DELAY_CELL}"
          + (f" and {arguments.margin} over" if arguments.margin else "")
          + f"; {have.get(DELAY_CELL, 0)} in reach{base_note}")

    # One rewired bank SRAM input: the fewest free delay cells in reach of
    # any input pin of any bank SRAM
    fewest = None
    for name, component in components.items():
        if component[0] != SRAM_MASTER:
            continue
        for pin in sram_pins:
            rects = macros[SRAM_MASTER][2][pin][1]
            x = sum((rect[0] + rect[2]) / 2 for rect in rects) / len(rects)
            y = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
            point = numpy.array([placed_point(component, macros, x, y)])
            count = int(within(point, free.get(DELAY_CELL, []), REACH)[0])
            if fewest is None or count < fewest[0]:
                fewest = (count, f"{name}/{pin}")
    if fewest is None:
        judge("hold/sram", False, f"no {SRAM_MASTER} in {arguments.layout}")
    else:
        judge("hold/sram", fewest[0] >= sram_buffers + arguments.margin,
              f"estimate: a flop straight into a bank SRAM input arrives at {sram_clock_to_output:.1f} ps against "
              f"{sram_required:.1f} ps, so {sram_buffers} {DELAY_CELL} ({sram_buffers * buffer_delay:.1f} ps)"
              + (f" and {arguments.margin} over" if arguments.margin else "") + "; "
              f"{fewest[0]} in reach of the worst input, {fewest[1]}")

    # PIN ACCESS
    # Every signal pin of every spare has an access point, in the table
    # that the router's pin-access step wrote for this layout.
    try:
        with open(arguments.access) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        judge("access", False, f"could not run: {error}")
        return judge.finish()
    points = {}
    for fields in lines:
        if len(fields) != 3 or not fields[2].isdigit():
            judge("access", False, f"could not run: unparsed line {' '.join(fields)} in {arguments.access}")
            return judge.finish()
        points[(fields[0].replace("\\", ""), fields[1])] = int(fields[2])
    missing = []
    pins = 0
    for name, (master, *_rest) in components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        for pin in macros[master][2]:
            if pin in ("VDD", "VSS"):
                continue
            pins += 1
            if points.get((name, pin), 0) < 1:
                missing.append(f"{name}/{pin}" + ("" if (name, pin) in points else " (not in the table)"))
    judge("access", not missing, f"{len(missing)} of {pins} spare pins without an access point: {', '.join(missing[:3])}"
          if missing else f"every one of {pins} spare pins has an access point")
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
