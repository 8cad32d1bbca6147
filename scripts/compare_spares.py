#!/usr/bin/env python3
# Usage: python3 scripts/compare_spares.py REFERENCE --def DEF --islands PLAN --lef LEF ... [--release 2.0]
#        python3 scripts/compare_spares.py REFERENCE --write --def DEF --islands PLAN --lef LEF ... --release 2.0
import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spare_reach as spares_of  # noqa: E402

# A later metal-only change on a layout of the slot rests on its spares,
# so a new base of the slot keeps the released base's islands where they
# were planned, the same cells by type in each, and at least as many
# spares of each type within reach of each of the released base's unit
# regions. Those regions are kept in the reference, since they follow the
# placement of each layout's registers.
ISLANDS = "spare_islands.csv"
REACH = "spare_reach.csv"


def read_table(path):
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split(",") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if len(rows) < 2:
        sys.exit(f"FAIL no rows in {path}")
    return rows[0], rows[1:]


def layout_tables(layout, plan_path, lefs, boxes=None):
    try:
        rows, components, nets = spares_of.read_def(layout)
        macros = spares_of.read_lefs(lefs)
    except (spares_of.CheckError, OSError, ValueError) as error:
        sys.exit(f"FAIL cannot read the layout: {error}")
    unknown = sorted({master for master, *_rest in components.values() if master not in macros})
    if unknown:
        sys.exit(f"FAIL masters {', '.join(unknown[:3])} in no LEF given")
    pin_net, net_driver = spares_of.connectivity(nets, components, macros)
    kinds, _, _, problems = spares_of.spare_kinds(components, macros, pin_net, net_driver)
    if problems or not kinds:
        sys.exit(f"FAIL {', '.join(problems[:3]) or f'no spare cell in {layout}'}")

    # Cells by type in each island
    mix = {}
    for name, (master, *_rest) in components.items():
        if not name.startswith(spares_of.SPARE_PREFIX):
            continue
        kind = spares_of.base_name(master)
        if kind == spares_of.FLOP:
            port = spares_of.clock_port(pin_net.get((name, "CLK")), pin_net, net_driver, components)
            kind = f"{kind} {port or 'unclocked'}"
        island = name[len(spares_of.SPARE_PREFIX):].split("_")[0]
        mix.setdefault(island, {}).setdefault(kind, 0)
        mix[island][kind] += 1
    try:
        with open(plan_path) as handle:
            plan = {fields[0]: (fields[1], fields[2]) for fields in
                    (line.split() for line in handle if line.strip() and not line.startswith("#"))}
    except (OSError, IndexError) as error:
        sys.exit(f"FAIL cannot read the island plan {plan_path}: {error}")
    types = sorted(kinds)
    islands = [["island", "x_um", "y_um"] + types]
    for island in sorted(set(plan) | set(mix), key=int):
        x, y = plan.get(island, ("none", "none"))
        islands.append([island, x, y] + [str(mix.get(island, {}).get(kind, 0)) for kind in types])

    # Spares of each type within reach of the worst row point of each unit's
    # region, counted at their island's planned centre, so that the same
    # plan gives the same reach however the legalizer settled the cells. The
    # regions follow the registers' placement, so a layout is judged on the
    # released base's regions when they are given.
    regions = boxes or {unit: tuple(f"{value:.3f}" for value in box)
                        for unit, box in spares_of.unit_regions(components).items()}
    planned = {kind: [] for kind in types}
    for island, cells in mix.items():
        if island in plan:
            for kind, count in cells.items():
                planned[kind] += [tuple(float(value) for value in plan[island])] * count
    samples = spares_of.sample_points(rows, 1.0)
    reach = [["region", "x0_um", "y0_um", "x1_um", "y1_um"] + types]
    for unit in sorted(regions):
        counts = spares_of.worst_reach(samples, tuple(float(value) for value in regions[unit]), planned, types)
        reach.append([unit] + list(regions[unit]) + [str(counts[kind]) for kind in types])
    return islands, reach


def write(path, note, table):
    with open(path, "w") as handle:
        handle.write(note + "\n")
        for row in table:
            handle.write(",".join(row) + "\n")
    print(f"wrote {path}: {len(table) - 1} rows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="folder of the released base's spare tables")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--islands", required=True, help="the flow's plan of the islands")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--release", default="2.0", help="the release that the reference comes from")
    parser.add_argument("--write", action="store_true", help="write the layout's tables into REFERENCE")
    args = parser.parse_args()
    boxes = None
    if not args.write:
        header, reference = read_table(f"{args.reference}/{REACH}")
        boxes = {row[0]: tuple(row[1:5]) for row in reference}
    islands, reach = layout_tables(args.layout, args.islands, args.lef, boxes)
    if args.write:
        os.makedirs(args.reference, exist_ok=True)
        note = (f"# Generated by scripts/compare_spares.py --write from {args.layout} and {args.islands} "
                f"(release {args.release}); do not edit.")
        write(f"{args.reference}/{ISLANDS}", note, islands)
        write(f"{args.reference}/{REACH}", note, reach)
        return
    release = f"release {args.release}'s"
    failures = []

    # ISLANDS AND MIX
    header, reference = read_table(f"{args.reference}/{ISLANDS}")
    if islands[0] != header:
        failures.append(f"spare types {' '.join(islands[0][3:])}, {release} {' '.join(header[3:])}")
    else:
        placed = {row[0]: row for row in islands[1:]}
        wanted = {row[0]: row for row in reference}
        missing = sorted(set(wanted) - set(placed), key=int)
        # Islands numbered after the reference's are added over unit regions
        # of the new placement that no released island lies over. They are
        # reported and leave the released islands as they were.
        added = sorted((island for island in set(placed) - set(wanted) if int(island) >= len(reference)), key=int)
        extra = sorted(set(placed) - set(wanted) - set(added), key=int)
        for island in added:
            print(f"NOTE island {island} at ({placed[island][1]}, {placed[island][2]}) is added after {release} islands")
        moved = [island for island in sorted(set(wanted) & set(placed), key=int) if placed[island][1:3] != wanted[island][1:3]]
        mixed = [island for island in sorted(set(wanted) & set(placed), key=int) if placed[island][3:] != wanted[island][3:]]
        for island in missing[:3]:
            failures.append(f"island {island} of {release} at ({wanted[island][1]}, {wanted[island][2]}) is missing")
        for island in extra[:3]:
            failures.append(f"island {island} is not one of {release}")
        for island in moved[:3]:
            failures.append(f"island {island} planned at ({placed[island][1]}, {placed[island][2]}), "
                            f"{release} at ({wanted[island][1]}, {wanted[island][2]})")
        for island in mixed[:3]:
            changes = [(kind, have, want) for kind, have, want in zip(header[3:], placed[island][3:], wanted[island][3:])
                       if have != want]
            failures.append(f"island {island} holds {', '.join(f'{have} {kind}' for kind, have, _ in changes)} against "
                            f"{', '.join(f'{want} {kind}' for kind, _, want in changes)} in release {args.release}")
        trouble = len(set(missing) | set(extra) | set(moved) | set(mixed))
        if len(missing) > 3 or len(extra) > 3 or len(moved) > 3 or len(mixed) > 3:
            failures.append(f"{trouble} islands differ from {release} in all")
        if not trouble:
            cells = sum(int(value) for row in reference for value in row[3:])
            print(f"PASS islands: {len(reference)} islands of {release} plan with its {cells} cells by type in each")

    # REACH
    header, reference = read_table(f"{args.reference}/{REACH}")
    if reach[0] != header:
        failures.append(f"reach table types {' '.join(reach[0][5:])}, {release} {' '.join(header[5:])}")
    else:
        found = {row[0]: row[5:] for row in reach[1:]}
        short = []
        for row in reference:
            region = row[0]
            for kind, have, want in zip(header[5:], found[region], row[5:]):
                if int(have) < int(want):
                    short.append(f"{region}: {have} {kind} within {spares_of.REACH:g} um, {release} {want}")
        failures += short[:5]
        if len(short) > 5:
            failures.append(f"{len(short)} regions and types short of {release} reach in all")
        if not short:
            lowest = numpy.array([[int(value) for value in row] for row in found.values()]).min(axis=0)
            print(f"PASS reach: each of {release} {len(reference)} unit regions has at least {release} count of spares "
                  f"of each type within {spares_of.REACH:g} um (fewest: "
                  f"{', '.join(f'{kind} {count}' for kind, count in zip(header[5:], lowest))})")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
