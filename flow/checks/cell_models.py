#!/usr/bin/env python3
"""Write the kit's cell models once for each threshold flavour, for netlist simulation."""

import argparse
import glob
import os
import re

KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ("L", "SL", "R")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit's dff.v replaces the sequential models with two-state ones for
    # another simulator, so it is left out and the table models are used.
    sources = sorted(path for path in glob.glob(os.path.join(args.kit, "*.v")) if os.path.basename(path) != "dff.v")
    if not sources:
        raise SystemExit(f"{args.kit}: no cell models")

    primitives = {}
    modules = []
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for primitive in PRIMITIVE.findall(text):
            primitives.setdefault(primitive.split()[1], primitive)
        modules.append(PRIMITIVE.sub("", text))
    if not any("module SDFHx1" + KIT_SUFFIX in text for text in modules):
        raise SystemExit(f"{args.kit}: no scan flop model")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"// Run-time copy of the cell models in {args.kit}, one set per flavour\n")
        out.write("`timescale 1ns/1ps\n")
        out.writelines(primitives.values())
        for flavour in FLAVOURS:
            for text in modules:
                out.write(text.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}"))
    print(f"{args.out}: {len(primitives)} primitives, models of {len(sources)} files in {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()
