#!/usr/bin/env python3
"""SLVT share of the standard cells in a bdof layout or netlist."""

import argparse
import collections
import re
import sys

import layout_cells

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--cap", type=float, default=32.0, help="SLVT cap in percent of standard cells")
    parser.add_argument("--plan", type=float, default=24.0, help="planned SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    physical = collections.Counter()
    others = collections.Counter()
    for _, master in layout_cells.instances(args.layout):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", master)
        if not match:
            others[master] += 1
        elif layout_cells.TAP.match(master):
            physical["tap"] += 1
        elif layout_cells.FILL.match(master):
            physical["fill and decap"] += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: no standard cells in {args.layout}")
        print("0 passed, 1 failed")
        return 1

    print(f"{args.layout}: {total} standard cells")
    left_out = [f"{count} {name}" for name, count in sorted(physical.items()) + sorted(others.items())]
    print("left out: " + (", ".join(left_out) or "nothing"))
    print(f"{'flavour':8} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")

    share = 100.0 * counts["SLVT"] / total
    passed = share <= args.cap
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {share:.1f}% of standard cells, cap {args.cap:.0f}%, "
          f"planned {args.plan:.0f}%")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_vt: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
