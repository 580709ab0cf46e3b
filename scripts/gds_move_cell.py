"""Copy of a GDS with one cell moved."""

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a GDS in which one standard-cell instance of the top cell "
                    "is moved right by one site.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--site", type=float, default=0.054, help="site width in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]

    # take the standard cell nearest the die's lower left corner
    chosen = None
    for inst in top.each_inst():
        name = inst.cell.name
        if "_ASAP7_75t_" not in name or SKIPPED.match(name):
            continue
        key = (inst.trans.disp.y, inst.trans.disp.x, name)
        if chosen is None or key < chosen[0]:
            chosen = (key, inst)
    if chosen is None:
        print(f"gds_move_cell: no standard cell in {args.gds}", file=sys.stderr)
        return 1

    # move it by one site
    inst = chosen[1]
    before = inst.trans.disp
    inst.transform(db.Trans(round(args.site / layout.dbu), 0))
    print(f"gds_move_cell: moved {inst.cell.name} at ({before.x * layout.dbu:.3f}, "
          f"{before.y * layout.dbu:.3f}) um by {args.site} um")
    layout.write(args.out)
    print(f"gds_move_cell: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
