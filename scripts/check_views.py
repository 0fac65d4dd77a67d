#!/usr/bin/env python3
"""bdof's LEF abstract and timing views against the routed layout they were written from."""

import argparse
import bisect
import csv
import re
import sys

INTERFACES = ("cmd", "fetch", "out", "pt", "reg", "scan")
QUANTITIES = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LEF abstract

def read_lef(path, scale):
    """Size and pins of the single macro, in database units."""
    words = re.sub(r"#.*", "", open(path).read()).split()
    size = None
    pins = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "SIZE":
            size = (round(float(words[index + 1]) * scale), round(float(words[index + 3]) * scale))
            index += 4
        elif word == "PIN":
            name = words[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            index += 2
            layer = None
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] in ("DIRECTION", "USE"):
                    pin[words[index].lower()] = words[index + 1]
                elif words[index] == "LAYER":
                    layer = words[index + 1]
                elif words[index] == "RECT":
                    corners = [round(float(value) * scale) for value in words[index + 1:index + 5]]
                    pin["shapes"].add((layer, *corners))
                index += 1
            pins[name] = pin
            index += 2
        else:
            index += 1
    if size is None or not pins:
        raise ValueError(f"{path}: no macro size or no pins")
    return size, pins


def read_def(path):
    """Database units, die box and pins of the routed layout."""
    scale = None
    die = None
    text = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS"):
                for line in layout:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                break
    if scale is None or die is None or not text:
        raise ValueError(f"{path}: no units, die area or pins")

    pins = {}
    for entry in " ".join(text).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: pin entry not understood: {entry.strip()[:80]}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
            elif word == "LAYER":
                start = index + 2
                while words[start] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    start += 2
                pending.append((words[index + 1], *[int(value) for value in words[start:start + 4]]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                if orientation != "N":
                    raise ValueError(f"{path}: pin {words[1]} has orientation {orientation}, which is not handled")
                for layer, x1, y1, x2, y2 in pending:
                    pin["shapes"].add((layer, x + x1 - die[0], y + y1 - die[1], x + x2 - die[0], y + y2 - die[1]))
                pending = []
            index += 1
        if pending:
            raise ValueError(f"{path}: pin {words[1]} has shapes without a placement")
        pins[words[1]] = pin
    return scale, (die[2] - die[0], die[3] - die[1]), pins


def check_abstract(lef_path, def_path, result):
    scale, die_size, layout_pins = read_def(def_path)
    size, view_pins = read_lef(lef_path, scale)

    result.report(size == die_size, f"size {size[0] / scale:.3f} x {size[1] / scale:.3f} um, layout "
                                    f"{die_size[0] / scale:.3f} x {die_size[1] / scale:.3f} um")

    missing = sorted(set(layout_pins) - set(view_pins))
    extra = sorted(set(view_pins) - set(layout_pins))
    result.report(not missing and not extra,
                  f"pin names: {len(view_pins)} in the view, {len(layout_pins)} in the layout"
                  + (f", missing {listed(missing)}" if missing else "")
                  + (f", not in the layout {listed(extra)}" if extra else ""))

    matched = 0
    for name in sorted(set(view_pins) & set(layout_pins)):
        view, layout = view_pins[name], layout_pins[name]
        if view == layout:
            matched += 1
            continue
        differences = [f"{key} {view[key]} in the view, {layout[key]} in the layout"
                       for key in ("direction", "use") if view[key] != layout[key]]
        if view["shapes"] != layout["shapes"]:
            differences.append(f"shapes {describe(view['shapes'], scale)} in the view, "
                               f"{describe(layout['shapes'], scale)} in the layout")
        result.report(False, f"pin {name}: " + "; ".join(differences))
    result.report(matched > 0, f"{matched} pins alike in direction, use, layers and position")


def listed(names, count=5):
    return " ".join(names[:count]) + (" ..." if len(names) > count else "")


def describe(shapes, scale):
    return " ".join(f"{layer} ({x1 / scale:g} {y1 / scale:g}) ({x2 / scale:g} {y2 / scale:g})"
                    for layer, x1, y1, x2, y2 in sorted(shapes)[:2]) + (" ..." if len(shapes) > 2 else "")


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = unquote(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [unquote(token) for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    statements(child)
                    if position >= len(tokens):
                        raise ValueError(f"{path}: group {name} is not closed")
                    position += 1
                    group.groups.append(child)
                else:
                    group.attributes[name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")

    top = Group("file", [])
    statements(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in str(text).replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def lookup(table, templates, point):
    """A table's value at the point, a dict of Liberty variable names, by linear interpolation."""
    rows = [numbers(row) for row in table.attributes["values"]]
    template = templates.get(table.arguments[0]) if table.arguments else None
    if template is None:
        return rows[0][0]
    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
    axes = [numbers((table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}") or [""])[0])
            for axis in (1, 2)]
    if variables[1] is None:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def view_figures(library):
    """A function that gives a port's figure in the view, at zero transition on every pin and at a given load."""
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError("the view is not in ps and fF")
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.arguments == ["bdof"]]
    if len(cells) != 1:
        raise ValueError("the view has no cell bdof")
    pins = {}
    for group in cells[0].groups:
        for pin in group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []:
            pins[pin.arguments[0]] = pin

    def figure(port, clock, quantity, edge, capacitance):
        pin = pins.get(port)
        if pin is None:
            return None
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
        kind = {"setup": "setup_rising", "hold": "hold_rising"}.get(quantity, "rising_edge")
        table = (edge + "_constraint") if quantity in ("setup", "hold") else ("cell_" + edge)
        values = [lookup(arc.find(table)[0], templates, point) for arc in pin.find("timing")
                  if arc.attributes.get("related_pin") == clock and arc.attributes.get("timing_type") == kind
                  and arc.find(table)]
        if not values:
            return None
        return min(values) if quantity == "clock_to_output_min" else max(values)

    return figure


# Port timing of the layout

def read_port_timing(path, corner):
    rows = []
    with open(path) as table:
        for row in csv.reader((line for line in table if not line.startswith("#")), delimiter="\t"):
            if len(row) != 7:
                raise ValueError(f"{path}: row of {len(row)} fields: {row}")
            row_corner, port, clock, quantity, edge, value, capacitance = row
            if row_corner != corner:
                raise ValueError(f"{path}: a row of corner {row_corner} in the file of corner {corner}")
            if quantity not in QUANTITIES or edge not in ("rise", "fall"):
                raise ValueError(f"{path}: unknown figure {quantity} {edge}")
            rows.append((port, clock, quantity, edge, float(value),
                         float(capacitance) if capacitance != "-" else 0.0))
    if not rows:
        raise ValueError(f"{path}: no port timing")
    return rows


def check_timing(corner, liberty_path, timing_path, tolerance, result):
    figure = view_figures(parse_liberty(liberty_path))
    rows = read_port_timing(timing_path, corner)

    sampled = {}
    for port, _, quantity, _, _, _ in rows:
        direction = "input" if quantity in ("setup", "hold") else "output"
        sampled.setdefault(port.split("_")[0], set()).add(direction)
    for interface in INTERFACES:
        directions = sampled.get(interface, set())
        result.report(directions == {"input", "output"},
                      f"{corner} {interface}: sampled {' and '.join(sorted(directions)) or 'nothing'}")

    missing = []
    largest = {}
    worst = (0.0, "")
    for port, clock, quantity, edge, layout, capacitance in rows:
        view = figure(port, clock, quantity, edge, capacitance)
        if view is None:
            missing.append(f"{port}:{quantity}:{edge}")
            continue
        difference = view - layout
        interface = port.split("_")[0]
        largest[interface] = max(largest.get(interface, 0.0), abs(difference))
        if abs(difference) > tolerance:
            result.report(False, f"{corner} {port} {quantity.replace('_', ' ')} {edge}: {view:.2f} ps in the view, "
                                 f"{layout:.2f} ps in the layout")
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{port} {quantity.replace('_', ' ')} {edge}")
    result.report(not missing, f"{corner}: {len(rows) - len(missing)} of {len(rows)} figures have an arc in the view"
                               + (f", none for {listed(missing, 4)}" if missing else ""))
    print(f"{corner}: largest difference by interface, ps: "
          + ", ".join(f"{interface} {largest[interface]:.2f}" for interface in INTERFACES if interface in largest))
    result.report(abs(worst[0]) <= tolerance,
                  f"{corner}: largest difference {worst[0]:+.2f} ps ({worst[1] or 'none'}), tolerance {tolerance} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the views came from")
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("NAME", "LIBERTY", "TIMING"),
                        help="corner name, its timing view and the layout's port timing at that corner")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()
    if not args.corner:
        parser.error("no corner to check")

    result = Result()
    parts = [("abstract", check_abstract, (args.lef, args.layout))]
    parts += [(corner, check_timing, (corner, liberty, timing, args.tolerance)) for corner, liberty, timing in args.corner]
    for name, check, arguments in parts:
        try:
            check(*arguments, result)
        except (OSError, ValueError, KeyError, IndexError) as error:
            result.report(False, f"{name}: could not check, {type(error).__name__}: {error}")
    print(f"{result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
