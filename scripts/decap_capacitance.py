#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

SIZES = ("1", "2", "4", "6", "10")
FLAVORS = ("R", "L", "SL")
SIMULATION_SECONDS = 900             # one deck; on a loaded machine one took over 120 s
SUPPLY = 0.7                         # V, the typical corner at which sign-off reads the drop
FREQUENCY = 1e6                      # Hz, far below any corner of the cells' own RC


class MeasureError(Exception):
    pass


# KIT NETLISTS
# The kit's netlists are extracted with parasitics. Its models run in the
# simulator as OSDI devices, whose instance names must start with N and
# which take the fin count in place of a width.
def read_netlists(path):
    with open(path) as handle:
        designs = re.split(r"(?m)^\* Design:\s*", handle.read())
    return {design.split(None, 1)[0]: design for design in designs[1:] if design.strip()}


def cell_netlist(designs, path, cell):
    if cell not in designs:
        raise MeasureError(f"{cell} is not in {path}")
    text = re.sub(r"(?m)^M(\w+)", r"N\1", designs[cell])
    return re.sub(r"(?m)^(N.*?) W=\S+", r"\1", text)


def measure(kit, cell, netlist, work):
    cell_file = os.path.join(work, f"{cell}.sp")
    deck_file = os.path.join(work, f"{cell}.deck.sp")
    with open(cell_file, "w") as handle:
        handle.write("* " + netlist)
    with open(deck_file, "w") as handle:
        handle.write(f"""{cell} between VDD and VSS
.include {kit}/models/ngspice/7nm_TT.pm
.include {cell_file}
X1 0 supply {cell}
V1 supply 0 DC {SUPPLY} AC 1
.control
pre_osdi {kit}/models/osdi/bsimcmg.osdi
op
print -i(V1)
ac lin 1 {FREQUENCY} {FREQUENCY}
print imag(-i(V1))
.endc
.end
""")
    run = subprocess.run(["ngspice", "-b", deck_file], capture_output=True, text=True, cwd=work, timeout=SIMULATION_SECONDS)
    leakage = re.search(r"^-i\(v1\) = (\S+)$", run.stdout, re.M)
    current = re.search(r"^imag\(-i\(v1\)\) = (\S+)$", run.stdout, re.M)
    if run.returncode != 0 or not leakage or not current:
        raise MeasureError(f"{cell}: no result from the simulator (exit {run.returncode})\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    capacitance = float(current.group(1)) / (2 * 3.141592653589793 * FREQUENCY)
    if capacitance <= 0:
        raise MeasureError(f"{cell}: capacitance {capacitance} F is not positive")
    return capacitance * 1e15, float(leakage.group(1)) * 1e12


def main():
    parser = argparse.ArgumentParser(description="Small-signal capacitance and leakage of the kit's DECAP cells at TT")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    try:
        with tempfile.TemporaryDirectory() as work:
            for flavor in FLAVORS:
                path = os.path.join(arguments.kit, "netlist", f"asap7sc7p5t_28_{flavor}.sp")
                designs = read_netlists(path)
                for size in SIZES:
                    cell = f"DECAPx{size}_ASAP7_75t_{flavor}"
                    capacitance, leakage = measure(arguments.kit, cell, cell_netlist(designs, path, cell), work)
                    rows.append((cell, capacitance, leakage))
    except (MeasureError, OSError, subprocess.TimeoutExpired) as error:
        print(f"decap capacitance: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(f"# cell capacitance_fF leakage_pA, TT models, {SUPPLY} V, {FREQUENCY:.0e} Hz\n")
        for cell, capacitance, leakage in rows:
            handle.write(f"{cell} {capacitance:.3f} {leakage:.2f}\n")
    print(open(arguments.out).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
