#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

TWIN_LIMIT = 5.0                     # um between the centres of a bit's two tie cells
BITS = 24
SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)")
BIT_CELL = re.compile(r"^u_regs\.u_revision\[(\d+)\]\.u_bit\.u_tie_(high|low)$")
TIE_PIN = {"high": "H", "low": "L"}
TIE_CELL = re.compile(r"^TIE(HI|LO)")


class ParseError(Exception):
    pass


# RTL
# The value that the parameters of the 24 bits give
def revision_value(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bREVISION\s*=\s*24'h([0-9a-fA-F_]+)\s*;", text)
    if not found:
        raise ParseError(f"{path}: no 24-bit REVISION constant")
    return int(found.group(1).replace("_", ""), 16)


# LEF
# Size and pin directions of every cell and macro
def read_lefs(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "pins": {}, "block": False}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not cells:
        raise ParseError("no MACRO in the LEF files")
    return cells


def direction(cells, master, pin):
    if master not in cells:
        raise ParseError(f"cell {master} is in no LEF file")
    pins = cells[master]["pins"]
    base = re.sub(r"\[\d+\]$", "", pin)
    for name in (pin, base):
        if name in pins:
            return pins[name]
    for name, value in pins.items():
        if re.sub(r"\[\d+\]$", "", name) == base:
            return value
    raise ParseError(f"cell {master} has no pin {pin}")


# NETLIST
# Instances with the net on each pin, and the top's ports
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    instances = {}
    ports = {}
    assigns = []
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def net_list(words):
        """Nets of one connection, highest bit first; constants become None."""
        if words and words[0] == "{":
            words = words[1:-1]
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            if "'" in word:
                nets.append(None)
                index += 1
                continue
            name = plain(word)
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                name = f"{name}[{words[index + 2]}]"
                index += 3
            nets.append(name)
            index += 1
        return nets

    if "module" not in tokens:
        raise ParseError(f"{path}: no module")
    position = tokens.index("module")
    statement()
    while position < len(tokens) and tokens[position] != "endmodule":
        words = statement()
        kind = words[0]
        if kind in ("input", "output", "inout"):
            width = None
            names = words[1:]
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width is None:
                    ports[plain(name)] = kind
                else:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{plain(name)}[{bit}]"] = kind
        elif kind == "wire":
            continue
        elif kind == "assign":
            equal = words.index("=")
            assigns.append((net_list(words[1:equal]), net_list(words[equal + 1:])))
        else:
            if len(words) < 4 or words[2] != "(":
                raise ParseError(f"{path}: cannot read the statement {' '.join(words[:6])}")
            master, name = words[0], plain(words[1])
            connections = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise ParseError(f"{path}: cannot read the pins of {name}")
                pin = words[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connections[pin] = net_list(words[index + 3:end])
                index = end + 1
            instances[name] = (master, connections)
    if assigns:
        raise ParseError(f"{path}: {len(assigns)} assign statements, which the check does not follow")
    return instances, ports


def connectivity(instances, cells):
    """Driver and loads of every net, each as (instance, pin)."""
    drivers = {}
    loads = {}
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            for offset, net in enumerate(nets):
                if net is None:
                    continue
                bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                kind = direction(cells, master, bit_pin)
                if kind == "OUTPUT":
                    drivers[net] = (name, bit_pin)
                elif kind == "INPUT":
                    loads.setdefault(net, []).append((name, bit_pin))
    return drivers, loads


def fan_in(port, instances, cells, drivers):
    """Pins in the fan-in cone of one output port, across the register that drives it."""
    cone = set()
    seen = set()
    waiting = [(port, 0)]
    while waiting:
        net, registers = waiting.pop()
        if (net, registers) in seen or net not in drivers:
            continue
        seen.add((net, registers))
        name, _ = drivers[net]
        master, connections = instances[name]
        if cells[master]["block"]:
            continue
        if SEQUENTIAL.match(master):
            if registers or "D" not in connections:
                continue
            inputs = ["D"]
            registers += 1
        else:
            inputs = [pin for pin in connections if direction(cells, master, pin) == "INPUT"]
        for pin in inputs:
            cone.add((name, pin))
            for upstream in connections[pin]:
                if upstream is not None:
                    waiting.append((upstream, registers))
    return cone


# DEF
# Placement of every component and the pins of every net
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise ParseError(f"{path}: no UNITS, COMPONENTS or NETS section")
    dbu = int(units.group(1))
    places = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        found = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        name = words[1].replace("\\", "")
        places[name] = (words[2], int(found.group(1)) / dbu, int(found.group(2)) / dbu, found.group(3)) if found else (words[2], None, None, None)
    pins = {}
    for statement in nets.group(1).split(";"):
        head = statement.split(" + ")[0].split("\n+")[0]
        words = head.split()
        if not words:
            continue
        name = words[1].replace("\\", "")
        pins[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return places, pins


def centre(cells, place):
    master, x, y, orient = place
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--rtl", default="r13/rtl/vmu_regs.sv")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    if not args.lef:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        args.lef = [os.path.join(lef_dir, name) for name in (
            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef",
            os.environ.get("BUFFER_SRAM", "fakeregfile_64x64") + ".lef")]

    try:
        value = revision_value(args.rtl)
        cells = read_lefs(args.lef)
        instances, ports = read_netlist(args.netlist)
        drivers, loads = connectivity(instances, cells)
        places, def_pins = read_def(args.layout)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as problem:
        print(f"REVISION check: cannot run: {problem}")
        sys.exit(2)

    pairs = {}
    for name in instances:
        found = BIT_CELL.match(name)
        if found:
            pairs.setdefault(int(found.group(1)), {})[found.group(2)] = name

    print(f"REVISION 0x{value:06x} from {args.rtl}, twins within {TWIN_LIMIT} um")
    print(f"{'bit':>3} {'value':>5}  {'live pin':<40} {'its one load':<36} {'reg_rdata cone':<15} {'twin um':>7} {'load um':>7}")
    misses = []
    for bit in range(BITS):
        expected = (value >> bit) & 1
        level = "high" if expected else "low"
        other = "low" if expected else "high"
        problems = []
        pair = pairs.get(bit, {})
        live = pair.get(level)
        twin = pair.get(other)
        gate = None
        load_text = "-"
        cone_text = "-"
        twin_text = "-"
        gate_text = "-"
        live_text = f"u_revision[{bit}].u_bit.u_tie_{level}/{TIE_PIN[level]}"

        if live is None:
            problems.append(f"no tie-{level} cell u_regs.u_revision[{bit}].u_bit.u_tie_{level} in the netlist")
        if twin is None:
            problems.append(f"no twin u_regs.u_revision[{bit}].u_bit.u_tie_{other} in the netlist")

        # Netlist: one load, in the cone of its reg_rdata bit. Synthesis may
        # join two inputs of the one gate to the bit (an AO32 used as an
        # AO22), which a metal change moves with the net, so the gate counts
        # once.
        if live is not None:
            live_net = instances[live][1].get(TIE_PIN[level], [None])[0]
            live_loads = sorted(loads.get(live_net, [])) if live_net else []
            gates = sorted({gate for gate, _ in live_loads})
            on_port = live_net in ports
            if len(gates) != 1 or on_port:
                problems.append(f"{live} {TIE_PIN[level]} drives {len(live_loads)} pins"
                                f"{f' of {len(gates)} gates' if len(gates) > 1 else ''} in the netlist"
                                f"{' and a port' if on_port else ''}, exactly 1 expected")
            if len(gates) == 1:
                gate = gates[0]
                load_text = f"{gate}/{'+'.join(pin for _, pin in live_loads)}"
                cone = fan_in(f"reg_rdata[{bit}]", instances, cells, drivers)
                outside = [pin for load_gate, pin in live_loads if (load_gate, pin) not in cone]
                if not outside:
                    cone_text = f"reg_rdata[{bit}]"
                else:
                    cone_text = "outside"
                    problems.append(f"{gate}/{'+'.join(outside)}, the load of {live}, is outside the fan-in cone of reg_rdata[{bit}]")

                # Gate: no other input on a tie. A metal change that moves
                # only one of two inputs on the bit leaves the other on the
                # old value, and the gate still counts as one load.
                master, connections = instances[gate]
                for pin in sorted(connections):
                    if (gate, pin) in live_loads or direction(cells, master, pin) != "INPUT":
                        continue
                    net = connections[pin][0] if connections[pin] else None
                    source = drivers.get(net, (None, None))[0] if net is not None else None
                    if net is None:
                        tied = "a constant" if connections[pin] else "no net"
                    elif source is not None and TIE_CELL.match(instances[source][0]):
                        tied = f"the twin {source}" if source == twin else f"the tie cell {source}"
                    else:
                        continue
                    problems.append(f"{gate}/{pin} stays on {tied} while {load_text} takes the bit,"
                                    f" so the bit reaches only part of its gate")

            # DEF: the same one load on the same net
            if live_net is None or live_net not in def_pins:
                problems.append(f"the net on {live} {TIE_PIN[level]} is not in the DEF")
            else:
                others = sorted(entry for entry in def_pins[live_net] if entry != (live, TIE_PIN[level]))
                if len(others) != len(live_loads) or not others or (len(gates) == 1 and others != live_loads):
                    expected_text = load_text if len(gates) == 1 else "exactly one pin"
                    problems.append(f"net {live_net} joins {len(others)} pins besides {live} in the DEF"
                                    f" ({', '.join('/'.join(entry) for entry in others[:3]) or 'none'}),"
                                    f" {expected_text} expected")
        if twin is not None:
            twin_net = instances[twin][1].get(TIE_PIN[other], [None])[0]
            twin_loads = len(loads.get(twin_net, [])) if twin_net else 0
            def_loads = len([entry for entry in def_pins.get(twin_net, []) if entry != (twin, TIE_PIN[other])]) if twin_net else 0
            if twin_loads or def_loads:
                problems.append(f"twin {twin} drives {twin_loads} pins in the netlist and {def_loads} in the DEF, none expected")

        # DEF: the twin beside the live cell
        if live is not None and twin is not None:
            missing = [name for name in (live, twin) if places.get(name, (None, None))[1] is None]
            if missing:
                problems.append(f"{' and '.join(missing)} not placed in the DEF")
            else:
                live_x, live_y = centre(cells, places[live])
                twin_x, twin_y = centre(cells, places[twin])
                distance = math.hypot(live_x - twin_x, live_y - twin_y)
                twin_text = f"{distance:.2f}"
                if distance > TWIN_LIMIT:
                    problems.append(f"twin {twin} lies {distance:.2f} um from {live}, over {TWIN_LIMIT} um")
                if gate is not None and places.get(gate, (None, None))[1] is not None:
                    gate_x, gate_y = centre(cells, places[gate])
                    gate_text = f"{math.hypot(live_x - gate_x, live_y - gate_y):.2f}"

        verdict = "pass" if not problems else "FAIL"
        print(f"{bit:>3} {expected:>5}  {live_text:<40} {load_text:<36} {cone_text:<15} {twin_text:>7} {gate_text:>7}  {verdict}")
        for problem in problems:
            print(f"    bit {bit}: {problem}")
        if problems:
            misses.append(bit)

    if misses:
        print(f"REVISION check: FAIL, {len(misses)} of {BITS} bits miss (bits {', '.join(map(str, misses))})")
        sys.exit(1)
    print(f"REVISION check: pass, {BITS} of {BITS} bits")


if __name__ == "__main__":
    main()
