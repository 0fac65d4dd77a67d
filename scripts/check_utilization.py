#!/usr/bin/env python3
"""Core utilization of bdof at the floorplan and in the final layout."""

import argparse
import collections
import sys

import layout_cells


def areas(path, macros, sizes):
    """Area in um2 of standard cells, taps and macros; fill and decap are left out."""
    totals = collections.Counter()
    unknown = set()
    for _, master in layout_cells.instances(path):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if layout_cells.FILL.match(master):
            continue
        if master in macros:
            totals["macros"] += width * height
        elif layout_cells.TAP.match(master):
            totals["taps"] += width * height
        else:
            totals["cells"] += width * height
    if unknown:
        raise ValueError(f"{path}: no LEF size for {' '.join(sorted(unknown))}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF at the end of the floorplan")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--synthesis", help="synthesized netlist, for its share of the floorplan core")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files whose cells count as macros")
    parser.add_argument("--start", type=float, default=62.0, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed miss of the start in points")
    args = parser.parse_args()

    sizes, sites = layout_cells.lef_sizes(args.lef + args.macro_lef)
    macros = set(layout_cells.lef_sizes(args.macro_lef)[0])

    rows = []
    for stage, path in (("floorplan", args.floorplan), ("final", args.final)):
        x0, y0, x1, y1 = layout_cells.def_core_area(path, sites)
        core = (x1 - x0) * (y1 - y0)
        totals = areas(path, macros, sizes)
        rows.append((stage, x1 - x0, y1 - y0, core, totals))
    if args.synthesis:
        core = rows[0][3]
        rows.insert(0, ("synthesis", rows[0][1], rows[0][2], core, areas(args.synthesis, macros, sizes)))

    print(f"{'stage':10} {'core um':>15} {'cells':>8} {'taps':>6} {'macros':>7} {'utilization':>12}")
    utilization = {}
    for stage, width, height, core, totals in rows:
        used = totals["cells"] + totals["taps"] + totals["macros"]
        utilization[stage] = 100.0 * used / core
        print(f"{stage:10} {width:7.1f} x {height:5.1f} {totals['cells']:8.0f} {totals['taps']:6.0f} "
              f"{totals['macros']:7.0f} {utilization[stage]:11.1f}%")
    print("Areas in um2, fill and decap left out.")
    if args.synthesis:
        print("The synthesis row puts the synthesized netlist, before the scan swap, into the floorplan's core.")

    miss = utilization["floorplan"] - args.start
    passed = abs(miss) <= args.tolerance
    print(f"{'PASS' if passed else 'FAIL'} starting utilization {utilization['floorplan']:.1f}% at the floorplan, "
          f"{miss:+.1f} points from {args.start:.0f}% (tolerance {args.tolerance:.0f} points)")
    print(f"placed utilization {utilization['final']:.1f}% in the final layout")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check_utilization: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
