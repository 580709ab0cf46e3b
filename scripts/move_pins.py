"""Move pins or cells in a copy of a database"""

import argparse
import fnmatch

import odb


def main():
    parser = argparse.ArgumentParser(description="Move the pins (or cells) whose names match a pattern, and write a copy.")
    parser.add_argument("--db", required=True)
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--cells", action="store_true", help="move cells instead of pins")
    parser.add_argument("--dy", type=float, required=True, help="move in um, up when positive")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    shift = int(round(args.dy * block.getDbUnitsPerMicron()))

    # move each matching cell
    if args.cells:
        moved = 0
        for inst in block.getInsts():
            if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), args.pattern):
                x, y = inst.getLocation()
                inst.setLocation(x, y + shift)
                moved += 1
        if not moved:
            raise SystemExit(f"move_pins: no cell matches {args.pattern}")
        print(f"move_pins: moved {moved} cells by {args.dy} um", flush=True)
        odb.write_db(db, args.out)
        return

    # replace every shape of each matching pin with a moved one
    moved = 0
    for bterm in block.getBTerms():
        if not fnmatch.fnmatch(bterm.getName(), args.pattern):
            continue
        for pin in bterm.getBPins():
            shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pin.getBoxes()]
            for box in list(pin.getBoxes()):
                odb.dbBox.destroy(box)
            for layer, x0, y0, x1, y1 in shapes:
                odb.dbBox.create(pin, layer, x0, y0 + shift, x1, y1 + shift)
        moved += 1
    if not moved:
        raise SystemExit(f"move_pins: no pin matches {args.pattern}")
    print(f"move_pins: moved {moved} pins by {args.dy} um", flush=True)
    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
