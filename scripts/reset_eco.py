#!/usr/bin/env python3
"""Writes the reset round's change list: revision C's reset changes laid on a routed revision B layout."""

import argparse
import math

from functional_eco import Layout, family, fail

VT = "R"
FLOP = r"\$_[A-Z]+_[A-Z0-9]+_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--changes", required=True)
    args = parser.parse_args()

    layout = Layout(args.layout)
    changes = ["# Reset round: revision C's reset synchronizer and bridge changes, 7 cells",
               "# Written by scripts/reset_eco.py"]

    def true_copy(qn_net, near):
        # A net that carries the flop's state itself: an inverter's output behind QN, nearest to near
        copies = [net for net, same in family(layout, qn_net, downstream=True).items() if not same]
        if not copies:
            fail(f"no inverted copy of {qn_net}")
        x, y = layout.place(near)
        return min(copies, key=lambda net: distance(layout.driver(net)[0], x, y))

    def distance(inst, x, y):
        ix, iy = layout.place(inst)
        return math.hypot(ix - x, iy - y)

    def add(name, master, near, pins):
        x, y = layout.place(near)
        changes.append(f"add {name} {master}_ASAP7_75t_{VT} {x} {y}")
        for pin, net in pins.items():
            changes.append(f"connect {name} {pin} {net}")

    def gate_d(flop, name, master, extra):
        # The flop's D goes through a new AND with the extra inputs
        old = layout.net(flop, "D")
        net = f"{name}_d"
        changes.append(f"net {net}")
        pins = {"A": old}
        pins.update(zip("BC", extra))
        pins["Y"] = net
        add(name, master, flop, pins)
        changes.append(f"move {flop} D {old} {net}")

    core_meta = layout.flop(r"u_rst_core\.meta" + FLOP)
    core_held = layout.flop(r"u_rst_core\.held_n" + FLOP)
    port_meta = layout.flop(r"u_rst_port\.meta" + FLOP)
    csr_meta = layout.flop(r"u_rst_csr\.meta" + FLOP)
    csr_bypass = layout.flop(r"u_rst_csr\.u_bypass")
    request = layout.flop(r"u_csr_bridge\.request" + FLOP)
    request_meta = layout.flop(r"u_csr_bridge\.u_request_sync\.meta" + FLOP)

    # The port copy's first stage takes the core copy's second stage, and its tie cell serves the new synchronizer
    tie_high = layout.net(port_meta, "D")
    if not layout.components[layout.driver(tie_high)[0]][0].startswith("TIEHI"):
        fail(f"{port_meta}/D ({tie_high}) is not tied high")
    changes.append(f"move {port_meta} D {tie_high} {true_copy(layout.net(core_held, 'QN'), port_meta)}")

    # rst_n on csr_clk: a synchronizer beside csr_rst_n's, with its test-mode bypass
    rst_n = layout.net(core_meta, "RESETN")
    if not family(layout, "rst_n", downstream=True).get(rst_n):
        fail(f"{core_meta}/RESETN ({rst_n}) is not a copy of rst_n")
    meta = "u_rst_core_csr.meta$_DFF_PN0_"
    held = "u_rst_core_csr.held_n$_DFF_PN0_"
    nets = ["eco_reset_core_csr_meta_qn", "eco_reset_core_csr_meta", "eco_reset_core_csr_held_qn",
            "eco_reset_core_csr_held", "eco_reset_core_csr_reset_n"]
    changes += [f"net {net}" for net in nets]
    flop_pins = {"CLK": layout.net(csr_meta, "CLK"), "RESETN": rst_n, "SETN": layout.net(csr_meta, "SETN")}
    add(meta, "DFFASRHQNx1", csr_meta, {**flop_pins, "D": tie_high, "QN": nets[0]})
    add("eco_reset_core_csr_meta_inv", "INVx1", csr_meta, {"A": nets[0], "Y": nets[1]})
    add(held, "DFFASRHQNx1", csr_meta, {**flop_pins, "D": nets[1], "QN": nets[2]})
    add("eco_reset_core_csr_held_inv", "INVx1", csr_meta, {"A": nets[2], "Y": nets[3]})
    add("u_rst_core_csr.u_bypass", "AO22x1", csr_bypass,
        {"A1": layout.net(csr_bypass, "A1"), "A2": rst_n, "B1": layout.net(csr_bypass, "B1"), "B2": nets[3],
         "Y": nets[4]})

    # The bridge: rst_n withdraws the request, and both csr_clk resets mask the level that crosses
    csr_reset_n = layout.net(csr_bypass, "Y")
    gate_d(request, "eco_reset_request", "AND2x2", [nets[4]])
    gate_d(request_meta, "eco_reset_request_level", "AND3x1", [csr_reset_n, nets[4]])

    with open(args.changes, "w") as out:
        out.write("\n".join(changes) + "\n")
    print(f"{sum(line.startswith('add ') for line in changes)} cells, {len(changes) - 2} changes")


if __name__ == "__main__":
    main()
