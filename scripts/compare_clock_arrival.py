#!/usr/bin/env python3
import argparse
import re
import sys


def mean_arrival(path, clock):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    rows = {}
    for line in lines:
        match = re.match(r"^(\S+)\s+(flops|srams|all)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if match and match.group(1) == clock:
            rows[match.group(2)] = float(match.group(4))
    if "all" in rows:
        return rows["all"]
    if "flops" in rows:
        return rows["flops"]
    sys.exit(f"FAIL no {clock} row in {path}")


# The node top balances the block's neighbours against release 1.0's mean
# arrival at the registers, so a layout for the same slot must stay within
# the tolerance of it at every corner.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="release 1.0's clock reports, up to the corner")
    parser.add_argument("--layout", required=True, help="the compared layout's clock reports, up to the corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    args = parser.parse_args()

    failures = []
    print(f"{'corner':<7}{'1.0 mean_ps':>12}{'mean_ps':>10}{'diff_ps':>10}")
    for corner in args.corners:
        reference = mean_arrival(f"{args.reference}_{corner}.txt", args.clock)
        layout = mean_arrival(f"{args.layout}_{corner}.txt", args.clock)
        difference = layout - reference
        print(f"{corner:<7}{reference:>12.1f}{layout:>10.1f}{difference:>+10.1f}")
        if abs(difference) > args.tolerance:
            failures.append(f"{args.clock} mean arrival at {corner} {layout:.1f} ps, {difference:+.1f} ps from release 1.0's "
                            f"{reference:.1f} ps, beyond {args.tolerance:.0f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {args.clock} mean arrival within {args.tolerance:.0f} ps of release 1.0's at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
