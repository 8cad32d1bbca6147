#!/usr/bin/env python3
# Usage: python3 scripts/compare_slot_views.py REFERENCE_VIEWS VIEWS
import argparse
import re
import sys

# A layout for release 1.0's slot must give the node top the same block:
# the same LEF size and pins, pin order, bumps and grid. Comment lines name
# the DEF that a view came from and are left out.
TABLES = ("orne_vmu_pins.csv", "orne_vmu_bumps.csv", "orne_vmu_grid.csv")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")


def table_rows(path):
    return [line for line in read(path).splitlines() if line and not line.startswith("#")]


# Every PIN section is compared whole as text (direction, use, layers and
# shapes), signal and supply pins alike. Obstructions may differ.
def lef_pins(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        lines = [line.strip() for line in match.group(2).splitlines() if line.strip()]
        if not any(line.startswith("RECT") for line in lines):
            sys.exit(f"FAIL pin {match.group(1)} has no shape in {path}")
        pins[match.group(1)] = lines
    if not pins:
        sys.exit(f"FAIL no PIN in {path}")
    return size.groups(), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("views")
    args = parser.parse_args()

    failures = []
    for name in TABLES:
        reference = table_rows(f"{args.reference}/{name}")
        rows = table_rows(f"{args.views}/{name}")
        if not reference:
            sys.exit(f"FAIL no rows in {args.reference}/{name}")
        if rows == reference:
            print(f"PASS {name}: {len(rows)} rows as release 1.0's")
            continue
        for index, (old, new) in enumerate(zip(reference, rows)):
            if old != new:
                failures.append(f"{name} row {index + 1} differs from release 1.0's: '{new}' for '{old}'")
                break
        else:
            failures.append(f"{name} has {len(rows)} rows, release 1.0's {len(reference)}")

    reference_size, reference_pins = lef_pins(f"{args.reference}/orne_vmu.lef")
    size, pins = lef_pins(f"{args.views}/orne_vmu.lef")
    if size != reference_size:
        failures.append(f"LEF size {' x '.join(size)} um, release 1.0's {' x '.join(reference_size)} um")
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    changed = sorted(name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name])
    if missing or extra:
        failures.append(f"LEF pins missing {missing[:5]}, not in release 1.0 {extra[:5]}")
    for name in changed[:5]:
        failures.append(f"LEF pin {name} differs from release 1.0's")
    if len(changed) > 5:
        failures.append(f"{len(changed)} LEF pins differ from release 1.0's in all")
    if not failures:
        print(f"PASS orne_vmu.lef: size {' x '.join(size)} um and {len(pins)} PIN sections as release 1.0's")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
