#!/usr/bin/env python3
"""Write the kit's RVT cell models once for each threshold flavour that a netlist uses."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop-delay", default="0.01",
                        help="flop output delay in ns, in the kit's time unit")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist).read_text()
    used = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", netlist, re.M))

    sources = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"sim_cell_models: no models in {args.kit}")

    # Modules by name, primitives once each
    modules = {}
    primitives = []
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            if match.group(1) not in (name for name, _ in primitives):
                primitives.append((match.group(1), match.group(0)))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)

    # Flops get a small output delay. With zero-delay cells a flop on a deeper branch of the clock tree
    # would otherwise sample its neighbour's new output in the same time step and shift two stages at once.
    def timed(base, body):
        if not re.match(r"(DFF|SDF)", base):
            return body
        body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({args.flop_delay}) (\1, \2);", body)
        if count != 1:
            sys.exit(f"sim_cell_models: no output buffer found in the model of {base}")
        return body

    missing = []
    lines = ["`timescale 1ns/10ps", ""]
    lines += [body + "\n" for _, body in primitives]
    for cell in sorted(used):
        base = re.match(r"(\w+)_ASAP7_75t_(?:R|L|SL)$", cell).group(1)
        if base not in modules:
            missing.append(cell)
            continue
        body = modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1)
        lines += ["`celldefine", timed(base, body), "`endcelldefine", ""]

    if missing:
        sys.exit("sim_cell_models: no kit model for " + " ".join(missing))

    pathlib.Path(args.output).write_text("\n".join(lines))
    print(f"sim_cell_models: {len(used)} cells from {len(sources)} kit files")


if __name__ == "__main__":
    main()
