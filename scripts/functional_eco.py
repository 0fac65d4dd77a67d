#!/usr/bin/env python3
"""Writes the functional round's change list: revision B's patch laid on a routed revision A layout."""

import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
UNIT_PREFIX = {"output": "u_output.", "outbuf": "u_outbuf.", "csr": "u_csr."}
PATCH_CLOCKS = {"output_clk": "output", "outbuf_clk": "outbuf", "csr_clk": "csr"}
RESETS = {"output_rst_n", "outbuf_rst_n", "csr_rst_n"}


def fail(message):
    print(f"functional_eco: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Layout
def read_def(path):
    text = open(path).read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for entry in section.split(";")[1:]:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = plain(fields[1]), fields[2]
        found = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        x, y = (int(found.group(2)), int(found.group(3))) if found else (None, None)
        components[name] = (master, x, y, fields[1])
    nets = {}
    pin_net = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in section.split(";")[1:]:
        head = entry.split("+", 1)[0]
        fields = head.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        name = fields[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = [(plain(inst), pin) for inst, pin in pins]
        for inst, pin in nets[name]:
            pin_net[(inst, pin)] = name
    return components, nets, pin_net


class Layout:
    def __init__(self, path):
        self.components, self.nets, self.pin_net = read_def(path)

    def net(self, inst, pin):
        if inst not in self.components:
            fail(f"no instance {inst}")
        if (inst, pin) not in self.pin_net:
            fail(f"{inst}/{pin} is on no net")
        return self.pin_net[(inst, pin)]

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets[net] if inst != "PIN" and pin in OUTPUT_PINS]
        return drivers[0] if len(drivers) == 1 else None

    def place(self, inst):
        master, x, y, _ = self.components[inst]
        return x, y

    def flop(self, pattern):
        found = [name for name in self.components if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} instances match {pattern}")
        return found[0]


# Taps
def family(layout, net, downstream=False):
    # Nets tied to net through buffers and inverters, with True where they carry its value. Both ways by
    # default, or only from input to output.
    found = {net: True}
    todo = [net]
    while todo:
        current = todo.pop()
        for inst, pin in layout.nets[current]:
            if inst == "PIN":
                continue
            master = layout.components[inst][0]
            if not master.startswith(("BUF", "INV")) or (downstream and pin != "A"):
                continue
            other = layout.pin_net.get((inst, "Y" if pin == "A" else "A"))
            if other and other not in found:
                found[other] = found[current] ^ master.startswith("INV")
                todo.append(other)
    return found


def pins_of(layout, inst):
    return {pin: net for (name, pin), net in layout.pin_net.items() if name == inst}


def enable_of(layout, flop):
    # A loaded flop's D comes from a complex gate with one group holding the flop's own output: in an OR group
    # (OA) the other input is the enable, in an AND group (AO) its complement.
    own = family(layout, layout.net(flop, "QN"))
    net = layout.net(flop, "D")
    for _ in range(4):
        inst, pin = layout.driver(net)
        master = layout.components[inst][0]
        pins = pins_of(layout, inst)
        if master.startswith(("INV", "BUF")):
            net = pins["A"]
            continue
        holding = [p for p, n in pins.items() if n in own and p not in OUTPUT_PINS]
        if len(holding) != 1 or not master.startswith(("OA", "AO")):
            fail(f"{flop}: gate {inst} ({master}) does not take the flop's own output once")
        group = holding[0].rstrip("0123456789")
        others = [n for p, n in pins.items() if p != holding[0] and p not in OUTPUT_PINS and p.rstrip("0123456789") == group]
        if len(others) != 1:
            fail(f"{flop}: gate {inst} ({master}) has no single enable beside the flop's output")
        return others[0], master.startswith("OA")
    fail(f"{flop}: no gate found behind D")


def row_start_net(layout, flops):
    first, positive = enable_of(layout, flops[0])
    nets = family(layout, first)
    for flop in flops[1:]:
        net, same = enable_of(layout, flop)
        if net not in nets or (nets[net] == positive) != same:
            fail(f"{flop} has another enable ({net}) than {flops[0]} ({first})")
    candidates = [net for net, same in nets.items() if same == positive]
    if not candidates:
        fail("no net carries the enable itself")
    return first if positive else candidates[0]


def nearest(points, x, y):
    return min(points, key=lambda item: math.hypot(item[1] - x, item[2] - y))[0]


# Patch netlist
def read_patch(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master, plain(name), pins))
    if "assign" in text:
        fail("the patch netlist has assignments, which the round cannot lay")
    return ports, cells


def tap_table(layout):
    taps = {}
    output_flops = [layout.flop(rf"u_output\.active_reinterp_q\[{v}\]\$\S+") for v in range(4)]
    taps["row_start"] = row_start_net(layout, output_flops)
    for v, flop in enumerate(output_flops):
        taps[f"active_reinterp_qn[{v}]"] = layout.net(flop, "QN")
    for bit in range(2):
        taps[f"active_row_qn[{bit}]"] = layout.net(layout.flop(rf"u_output\.active_row_q\[{bit}\]\$\S+"), "QN")
    taps["sb_done_qn"] = layout.net(layout.flop(r"u_output\.sb_done\$\S+"), "QN")
    taps["sb_buf_qn"] = layout.net(layout.flop(r"u_output\.sb_buf\$\S+"), "QN")
    # read_q[1] is bits 15:8 of the flattened pipe: valid, buffer, index, subblock_end, block_end
    taps["read_valid_qn"] = layout.net(layout.flop(r"u_outbuf\.read_q\[15\]\$\S+"), "QN")
    taps["read_buffer_qn"] = layout.net(layout.flop(r"u_outbuf\.read_q\[14\]\$\S+"), "QN")
    taps["read_block_end_qn"] = layout.net(layout.flop(r"u_outbuf\.read_q\[8\]\$\S+"), "QN")
    taps["requested_qn"] = layout.net(layout.flop(r"u_csr_bridge\.u_request_sync\.q\$\S+"), "QN")
    taps["ack_level_qn"] = layout.net(layout.flop(r"u_csr_bridge\.ack_level\$\S+"), "QN")
    taps["acc_we_qn"] = layout.net(layout.flop(r"u_csr_bridge\.acc_we\$\S+"), "QN")
    for bit in range(8):
        taps[f"acc_addr_qn[{bit}]"] = layout.net(layout.flop(rf"u_csr_bridge\.acc_addr\[{bit}\]\$\S+"), "QN")
    for bit in range(32):
        taps[f"acc_wdata_qn[{bit}]"] = layout.net(layout.flop(rf"u_csr_bridge\.acc_wdata\[{bit}\]\$\S+"), "QN")
        taps[f"read_hold_d[{bit}]"] = layout.net(layout.flop(rf"u_csr_bridge\.read_hold\[{bit}\]\$\S+"), "D")
    taps["block_sent_qn"] = layout.net(layout.flop(r"u_outbuf\.block_sent\$\S+"), "QN")
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout of the grade")
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--scan-map", required=True)
    parser.add_argument("--scan-order", required=True)
    parser.add_argument("--changes", required=True, help="change list to write")
    parser.add_argument("--out-map", required=True)
    parser.add_argument("--out-order", required=True)
    parser.add_argument("--prefix", default="eco_reinterp")
    args = parser.parse_args()

    layout = Layout(args.layout)
    ports, cells = read_patch(args.patch)
    taps = tap_table(layout)

    # Core reset: the synchronizer's output and its buffered copies
    bypass = layout.flop(r"u_rst_core\.u_bypass")
    reset_nets = [name for name, same in family(layout, layout.net(bypass, "Y"), downstream=True).items() if same]

    # Names
    def cell_name(name):
        for prefix, unit in (("output_", "u_output."), ("outbuf_", "u_outbuf."), ("csr_", "u_csr.")):
            if "$_" in name and name.startswith(prefix):
                return unit + name[len(prefix):]
        return f"{args.prefix}_{name.strip('_')}"

    def def_form(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}" if "[" in name else name

    clock_ports = set(PATCH_CLOCKS)
    new_nets = {}

    def layout_net(net):
        if net in taps:
            return taps[net]
        if net in clock_ports or net in RESETS:
            return net
        if net.startswith("read_hold_reinterp_d"):
            return f"{args.prefix}_read_hold_d{net[len('read_hold_reinterp_d'):]}".replace("[", "_").replace("]", "")
        if net in ports:
            fail(f"patch port {net} has no tap")
        return new_nets.setdefault(net, f"{args.prefix}_net_{net.strip('_')}")

    # A tapped net's buffered copies carry the same value, and a new load takes the copy driven nearest to it.
    # The holding register's D inputs are taken as they are, since the patch replaces them.
    copies = {}
    for name, net in taps.items():
        if name.startswith("read_hold_d"):
            copies[name] = [(net, 0, 0)]
            continue
        copies[name] = []
        for copy, same in family(layout, net).items():
            driver = layout.driver(copy)
            if same and driver:
                copies[name].append((copy,) + layout.place(driver[0]))

    def nearest_copy(net, x, y):
        if net in taps and len(copies[net]) > 1:
            return nearest(copies[net], x, y)
        return layout_net(net)

    # Units: each flop by its clock, each gate by the flops or holding-register inputs that it feeds
    unit_of = {}
    driver_of = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if net in PATCH_CLOCKS:
                unit_of[name] = PATCH_CLOCKS[net]
            if pin in OUTPUT_PINS:
                driver_of[net] = name
    cell_pins = {name: pins for master, name, pins in cells}
    labels = defaultdict(set)
    bits = defaultdict(set)
    todo = [(cell_pins[name]["D"], unit_of[name], None) for name in list(unit_of)]
    todo += [(f"read_hold_reinterp_d[{bit}]", "csr", bit) for bit in range(32)]
    seen = set()
    while todo:
        net, unit, bit = todo.pop()
        name = driver_of.get(net)
        if name is None or "CLK" in cell_pins[name] or (name, unit, bit) in seen:
            continue
        seen.add((name, unit, bit))
        labels[name].add(unit)
        bits[name].add(bit)
        todo += [(other, unit, bit) for pin, other in cell_pins[name].items() if pin not in OUTPUT_PINS]
    read_bit = {}
    for name, units in labels.items():
        unit_of[name] = "csr" if "csr" in units else sorted(units)[0]
        if len(bits[name]) == 1 and None not in bits[name]:
            read_bit[name] = next(iter(bits[name]))

    # Homes: each unit's flops go next to the existing sinks of the clock leaves they join, at most 12 to a
    # leaf, and its gates between them. Gates that feed one bit of the holding register sit beside that bit.
    unit_flops = defaultdict(list)
    for inst, (master, x, y, _) in layout.components.items():
        if master.startswith("SDFH"):
            for unit, prefix in UNIT_PREFIX.items():
                if inst.startswith(prefix):
                    unit_flops[unit].append((inst, x, y))
    def centroid(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    home_taps = {"output": [f"active_reinterp_qn[{v}]" for v in range(4)],
                 "outbuf": ["sb_done_qn", "sb_buf_qn", "read_valid_qn", "read_buffer_qn", "read_block_end_qn"],
                 "csr": ["requested_qn", "ack_level_qn", "acc_we_qn"] + [f"acc_wdata_qn[{b}]" for b in range(32)]}
    homes = {}
    for unit, names in home_taps.items():
        points = []
        for tap in names:
            points += [layout.place(inst) for inst, pin in layout.nets[taps[tap]] if inst != "PIN" and pin in OUTPUT_PINS]
        homes[unit] = centroid(points)
    leaves = defaultdict(lambda: defaultdict(list))
    for unit, flops in unit_flops.items():
        for inst, x, y in flops:
            leaves[unit][layout.net(inst, "CLK")].append((x, y))
    positions = {}
    leaf_of = {}
    for unit in PATCH_CLOCKS.values():
        new_flops = sorted(name for name in unit_of if "CLK" in cell_pins[name] and unit_of[name] == unit)
        ranked = sorted(leaves[unit], key=lambda leaf: math.dist(centroid(leaves[unit][leaf]), homes[unit]))
        chosen = ranked[:max(1, math.ceil(len(new_flops) / 12))]
        for index, name in enumerate(new_flops):
            leaf_of[name] = chosen[index % len(chosen)]
            positions[name] = centroid(leaves[unit][leaf_of[name]])
    for name, bit in read_bit.items():
        positions[name] = layout.place(layout.flop(rf"u_csr_bridge\.read_hold\[{bit}\]\$\S+"))
    fixed = set(positions)
    links = defaultdict(set)
    net_cells = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if net not in PATCH_CLOCKS and net not in RESETS and net not in taps:
                net_cells[net].append(name)
    for net, names in net_cells.items():
        for name in names:
            links[name].update(other for other in names if other != name and unit_of[other] == unit_of[name])
    for master, name, pins in cells:
        if name not in positions:
            positions[name] = homes[unit_of.get(name, "csr")]
    for _ in range(50):
        for name in positions:
            if name in fixed or not links[name]:
                continue
            positions[name] = centroid([positions[other] for other in links[name]])

    reset_places = []
    for net in reset_nets:
        driver = layout.driver(net)
        if driver:
            x, y = layout.place(driver[0])
            reset_places.append((net, x, y))

    # Scan chains
    chain_of = {}
    order = defaultdict(list)
    for line in open(args.scan_order):
        if line.startswith("#"):
            continue
        chain, position, flop = line.split()
        order[int(chain)].append(flop)
        chain_of[flop] = int(chain)
    map_rows = [line.rstrip("\n").split("\t") for line in open(args.scan_map) if not line.startswith("#")]
    register_chains = {int(row[0]) for row in map_rows if row[1] != "clk"}

    changes = [f"# Functional round: revision B's re-interpolation counter, {len(cells)} cells from the patch netlist",
               "# Written by scripts/functional_eco.py"]
    header = len(changes)

    counts = defaultdict(int)
    flops_by_unit = defaultdict(list)
    for master, name, pins in cells:
        final = cell_name(name)
        x, y = positions[name]
        if master.startswith("DFFHQN"):
            master = master.replace("DFFHQN", "SDFH")
            flops_by_unit[unit_of[name]].append((final, x, y))
        changes.append(f"add {def_form(final)} {master} {int(x)} {int(y)}")
        counts[master] += 1
        for pin, net in pins.items():
            if net in PATCH_CLOCKS:
                changes.append(f"connect {def_form(final)} {pin} {leaf_of[name]}")
            elif net in RESETS:
                changes.append(f"connect {def_form(final)} {pin} {nearest(reset_places, x, y)}")
            else:
                changes.append(f"connect {def_form(final)} {pin} {nearest_copy(net, x, y)}")
        if master.startswith("SDFH"):
            neighbour = nearest([(inst, fx, fy) for inst, fx, fy in unit_flops[unit_of[name]]], x, y)
            changes.append(f"connect {def_form(final)} SE {layout.net(neighbour, 'SE')}")

    # Each unit's new flops go into the chain of the nearest stitched flop of that unit, right after it
    for unit, flops in flops_by_unit.items():
        candidates = [(inst, fx, fy) for inst, fx, fy in unit_flops[unit]
                      if chain_of.get(inst) is not None and chain_of[inst] not in register_chains
                      and order[chain_of[inst]][-1] != inst]
        cx = sum(f[1] for f in flops) / len(flops)
        cy = sum(f[2] for f in flops) / len(flops)
        anchor = nearest(candidates, cx, cy)
        chain = chain_of[anchor]
        path = []
        left = list(flops)
        x, y = layout.place(anchor)
        while left:
            step = min(left, key=lambda f: math.hypot(f[1] - x, f[2] - y))
            left.remove(step)
            path.append(step[0])
            x, y = step[1], step[2]
        successor = order[chain][order[chain].index(anchor) + 1]
        scan_net = layout.net(successor, "SI")
        if not family(layout, layout.net(anchor, "QN")).get(scan_net):
            fail(f"{successor} does not follow {anchor} in chain {chain}")
        previous = scan_net
        for flop in path:
            changes.append(f"connect {def_form(flop)} SI {previous}")
            qn = [line for line in changes if line.startswith(f"connect {def_form(flop)} QN ")]
            previous = qn[0].split()[-1]
        changes.append(f"move {def_form(successor)} SI {scan_net} {previous}")
        position = order[chain].index(anchor) + 1
        order[chain][position:position] = path
        print(f"unit {unit}: {len(path)} flops into chain {chain} after {anchor}")

    # Read data: the holding register's D inputs move to the patch's outputs
    for bit in range(32):
        flop = layout.flop(rf"u_csr_bridge\.read_hold\[{bit}\]\$\S+")
        changes.append(f"move {def_form(flop)} D {taps[f'read_hold_d[{bit}]']} "
                       f"{layout_net(f'read_hold_reinterp_d[{bit}]')}")

    made = sorted(set(new_nets.values())) + [layout_net(f"read_hold_reinterp_d[{bit}]") for bit in range(32)]
    changes[header:header] = [f"net {net}" for net in made]

    with open(args.changes, "w") as out:
        out.write("\n".join(changes) + "\n")
    with open(args.out_order, "w") as out:
        out.write("# chain position flop (position 0 is next to scan_in)\n")
        for chain in sorted(order):
            for position, flop in enumerate(order[chain]):
                out.write(f"{chain}\t{position}\t{flop}\n")
    with open(args.out_map, "w") as out:
        out.write("# chain clock scan_in scan_out length polarity first_flop last_flop\n")
        for row in map_rows:
            chain = int(row[0])
            length = len(order[chain])
            row[4] = str(length)
            row[5] = "inverting" if length % 2 else "non-inverting"
            row[6], row[7] = order[chain][0], order[chain][-1]
            out.write("\t".join(row) + "\n")
    print(f"taps: row_start {taps['row_start']}, {len(reset_nets)} core reset nets")
    print("cells added: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    print(f"cells added {len(cells)}, flops {sum(len(f) for f in flops_by_unit.values())}, D inputs moved 32")


if __name__ == "__main__":
    main()
