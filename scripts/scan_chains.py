#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def package_chains(path="rtl/vmu_pkg.sv"):
    match = re.search(r"SCAN_CHAINS\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise SystemExit(f"{path} gives no SCAN_CHAINS")
    return int(match.group(1))


CHAINS = package_chains()
MAX_HOPS = 64

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class ParseError(Exception):
    pass


def tokens_of(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CELL MODELS
# Port directions of every model, and which one-input cells are a plain
# buffer or inverter.
def read_models(paths):
    directions = {}
    kinds = {}
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.group(1), match.group(3) or "", match.group(4)
            pins = {}
            direction = None
            for part in header.split(","):
                found = re.match(r"\s*(input|output|inout)\b", part)
                direction = found.group(1) if found else direction
                names = re.findall(r"\b(\w+)\b", re.sub(r"\b(input|output|inout|wire|reg|logic)\b|\[[^\]]*\]", " ", part))
                if direction and names:
                    pins[names[-1]] = direction
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                direction, rest = declaration.groups()
                rest = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", rest)
                for pin in re.findall(r"\b(\w+)\b", rest):
                    pins[pin] = direction
            directions[name] = pins
            ports[name] = re.findall(r"\b(\w+)\b", re.sub(r"\b(input|output|inout|wire|reg|logic)\b|\[[^\]]*\]", " ", header))
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\b", function, re.M)
            if len(inputs) == 1 and len(outputs) == 1 and gates in (["buf"], ["not"]):
                kinds[name] = "buffer" if gates == ["buf"] else "inverter"
    for name in list(directions):
        if name.endswith("_ASAP7_75t_R"):
            for flavor in ("L", "SL"):
                twin = name[:-1] + flavor
                directions.setdefault(twin, directions[name])
                if name in kinds:
                    kinds.setdefault(twin, kinds[name])
    return directions, kinds, ports


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}                # bit name -> direction
        self.instances = {}            # name -> cell
        self.pins = defaultdict(dict)  # instance -> pin -> net
        self.drivers = {}              # net -> (instance, pin) or ("port", name)


def read_netlist(path, directions):
    tokens = tokens_of(path)
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"expected '{expected}' but read '{token}' at token {position}")
        position += 1
        return token

    def take_range():
        if peek() != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def net_bits():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(net_bits())
                if take() == "}":
                    return bits
        if "'" in token:
            return [None] * int(token.split("'")[0])
        name = plain(token)
        if peek() == "[":
            take("[")
            index = int(take())
            take("]")
            return [f"{name}[{index}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    widths = {}
    take("module")
    take()
    take("(")
    while take() != ")":
        pass
    take(";")
    while peek() != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "inout", "wire"):
            bounds = take_range()
            while True:
                name = plain(take())
                if bounds:
                    widths[name] = bounds
                if keyword != "wire":
                    high, low = bounds if bounds else (None, None)
                    bits = [name] if bounds is None else [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = keyword
                        if keyword == "input":
                            netlist.drivers[bit] = ("port", bit)
                if take() == ";":
                    break
        elif keyword == "assign":
            raise ParseError("continuous assignment in the netlist, which the trace does not follow")
        else:
            cell, instance = keyword, plain(take())
            if cell not in directions:
                raise ParseError(f"cell {cell} of {instance} has no model")
            netlist.instances[instance] = cell
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                bits = [] if peek() == ")" else net_bits()
                take(")")
                if peek() == ",":
                    take(",")
                direction = directions[cell].get(pin)
                if direction is None:
                    raise ParseError(f"{instance}: cell {cell} has no pin {pin}")
                if len(bits) == 1:
                    netlist.pins[instance][pin] = bits[0]
                for bit in bits:
                    if direction == "output" and bit is not None:
                        if bit in netlist.drivers:
                            raise ParseError(f"net {bit} has two drivers")
                        netlist.drivers[bit] = (instance, pin)
            take(")")
            take(";")
    return netlist


# SCAN ORDER
def read_order(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ParseError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            if position != len(chains[chain]) + 1:
                raise ParseError(f"{path}:{number}: chain {chain} position {position} out of order")
            chains[chain].append(name)
    if sorted(chains) != list(range(CHAINS)):
        raise ParseError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# TRACE
def trace_back(netlist, kinds, net, scan_cells):
    """Follow a net back through buffers and inverters to a flop or port."""
    inversions = 0
    for _ in range(MAX_HOPS):
        if net is None:
            return None, inversions, "unconnected"
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions, f"net {net} has no driver"
        instance, pin = driver
        if instance == "port":
            return ("port", pin), inversions, None
        cell = netlist.instances[instance]
        kind = kinds.get(cell)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            inputs = [net for name, net in netlist.pins[instance].items() if name != pin]
            net = inputs[0] if inputs else None
            continue
        if cell in scan_cells:
            return (instance, pin), inversions, None
        return None, inversions, f"net {net} comes from {instance} ({cell}), no buffer, inverter or scan flop"
    return None, inversions, f"more than {MAX_HOPS} cells between two stages"


def clock_source(netlist, kinds, instance):
    net = netlist.pins[instance].get("CLK")
    for _ in range(MAX_HOPS):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        source, pin = driver
        if source == "port":
            return pin
        cell = netlist.instances[source]
        if kinds.get(cell) in ("buffer", "inverter"):
            net = next(net for name, net in netlist.pins[source].items() if name != pin)
        elif "CLK" in netlist.pins[source] and "GCLK" == pin:
            net = netlist.pins[source]["CLK"]
        else:
            return None
    return None


def trace_chain(netlist, kinds, scan_cells, chain, flops):
    problems = []
    inverting = 0
    previous = f"scan_in[{chain}]"
    domains = set()
    for position, flop in enumerate(flops + [None], 1):
        if flop is None:
            net = f"scan_out[{chain}]"
            if netlist.ports.get(net) != "output":
                problems.append(f"no output port {net}")
                break
            label = net
        else:
            cell = netlist.instances.get(flop)
            if cell is None:
                problems.append(f"position {position}: {flop} is not in the netlist")
                previous = None
                continue
            if cell not in scan_cells:
                problems.append(f"position {position}: {flop} is a {cell}, no scan flop")
                previous = None
                continue
            domains.add(clock_source(netlist, kinds, flop))
            net = netlist.pins[flop].get("SI")
            label = f"SI of {flop}"
        source, inversions, problem = trace_back(netlist, kinds, net, scan_cells)
        if problem:
            problems.append(f"position {position}: {label}: {problem}")
        elif previous is not None:
            found = source[1] if source[0] == "port" else source[0]
            if found != previous:
                problems.append(f"position {position}: {label} comes from {found}, not {previous}")
            else:
                inverting += inversions + (source[1] == "QN")
        previous = flop
    if len(domains) != 1 or None in domains:
        problems.append("clocks " + ", ".join(sorted(str(domain) for domain in domains)))
    return inverting, (domains.pop() if len(domains) == 1 else "mixed"), problems


def write_views(path, netlist, directions, ports):
    """LVT and SLVT cells as their RVT model, which has the same function."""
    with open(path, "w") as handle:
        for cell in sorted(set(netlist.instances.values())):
            match = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL)", cell)
            if not match:
                continue
            model = match.group(1) + "R"
            if model not in directions:
                raise ParseError(f"{cell} has no RVT model {model}")
            pins = ports[model]
            handle.write(f"module {cell} ({', '.join(pins)});\n")
            for pin in pins:
                handle.write(f"  {directions[model][pin]} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"  {model} rvt ({connections});\nendmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    try:
        directions, kinds, ports = read_models(arguments.models)
        netlist = read_netlist(arguments.netlist, directions)
        chains = read_order(arguments.order)
        write_views(arguments.views, netlist, directions, ports)
    except (ParseError, OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1

    scan_cells = {cell for cell, pins in directions.items() if "SI" in pins and "CLK" in pins}
    listed = [flop for chain in range(CHAINS) for flop in chains[chain]]
    stitched = {name for name, cell in netlist.instances.items() if cell in scan_cells}
    failed = False
    if len(listed) != len(set(listed)):
        print(f"ERROR the scan order lists {len(listed) - len(set(listed))} flops twice")
        failed = True
    for flop in sorted(stitched - set(listed))[:10]:
        print(f"ERROR scan flop {flop} is in no chain")
        failed = True

    with open(arguments.table, "w") as table:
        for chain in range(CHAINS):
            flops = chains[chain]
            inverting, domain, problems = trace_chain(netlist, kinds, scan_cells, chain, flops)
            if problems:
                # The cells alone give the polarity when the links can't.
                inverting = sum(1 for flop in flops if "QN" in directions.get(netlist.instances.get(flop), {}))
            table.write(f"{chain} {len(flops)} {inverting}\n")
            state = "fail" if problems else "pass"
            print(f"TRACE {chain} {domain} {len(flops)} {inverting} {state}")
            for problem in problems[:5]:
                print(f"  chain {chain} {problem}")
            if len(problems) > 5:
                print(f"  chain {chain} and {len(problems) - 5} more")
            failed = failed or bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
