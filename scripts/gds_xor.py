"""GDS XOR below M1."""

import argparse
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db

# GDS layer numbers of the ASAP7 metal stack, M1 and V1 up to M9 and V9
METAL_STACK = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

NAMES = {
    1: "NWELL", 2: "FIN", 3: "PSUB", 7: "GATE", 8: "DUMMY", 10: "GCUT", 11: "ACTIVE",
    12: "NSELECT", 13: "PSELECT", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT",
    98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 110: "SRAMVT", 235: "DIEAREA",
}

# Every placed cell draws these, so a file without them is not a layout.
REQUIRED = [(1, 0), (2, 0), (7, 0), (11, 0), (16, 0), (17, 0), (18, 0)]


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} top cells, expected one")
    return layout, tops[0]


def front_layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())
            if info.layer not in METAL_STACK}


def layer_region(layout, top, index, store):
    if index is None:
        return db.Region(), 0
    region = db.Region(top.begin_shapes_rec(index), store)
    return region, region.count()


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="XOR two GDS files on every layer below M1, wells to V0, and fail on any difference.")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--b1", required=True, help="GDS of the respin")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args(argv)

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    def finish(failed):
        if failed:
            say(f"GDSXOR FAIL: {', '.join(failed)}")
        else:
            say(f"GDSXOR PASS: {len(layers)} layers below M1 are equal")
        if args.report:
            with open(args.report, "w") as report:
                report.write(f"# scripts/gds_xor.py --base {args.base} --b1 {args.b1}\n")
                report.write("\n".join(lines) + "\n")
        return 1 if failed else 0

    # read both layouts
    layers = []
    sides = {}
    for side, path in (("base", args.base), ("b1", args.b1)):
        start = time.time()
        try:
            sides[side] = read_top(path)
        except RuntimeError as error:
            say(f"gds_xor: cannot read {path}: {error}")
            return finish([f"{side} unreadable"])
        say(f"gds_xor: {side} {path}, top cell {sides[side][1].name}, read in {time.time() - start:.0f} s")
    base_layout, base_top = sides["base"]
    b1_layout, b1_top = sides["b1"]
    failed = []
    if base_top.name != b1_top.name:
        failed.append("top cells differ")
    if abs(base_layout.dbu - b1_layout.dbu) > 1e-9:
        failed.append("database units differ")
        return finish(failed)
    dbu = base_layout.dbu

    # Compare every layer below M1 that either file holds; the hierarchical
    # store keeps the cells' shapes folded, which is several times faster
    # than flat regions on a whole block.
    base_layers = front_layers(base_layout)
    b1_layers = front_layers(b1_layout)
    layers = sorted(set(base_layers) | set(b1_layers))
    store = db.DeepShapeStore()
    store.threads = args.threads
    say(f"{'layer':<10} {'gds':>7} {'base shapes':>12} {'b1 shapes':>12} {'xor shapes':>11} {'xor area um2':>13}")
    for key in REQUIRED:
        if key not in base_layers:
            failed.append(f"{NAMES[key[0]]} {key[0]}/{key[1]} missing from the base")
    for layer, datatype in layers:
        start = time.time()
        name = NAMES.get(layer, "?") + ("" if datatype == 0 else f".{datatype}")
        base, base_count = layer_region(base_layout, base_top, base_layers.get((layer, datatype)), store)
        b1, b1_count = layer_region(b1_layout, b1_top, b1_layers.get((layer, datatype)), store)
        difference = (base ^ b1).flatten()
        area = difference.area() * dbu ** 2
        say(f"{name:<10} {layer:>4}/{datatype:<3}{base_count:>11} {b1_count:>12} {difference.count():>11} "
            f"{area:>13.6f}   ({time.time() - start:.0f} s)")
        if not difference.is_empty():
            box = difference.bbox()
            say(f"  differences within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
            failed.append(f"{name} differs")
    return finish(failed)


if __name__ == "__main__":
    sys.exit(main())
