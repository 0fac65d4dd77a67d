#!/usr/bin/env python3
"""Hold a placed bdof DEF and the flow settings to the floorplan of the plan."""

import argparse
import glob
import os
import re
import sys

# Floorplan targets
UTILIZATION_RANGE = (60.0, 75.0)  # percent of the core, cells and macros, after scan swap and repair
BAND_DEPTH_RANGE = (20.0, 30.0)  # um, pass-through band along the south edge
BAND_DENSITY_RANGE = (40.0, 60.0)  # percent of the band's area that blockages take
TILE_ORDER = [("ref0", 4), ("pred0", 5), ("pred1", 5), ("ref1", 4)]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Edge of each port group, and the half of the edge where the plan gives one
PIN_SIDES = [
    (r"cmd_", "W", None),
    (r"reg_", "W", None),
    (r"csr_clk$|csr_rst_n$", "W", None),
    (r"scan_en$|test_mode$|scan_in", "W", None),
    (r"pt_in_|pt_rst_n$", "W", "lower"),
    (r"fetch_", "N", None),
    (r"out_", "S", None),
    (r"clk$|rst_n$", "S", "centre"),
    (r"pt_out_", "E", "lower"),
    (r"scan_out", "E", None),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = found.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = []
    for entry in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        name, master = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orient = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else (0, 0, None)
        components.append((name.replace("\\", ""), master, x, y, orient))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    pins = []
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name:
            pins.append((name.group(1).replace("\\", ""), layer.group(1) if layer else None,
                         (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                         use.group(1) if use else "SIGNAL"))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        density = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
        for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            blockages.append(([int(v) / units for v in box.groups()], float(density.group(1)) if density else 100.0))
    return die, rows, components, pins, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell sizes (default: the platform's)")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = arguments.lef or glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")) + \
        [os.path.join(flow_home, "platforms/asap7/lef/fakeregfile_64x64.lef")]
    sizes = read_lef_sizes(lefs)
    settings = read_config(arguments.config)
    die, rows, components, pins, blockages = read_def(arguments.def_file)
    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    if not rows or not components:
        check(False, f"{arguments.def_file} has no rows or no components")
        return 1
    core_x0 = min(x for x, y, w in rows)
    core_y0 = min(y for x, y, w in rows)
    core_x1 = max(x + w for x, y, w in rows)
    core_y1 = max(y for x, y, w in rows) + 0.27
    die_x0, die_y0, die_x1, die_y1 = die

    # Utilization
    macros = [c for c in components if sizes.get(c[1], (0, 0))[0] > 5.0]
    cell_area = 0.0
    for name, master, x, y, orient in components:
        if master not in sizes:
            check(False, f"no size for {master}")
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master) or (name, master, x, y, orient) in macros:
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    macro_area = sum(sizes[m][0] * sizes[m][1] for _, m, _, _, _ in macros)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = UTILIZATION_RANGE
    check(low <= utilization <= high, f"utilization {utilization:.1f}% within {low:.0f} to {high:.0f}%")
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    check(2.0 <= aspect <= 2.4, f"outline {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um, {aspect:.2f}:1")

    # Macro row
    tiles = {}
    outputs = []
    for name, master, x, y, orient in macros:
        found = re.match(r"u_(ref0|pred0|pred1|ref1)_bank(\d+)[./]u_macro$", name)
        if found:
            tiles[(found.group(1), int(found.group(2)))] = (x, y, orient)
        elif re.match(r"u_out_bank\d+[./]u_macro$", name):
            outputs.append((x, y, orient))
    expected = [(store, bank) for store, count in TILE_ORDER for bank in range(count)]
    check(sorted(tiles) == sorted(expected), f"{len(tiles)} tile macros found, {len(expected)} planned")
    if sorted(tiles) == sorted(expected):
        by_x = sorted(tiles, key=lambda key: tiles[key][0])
        check(by_x == expected, "tile macros west to east: ref0, pred0, pred1, ref1, banks in order")
        check(len({round(tiles[key][1], 3) for key in tiles}) == 1, "tile macros in one row")
        orients = [tiles[key][2] for key in by_x]
        check(orients == ["N", "FN"] * (len(orients) // 2), "tile macros unrotated, in back-to-back pairs (R0, MY)")
        row_top = max(y for x, y, o in tiles.values()) + 28.0
        check(3.0 <= core_y1 - row_top <= 7.0, f"north band {core_y1 - row_top:.1f} um")
    check(len(outputs) == 2, f"{len(outputs)} output macros found, 2 planned")
    if len(outputs) == 2:
        centre = (min(x for x, y, o in outputs) + max(x for x, y, o in outputs) + 8.36) / 2
        check(abs(centre - (core_x0 + core_x1) / 2) < 0.05 * (core_x1 - core_x0),
              f"output macros centred at x {centre:.1f} um")
        check(sorted(o for x, y, o in outputs) == ["FN", "N"], "output macros face each other")

    # Keep-outs
    # The band is blocked for half its area, by partial blockages or by full ones over part of its rows.
    band = [(box, density) for box, density in blockages
            if box[1] <= core_y0 + BAND_DEPTH_RANGE[1] and box[2] - box[0] >= 0.9 * (core_x1 - core_x0)]
    check(bool(band), "placement blockages across the south edge")
    if band:
        band_top = max(box[3] for box, density in band)
        blocked = sum((box[2] - box[0]) * (box[3] - box[1]) * (100.0 - density if density < 100.0 else 100.0)
                      for box, density in band)
        share = blocked / ((band_top - core_y0) * (core_x1 - core_x0))
        check(BAND_DEPTH_RANGE[0] <= band_top - core_y0 <= BAND_DEPTH_RANGE[1],
              f"pass-through band {band_top - core_y0:.1f} um deep")
        check(BAND_DENSITY_RANGE[0] <= share <= BAND_DENSITY_RANGE[1], f"pass-through band {share:.0f}% blocked")
        for x, y, orient in outputs:
            check(y >= band_top, f"output macro at y {y:.1f} um clears the band")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    overlaps = 0
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        for row_x, row_y, row_width in rows:
            if row_x < x + width + halo_x - 0.01 and row_x + row_width > x - halo_x + 0.01 and \
               row_y < y + height + halo_y - 0.01 and row_y + 0.27 > y - halo_y + 0.01:
                overlaps += 1
    check(halo_x > 0 and halo_y > 0 and overlaps == 0,
          f"rows kept {halo_x} x {halo_y} um from every macro ({overlaps} rows inside)")

    # Pin sides
    edge_tolerance = 0.5
    for pattern, side, part in PIN_SIDES:
        group = [p for p in pins if re.match(pattern, p[0]) and p[3] == "SIGNAL"]
        wrong = []
        for name, layer, place, use in group:
            if place is None:
                wrong.append(name)
                continue
            x, y = place
            on_edge = {"W": x - die_x0 < edge_tolerance, "E": die_x1 - x < edge_tolerance,
                       "S": y - die_y0 < edge_tolerance, "N": die_y1 - y < edge_tolerance}[side]
            if part == "lower":
                on_edge = on_edge and y < (die_y0 + die_y1) / 2
            if part == "centre":
                on_edge = on_edge and abs(x - (die_x0 + die_x1) / 2) < 5.0
            if not on_edge:
                wrong.append(name)
        check(group and not wrong, f"{len(group)} pins /{pattern}/ on edge {side}" + (f" ({part})" if part else "") +
              (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    fetch_x = []
    for store, count in TILE_ORDER:
        xs = [p[2][0] for p in pins if p[0].startswith(f"fetch_{store}_") and p[2]]
        fetch_x.append(sum(xs) / len(xs) if xs else 0.0)
    check(fetch_x == sorted(fetch_x) and all(fetch_x), "fetch pins west to east: ref0, pred0, pred1, ref1")

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    check(top in ROUTING_LAYERS and bottom in ROUTING_LAYERS, f"signal routing {bottom} to {top}, within M1 to M7")
    high_pins = [p[0] for p in pins if p[3] == "SIGNAL" and p[1] not in ROUTING_LAYERS]
    check(not high_pins, "signal pins on M1 to M7" + (f", not {high_pins[0]}" if high_pins else ""))

    print(f"{len(failures)} failed" if failures else "floorplan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(2)
