#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

# NETLIST
# Flat gate-level Verilog as synthesis writes it: one instance a block, one
# pin a line, buses of macros as concatenations.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*(\);)?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, views):
        self.path = path
        self.views = views
        self.inputs = set()
        self.outputs = set()
        self.cells = {}                # instance: (master, {pin: net})
        self.driver = {}               # net: (instance, pin), or ("", port)
        self.read()

    def read(self):
        current = None
        with open(self.path) as channel:
            for line in channel:
                match = PORT.match(line)
                if match:
                    kind, high, low, name = match.groups()
                    names = [name] if high is None else \
                        [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(names)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) != "module":
                    current = (plain_name(match.group(2)), match.group(1), {})
                    continue
                match = PIN.match(line)
                if match and current:
                    pin, value, end = match.groups()
                    value = value.strip()
                    if value.startswith("{"):
                        bits = [plain_name(bit) for bit in value.strip("{} ").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            current[2][f"{pin}[{index}]"] = bit
                    elif value:
                        current[2][pin] = plain_name(value)
                    if end:
                        self.add(*current)
                        current = None
                elif current and line.strip() == ");":
                    self.add(*current)
                    current = None
        for port in self.inputs:
            self.driver[port] = ("", port)

    def add(self, instance, master, pins):
        self.cells[instance] = (master, pins)
        for pin, net in pins.items():
            if self.views.direction(master, pin, instance) == "OUTPUT":
                self.driver[net] = (instance, pin)

    def input_pins(self, instance):
        master, pins = self.cells[instance]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.views.direction(master, pin, instance) != "OUTPUT")


# CELL VIEWS
# Pin directions from the LEF views, and the cells that end a cone: flops,
# clock gates, latches, ties and macros.
class Views:
    def __init__(self, paths):
        self.pins = {}
        self.blocks = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    self.pins[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def direction(self, master, pin, instance):
        if master not in self.pins:
            sys.exit(f"no LEF view of {master} ({instance})")
        pins = self.pins[master]
        direction = pins.get(pin, pins.get(pin.split("[")[0]))
        if direction is None:
            sys.exit(f"{master} has no pin {pin} ({instance})")
        return direction

    def is_sequential(self, master):
        return master in self.blocks or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def tie_value(master):
    if master.startswith("TIEHI"):
        return "1"
    if master.startswith("TIELO"):
        return "0"
    return None


# AND2x2_ASAP7_75t_L and AND2x6_ASAP7_75t_R both count as AND2.
def cell_function(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    base = re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", base)
    if base.startswith("BUF") or base == "HB1":
        return "BUF"
    if base.startswith(("INV", "CKINV")):
        return "INV"
    return base


# CONES
# A cone ends at register and clock gate outputs, ports, macro pins and
# tie cells. Its signature names each cell by function and pin, with
# buffers passed through and inverter pairs cancelled; gate and net names
# play no part, so equal signatures in two netlists mean the same structure
# over the same leaves.
class Cones:
    def __init__(self, netlist, kept=()):
        self.netlist = netlist
        self.kept = set(kept)
        self.memo = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        if instance == "":
            return ("port", pin)
        master = self.netlist.cells[instance][0]
        if tie_value(master) is not None:
            return ("constant", tie_value(master))
        if self.netlist.views.is_sequential(master):
            kind = "macro" if master in self.netlist.views.blocks else "register"
            return (kind, instance, pin)
        if instance in self.kept:
            return ("kept", instance, pin)
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf:
                self.memo[top] = "/".join(leaf)
                stack.pop()
                continue
            instance, out_pin = self.netlist.driver[top]
            inputs = self.netlist.input_pins(instance)
            waiting = [value for _, value in inputs if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            function = cell_function(self.netlist.cells[instance][0])
            first = self.memo[inputs[0][1]]
            if function == "BUF":
                self.memo[top] = first
            elif function == "INV":
                self.memo[top] = first[4:] if first.startswith("not:") else "not:" + first
            else:
                text = function + ":" + out_pin + "(" + ",".join(f"{pin}={self.memo[value]}" for pin, value in inputs) + ")"
                self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[net]

    def copy(self, roots):
        # The gates of the roots' cones, buffers passed through, and the
        # leaves. Each net is named by the net at the end of its buffers.
        alias = {}
        gates = []
        leaves = {}
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in alias:
                continue
            source = net
            while True:
                driver = self.netlist.driver.get(source)
                if self.leaf(source) or cell_function(self.netlist.cells[driver[0]][0]) != "BUF":
                    break
                source = self.netlist.input_pins(driver[0])[0][1]
            alias[net] = source
            leaf = self.leaf(source)
            if leaf:
                leaves[source] = leaf
                continue
            instance = self.netlist.driver[source][0]
            if instance not in gates:
                gates.append(instance)
                stack.extend(value for _, value in self.netlist.input_pins(instance))
        return gates, leaves, alias


def end_points(netlist):
    # Every input pin of a register, clock gate or macro, and every output port
    points = {}
    for instance, (master, pins) in netlist.cells.items():
        if not netlist.views.is_sequential(master):
            continue
        for pin, net in pins.items():
            if netlist.views.direction(master, pin, instance) != "OUTPUT":
                points[f"{instance}/{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


def registers(netlist):
    return {instance for instance, (master, _) in netlist.cells.items()
            if netlist.views.is_sequential(master) and master not in netlist.views.blocks}


# Gates that the RTL instantiates keep their names through synthesis and
# layout, as the reset synchronizers' bypass cells do. One that both
# netlists hold with equal input cones ends a cone like a register, so that
# its output is taken from the layout and not copied.
def kept_gates(old, new):
    old_cones = Cones(old)
    new_cones = Cones(new)
    kept = []
    for instance, (master, pins) in new.cells.items():
        if re.fullmatch(r"_\d+_", instance) or new.views.is_sequential(master) or tie_value(master):
            continue
        if instance not in old.cells or cell_function(old.cells[instance][0]) != cell_function(master):
            continue
        old_inputs = old.input_pins(instance)
        new_inputs = new.input_pins(instance)
        if [pin for pin, _ in old_inputs] == [pin for pin, _ in new_inputs] and all(
                old_cones.signature(a) == new_cones.signature(b)
                for (_, a), (_, b) in zip(old_inputs, new_inputs)):
            kept.append(instance)
    return kept


def safe_name(text):
    return re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


# COMPARE
# The structural table, and copies of both netlists for an equivalence run
# with registers paired by name: each register that only one netlist has is
# taken out, and its output becomes an input port of both copies, so that
# every other register pairs and the points that read it are compared.
def write_cut(netlist, path, cut, ports):
    drop = {}
    for instance in cut:
        for pin, net in netlist.cells[instance][1].items():
            if netlist.views.direction(netlist.cells[instance][0], pin, instance) == "OUTPUT":
                drop[instance] = (pin, net)
    with open(netlist.path) as source, open(path, "w") as target:
        skipping = False
        header = True
        for line in source:
            match = INSTANCE.match(line)
            if match and plain_name(match.group(2)) in drop:
                skipping = True
            if skipping:
                if line.strip().endswith(");"):
                    skipping = False
                continue
            if header and line.startswith("module "):
                line = line.replace("(", "(" + "".join(f"{port}, " for port in ports), 1)
            if header and re.match(r"^\s*input\b", line):
                target.writelines(f"  input {port};\n" for port in ports)
                header = False
            target.write(line)
            if line.startswith("endmodule"):
                break
    with open(path) as channel:
        text = channel.read()
    assigns = "".join(f"  assign {drop[instance][1]} = cut_{safe_name(instance)};\n"
                      for instance in sorted(drop))
    text = text.replace("endmodule", assigns + "endmodule", 1)
    with open(path, "w") as channel:
        channel.write(text)


def compare(args, views):
    old = Netlist(args.old, views)
    new = Netlist(args.new, views)
    old_cones = Cones(old)
    new_cones = Cones(new)
    old_points = end_points(old)
    new_points = end_points(new)
    only_old = sorted(registers(old) - registers(new))
    only_new = sorted(registers(new) - registers(old))

    rows = []
    for point in sorted(set(old_points) | set(new_points)):
        if point not in old_points:
            rows.append(("new", point))
        elif point not in new_points:
            rows.append(("removed", point))
        elif old_cones.signature(old_points[point]) != new_cones.signature(new_points[point]):
            rows.append(("structure", point))
    with open(args.table, "w") as channel:
        channel.write(f"End points whose fan-in cone differs in structure, {args.old} to {args.new}\n")
        channel.write(f"{len(old_points)} and {len(new_points)} end points, {len(rows)} differ\n")
        channel.write(f"registers only in {args.old}: {' '.join(only_old) or 'none'}\n")
        channel.write(f"registers only in {args.new}: {' '.join(only_new) or 'none'}\n\n")
        for kind, point in rows:
            channel.write(f"{kind} {point}\n")

    ports = [f"cut_{safe_name(instance)}" for instance in only_old + only_new]
    write_cut(old, args.cut_old, only_old, ports)
    write_cut(new, args.cut_new, only_new, ports)
    print(f"{len(rows)} of {len(new_points)} end points differ in structure; "
          f"{len(only_new)} new and {len(only_old)} removed registers")


# PATCH
# Each new register and each register whose next state changed gets the
# fan-in cone of its D pin from the new netlist. Leaves are register
# outputs, ports, macro pins and kept gates, which the layout has under the
# same names. Buffers of the cone are left out, because they served the
# fan-out of the whole netlist and not of the copy.
def patch(args, views):
    old = Netlist(args.old, views)
    new = Netlist(args.new, views)
    added = sorted(registers(new) - registers(old))
    if registers(old) - registers(new):
        sys.exit("registers removed by the change: " + " ".join(sorted(registers(old) - registers(new))))

    changed = []
    with open(args.changed) as channel:
        for line in channel:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[1] != "D":
                sys.exit(f"{args.changed}: only changed D pins can be patched: {line.strip()}")
            if words[0] not in old.cells or words[0] not in new.cells:
                sys.exit(f"{args.changed}: {words[0]} is not a register of both netlists")
            changed.append(words[0])
    for register in added:
        if new.cells[register][0] != args.plain_flop:
            sys.exit(f"new register {register} is a {new.cells[register][0]}, not {args.plain_flop}")

    cones = Cones(new, kept_gates(old, new))
    roots = [new.cells[register][1]["D"] for register in added + changed]
    gates, leaves, alias = cones.copy(roots)
    buffers = len({net for net in alias if alias[net] != net})
    for net, leaf in leaves.items():
        if leaf[0] in ("undriven", "constant"):
            sys.exit(f"cone leaf {net} is {' '.join(leaf)}, which the patch does not carry")

    def patch_net(net):
        return "r11_" + safe_name(alias.get(net, net))

    lines = [f"# Patch from {args.old} to {args.new}, written by eco/derive_patch.py",
             f"# New registers: {' '.join(added) or 'none'}",
             f"# Registers whose next state changed: {' '.join(changed) or 'none'}",
             f"# {len(gates)} gates copied from their cones, {buffers} buffers of the cones left out",
             ""]
    lines.append("# LEAVES: patch net, then the layout object whose net it is")
    for net in sorted(leaves):
        leaf = leaves[net]
        if leaf[0] == "port":
            lines.append(f"leaf {patch_net(net)} port {leaf[1]}")
        else:
            master = new.cells[leaf[1]][0]
            kind = "new_register" if leaf[1] in added else leaf[0]
            lines.append(f"leaf {patch_net(net)} {kind} {leaf[1]} {leaf[2]} {master}")
    lines.append("")
    lines.append("# REGISTERS: a new one takes the clock net of the nearest of the leaves on its clock")
    for register in added:
        master, pins = new.cells[register]
        partners = sorted(leaf[1] for leaf in leaves.values() if leaf[0] == "register"
                          and leaf[1] not in added and new.cells[leaf[1]][1].get("CLK") == pins["CLK"])
        if not partners:
            sys.exit(f"no register among the cone's leaves shares the clock of {register}")
        out = [pin for pin in pins if views.direction(master, pin, register) == "OUTPUT"][0]
        lines.append(f"register {register} {master} D {patch_net(pins['D'])} {out} {patch_net(pins[out])} "
                     f"clock_of {' '.join(partners)}")
    for register in changed:
        lines.append(f"reconnect {register} D {patch_net(new.cells[register][1]['D'])}")
    lines.append("")
    lines.append("# GATES: copy name, master, then pin and patch net")
    for instance in gates:
        master, pins = new.cells[instance]
        lines.append(f"gate r11_{safe_name(instance)} {master} "
                     + " ".join(f"{pin} {patch_net(net)}" for pin, net in sorted(pins.items())))
    with open(args.patch, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"patch: {len(added)} new and {len(changed)} changed registers, {len(gates)} gates, "
          f"{len(leaves)} leaves, {buffers} buffers left out")


def main():
    parser = argparse.ArgumentParser(description="Changed registers between two synthesized netlists, and the patch that carries the change")
    parser.add_argument("step", choices=["compare", "patch"])
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", help="compare: structural table")
    parser.add_argument("--cut-old", help="compare: copy of the old netlist for the equivalence run")
    parser.add_argument("--cut-new", help="compare: copy of the new netlist for the equivalence run")
    parser.add_argument("--changed", help="patch: registers whose next state differs, one 'REGISTER D' a line")
    parser.add_argument("--plain-flop", default="DFFHQNx1_ASAP7_75t_R", help="patch: the one flop that synthesis maps to")
    parser.add_argument("--patch", help="patch: patch file")
    args = parser.parse_args()

    needed = {"compare": ["table", "cut_old", "cut_new"], "patch": ["changed", "patch"]}[args.step]
    missing = [name for name in needed if getattr(args, name) is None]
    if missing:
        parser.error(f"{args.step} needs " + ", ".join("--" + name.replace("_", "-") for name in missing))
    views = Views(args.lef)
    compare(args, views) if args.step == "compare" else patch(args, views)


if __name__ == "__main__":
    main()
