"""Instances of a DEF or a Verilog netlist, and cell sizes from LEF, for the layout checks."""

import gzip
import pathlib
import re

# Physical-only cells: taps, fill and decap
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")


def open_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def def_components(path):
    """(instance, master) pairs from the COMPONENTS section of a DEF."""
    components = []
    inside = False
    with open_text(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components.append((match.group(1), match.group(2)))
    raise ValueError(f"{path}: no complete COMPONENTS section")


def netlist_instances(path):
    """(instance, master) pairs of the cells that a flat Verilog netlist instantiates."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open_text(path) as text:
        found = pattern.findall(text.read())
    return [(instance, master) for master, instance in found if master not in keywords]


def instances(path):
    if ".def" in pathlib.Path(path).suffixes:
        return def_components(path)
    return netlist_instances(path)


def def_core_area(path, sites):
    """Core box in um: the bounding box of the DEF's rows, with the site sizes from LEF."""
    units = None
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    with open_text(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                site, x, y = fields[2], int(fields[3]), int(fields[4])
                columns, rows = int(fields[7]), int(fields[9])
                step_x, step_y = int(fields[11]), int(fields[12])
                width, height = sites[site]
                x0, y0 = min(x0, x / units), min(y0, y / units)
                x1 = max(x1, x / units + (columns - 1) * step_x / units + width)
                y1 = max(y1, y / units + (rows - 1) * step_y / units + height)
            elif line.startswith("COMPONENTS"):
                break
    if units is None or x1 < x0:
        raise ValueError(f"{path}: no units or rows")
    return x0, y0, x1, y1


def lef_sizes(paths):
    """Width and height in um of every MACRO and SITE in the LEF files, as two dictionaries."""
    macros = {}
    sites = {}
    for path in paths:
        name = None
        table = None
        with open_text(path) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("MACRO", "SITE") and len(fields) > 1:
                    name = fields[1]
                    table = macros if fields[0] == "MACRO" else sites
                elif fields[0] == "SIZE" and name is not None:
                    table[name] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return macros, sites
