"""Cell models for the netlist."""

import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\b")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(
        description="Write Icarus models of the _L and _SL cells that a netlist uses, "
                    "renamed from the kit's _R models.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    args = parser.parse_args()

    # collect the cells of the netlist
    with open(args.netlist) as netlist:
        used = {(match.group(1), match.group(2)) for match in CELL.finditer(netlist.read())}
    used = {cell for cell in used if f"{cell[0]}_ASAP7_75t_{cell[1]}" not in args.skip}
    print(f"cell_models: {len(used)} cells in {args.netlist}", flush=True)

    # read the R models; the sequential file repeats its UDPs, so keep the first of each
    modules = {}
    primitives = {}
    files = sorted(path for path in glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        print(f"cell_models: no RVT models under {args.kit}", flush=True)
        return 1
    for path in files:
        with open(path) as kit:
            text = kit.read()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if base not in modules)
    if missing:
        print(f"cell_models: no kit model for {', '.join(missing)}", flush=True)
        return 1

    # write one module per cell and flavour
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for base, flavour in sorted(used):
            out.write(modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1) + "\n\n")
    print(f"cell_models: wrote {len(used)} modules and {len(primitives)} primitives to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
