#!/usr/bin/env python3
"""Turn the scan chain map into plusargs for the shift testbench, after checking it against the netlist."""

import argparse
import collections
import pathlib
import re
import sys

CLOCKS = {"clk": 0, "csr_clk": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="scan_chains.txt")
    parser.add_argument("--order", help="scan_chains_order.tsv, whose chains must have the map's lengths")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    errors = []
    chains = {}
    for line in pathlib.Path(args.map).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        chain, clock, scan_in, scan_out, length, polarity = fields[:6]
        chain = int(chain)
        if clock not in CLOCKS:
            errors.append(f"chain {chain}: unknown clock {clock}")
            continue
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: ports {scan_in} and {scan_out}")
        if polarity not in ("inverting", "non-inverting"):
            errors.append(f"chain {chain}: polarity {polarity}")
        chains[chain] = (clock, int(length), polarity == "inverting")

    if sorted(chains) != list(range(args.chains)):
        errors.append(f"map lists chains {sorted(chains)}, expected 0 to {args.chains - 1}")

    if args.order:
        ordered = collections.Counter()
        for line in pathlib.Path(args.order).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                ordered[int(line.split("\t")[0])] += 1
        for chain, (_, length, _) in sorted(chains.items()):
            if ordered[chain] != length:
                errors.append(f"chain {chain}: map gives {length} flops, order file {ordered[chain]}")

    # Every scan flop of the netlist sits on one chain.
    netlist = pathlib.Path(args.netlist).read_text()
    scan_flops = len(re.findall(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", netlist, re.M))
    total = sum(length for _, length, _ in chains.values())
    if scan_flops != total:
        errors.append(f"netlist has {scan_flops} scan flops, the chains {total}")

    for error in errors:
        print(f"scan_chain_args: {error}")
    if errors:
        sys.exit(1)

    with open(args.output, "w") as output:
        for chain, (clock, length, inverting) in sorted(chains.items()):
            output.write(f"+chain_clock_{chain}={CLOCKS[clock]} +chain_length_{chain}={length} "
                         f"+chain_inverting_{chain}={int(inverting)}\n")
    print(f"scan_chain_args: {len(chains)} chains, {total} scan flops")


if __name__ == "__main__":
    main()
