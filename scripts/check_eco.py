#!/usr/bin/env python3
"""An ECO layout against the routed base it was made from: footprint, clock tree, macros and power grid."""

import argparse
import hashlib
import re
import sys

import layout_cells

MACRO = re.compile(r"^fakeregfile_")
CELL = re.compile(r"^([A-Za-z0-9]+?)x(\w+?)_ASAP7_75t_(L|SL|R)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Components (name: master, x, y, orientation), clock nets (name: connections) and the supply wiring's digest."""
    components = {}
    clock_nets = {}
    supply = hashlib.sha256()
    section = None
    net_text = None
    sections_seen = set()
    with layout_cells.open_text(path) as text:
        for line in text:
            if section is None:
                for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                        sections_seen.add(name)
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orientation = match.groups()
                    components[name] = (master, int(x), int(y), orientation)
                elif line.strip().startswith("-"):
                    raise ValueError(f"{path}: component line not understood: {line.strip()}")
            elif section == "SPECIALNETS":
                supply.update(line.encode())
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net_text = stripped
                elif net_text is not None:
                    net_text += " " + stripped
                if net_text is not None and ("+ ROUTED" in net_text or net_text.endswith(";")):
                    header = net_text.split("+ ROUTED")[0]
                    if "+ USE CLOCK" in header:
                        name = header.split()[1]
                        clock_nets[name] = sorted(CONNECTION.findall(header.split("+")[0]))
                    net_text = None
    missing = {"COMPONENTS", "SPECIALNETS", "NETS"} - sections_seen
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} section")
    return components, clock_nets, supply.hexdigest()


def standard(master):
    return not (MACRO.match(master) or layout_cells.TAP.match(master) or layout_cells.FILL.match(master))


def footprint(base, eco, limit):
    base_cells = {name: value for name, value in base.items() if standard(value[0])}
    eco_cells = {name: value for name, value in eco.items() if standard(value[0])}
    swapped = set()
    resized = set()
    moved = set()
    for name, (master, x, y, orientation) in base_cells.items():
        if name not in eco_cells:
            continue
        new_master, new_x, new_y, new_orientation = eco_cells[name]
        if new_master != master:
            old_match, new_match = CELL.match(master), CELL.match(new_master)
            if old_match and new_match and old_match.group(1, 2) == new_match.group(1, 2):
                swapped.add(name)
            else:
                resized.add(name)
        if (new_x, new_y, new_orientation) != (x, y, orientation):
            moved.add(name)
    removed = set(base_cells) - set(eco_cells)
    added = set(eco_cells) - set(base_cells)
    changed = swapped | resized | moved | removed | added
    share = 100.0 * len(changed) / len(base_cells)

    print(f"base standard cells {len(base_cells)} (fill, decap, taps and macros left out)")
    print(f"{'change':16} {'cells':>6}")
    for label, group in (("flavour swapped", swapped), ("resized", resized), ("moved", moved),
                         ("added", added), ("removed", removed)):
        print(f"{label:16} {len(group):6d}")
    print(f"{'changed in all':16} {len(changed):6d}")
    passed = share <= limit
    print(f"{'PASS' if passed else 'FAIL'} ECO footprint {share:.2f}% of standard cells, limit {limit:.0f}%")
    return passed


def family(master):
    match = CELL.match(master)
    return (match.group(1), match.group(3)) if match else (master, None)


FLOP = re.compile(r"^(SDF|DFF)")


def new_sinks(name, base_connections, eco_connections, base_components, eco_components):
    """Pins that a functional change may add to a clock net: clock pins of new flops, on a leaf net of flops."""
    base_pins = set(base_connections)
    added = [entry for entry in eco_connections if entry not in base_pins]
    if base_pins - set(eco_connections):
        return None
    leaf = any(pin == "CLK" and FLOP.match(base_components[instance][0])
               for instance, pin in base_connections if instance != "PIN")
    for instance, pin in added:
        if not leaf or instance in base_components or pin != "CLK" or not FLOP.match(eco_components[instance][0]):
            return None
    return added


def clock_tree(base_components, base_nets, eco_components, eco_nets, sinks_allowed):
    faults = []
    if sorted(base_nets) != sorted(eco_nets):
        faults.append(f"clock nets differ: {len(base_nets)} in the base, {len(eco_nets)} in the ECO layout")
    tree_cells = set()
    sinks = 0
    for name, connections in base_nets.items():
        eco_connections = eco_nets.get(name, connections)
        if eco_connections != connections:
            added = new_sinks(name, connections, eco_connections, base_components, eco_components) \
                if sinks_allowed else None
            if added is None:
                faults.append(f"clock net {name} has other pins")
            else:
                sinks += len(added)
        for instance, pin in connections:
            if instance != "PIN" and pin in ("Y", "GCLK"):
                tree_cells.add(instance)
    for name in sorted(tree_cells):
        master, x, y, orientation = base_components[name]
        if name not in eco_components:
            faults.append(f"tree cell {name} removed")
            continue
        new_master, new_x, new_y, new_orientation = eco_components[name]
        if family(new_master) != family(master):
            faults.append(f"tree cell {name} is {new_master}, was {master}")
        if (new_x, new_y, new_orientation) != (x, y, orientation):
            faults.append(f"tree cell {name} moved")
    resized = sum(1 for name in tree_cells if name in eco_components
                  and eco_components[name][0] != base_components[name][0])
    print(f"clock nets {len(base_nets)}, tree cells {len(tree_cells)}, resized {resized}, new flop sinks {sinks}")
    for fault in faults[:20]:
        print(f"  {fault}")
    passed = not faults
    print(f"{'PASS' if passed else 'FAIL'} clock tree: {len(faults)} changes beyond buffer sizes")
    return passed


def macros_and_grid(base_components, base_supply, eco_components, eco_supply):
    faults = []
    base_macros = {name: value for name, value in base_components.items() if MACRO.match(value[0])}
    for name, value in base_macros.items():
        if eco_components.get(name) != value:
            faults.append(f"macro {name} moved, changed or removed")
    added = [name for name, value in eco_components.items() if MACRO.match(value[0]) and name not in base_macros]
    faults += [f"macro {name} added" for name in added]
    if base_supply != eco_supply:
        faults.append("supply wiring (SPECIALNETS) differs")
    print(f"macros {len(base_macros)}, supply wiring digest {base_supply[:16]}")
    for fault in faults[:20]:
        print(f"  {fault}")
    passed = not faults
    print(f"{'PASS' if passed else 'FAIL'} macros and power grid: {len(faults)} changes")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=3.0, help="ECO footprint limit in percent of standard cells")
    parser.add_argument("--new-sinks", action="store_true",
                        help="allow new flops as sinks of existing leaf nets, as a functional change adds them")
    args = parser.parse_args()

    base_components, base_nets, base_supply = read_def(args.base)
    eco_components, eco_nets, eco_supply = read_def(args.eco)
    results = [
        footprint(base_components, eco_components, args.limit),
        clock_tree(base_components, base_nets, eco_components, eco_nets, args.new_sinks),
        macros_and_grid(base_components, base_supply, eco_components, eco_supply),
    ]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check_eco: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
