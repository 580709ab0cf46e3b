"""Floorplan and scan check."""

import argparse
import re
import sys

import numpy
import odb

UTILIZATION = (50.0, 54.0)
ASPECT = 2.0
SPARE_SHARE = 3.0
SPARE_REACH = 25.0
PAIR_CHANNEL = 14.0
MACRO_KEEPOUT = 1.0
READ_REGISTER_REACH = 10.0
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PINS = {"M9"}

EDGES = [
    (r"(grant|dma)_", "west"),
    (r"enc\d_", "east"),
    (r"(cfg_|core_clk|core_rst_n|scan_)", "north"),
]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def plain(name):
    return name.replace("\\", "")


def is_flop(inst):
    """A clocked cell other than a clock gate or a latch (DLL/DHL, the lockup latches of the chains)."""
    name = inst.getMaster().getName()
    return any(mterm.getName() == "CLK" for mterm in inst.getMaster().getMTerms()) \
        and not name.startswith(("ICG", "DLL", "DHL"))


def clock_source(net, through_gates=False):
    """Follow a clock net up through buffers and inverters to its source,
    and through clock gates too when through_gates is set."""
    for _ in range(64):
        for bterm in net.getBTerms():
            return "port " + bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "no single driver"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if through_gates and master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            if net is None:
                return "open input"
            continue
        if not re.match(r"(BUF|INV|CLKBUF|HB)", master):
            return f"{master} {plain(inst.getName())}"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
        if net is None:
            return "open input"
    return "too deep"


def check_settings(checks, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    checks.report("top signal layer", top == SIGNAL_TOP, f"MAX_ROUTING_LAYER {top}, want {SIGNAL_TOP}")
    bottom = settings.get("MIN_ROUTING_LAYER")
    checks.report("bottom signal layer", bottom == "M2", f"MIN_ROUTING_LAYER {bottom}, want M2")


def check_outline(checks, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dy() / die.dx()
    checks.report("outline aspect", abs(aspect - ASPECT) < 0.01,
                  f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, height/width {aspect:.3f}")

    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = sum(area(block, inst) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = 100 * used / core_area
    low, high = UTILIZATION
    checks.report("utilization with spares", low <= utilization <= high,
                  f"{utilization:.1f}% of the core, want {low:.0f} to {high:.0f}%")


def read_registers(net, depth=0):
    """The registers whose D pin a net reaches, through buffers"""
    found = []
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        inst = load.getInst()
        if load.getMTerm().getName() == "D":
            found.append(inst)
        elif depth < 4 and re.match(r"(BUF|HB)", inst.getMaster().getName()):
            output = inst.findITerm("Y")
            if output is not None and output.getNet() is not None:
                found += read_registers(output.getNet(), depth + 1)
    return found


def check_macros(checks, block, legal):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks = {}
    lists = {}
    for inst in macros:
        match = re.search(r"g_bank\[(\d+)\]\.u_bank\.u_sram", plain(inst.getName()))
        if match and inst.getMaster().getName() == "fakeram_256x128":
            banks[int(match.group(1))] = inst
        match = re.search(r"u_list\.g_macro\[(\d+)\]\.u_sram", plain(inst.getName()))
        if match and inst.getMaster().getName() == "fakeram_256x64":
            lists[int(match.group(1))] = inst
    checks.report("macro count", len(banks) == 8 and len(lists) == 2,
                  f"{len(banks)} banks and {len(lists)} list macros")
    if len(banks) != 8 or len(lists) != 2:
        return

    # placed, inside the core and apart
    core = block.getCoreArea()
    keepout = MACRO_KEEPOUT * block.getDbUnitsPerMicron()
    bad = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            bad.append(f"{plain(inst.getName())} is {inst.getPlacementStatus()}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            bad.append(f"{plain(inst.getName())} leaves the core")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                bad.append(f"{plain(first.getName())} overlaps {plain(second.getName())}")
    checks.report("macros fixed, inside and apart", not bad, "; ".join(bad) or f"{len(macros)} macros")

    # no row, and after legalization no cell, inside a macro keep-out
    boxes = [inst.getBBox() for inst in macros]

    def inside(x0, y0, x1, y1):
        return any(x0 < box.xMax() + keepout and box.xMin() - keepout < x1 and
                   y0 < box.yMax() + keepout and box.yMin() - keepout < y1 for box in boxes)

    rows = [row.getName() for row in block.getRows()
            if inside(row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax())]
    detail = f"{len(rows)} rows"
    intruders = []
    if legal:
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            if inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                intruders.append(plain(inst.getName()))
        detail += f" and {len(intruders)} cells"
    checks.report("macro keep-outs", not rows and not intruders,
                  f"{detail} within {MACRO_KEEPOUT} um of a macro" +
                  (f", first {(rows + intruders)[0]}" if rows or intruders else ""))

    # rows: which macros sit in the north row
    middle = (core.yMin() + core.yMax()) / 2

    # pair channels: both banks' data pins face the channel between them
    faults = []
    widths = []
    for pair in range(4):
        west, east = banks[2 * pair], banks[2 * pair + 1]
        if west.getBBox().xMin() > east.getBBox().xMin():
            west, east = east, west
        channel = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        widths.append(channel)
        for inst, side in ((west, "east"), (east, "west")):
            pin_x, _ = centre(inst.findITerm("rd_out[0]").getBBox())
            box = inst.getBBox()
            facing = "west" if pin_x < (box.xMin() + box.xMax()) / 2 else "east"
            if facing != side:
                faults.append(f"{plain(inst.getName())} pins face {facing}")
    checks.report("bank pins face the pair channels", not faults,
                  "; ".join(faults) or "8 banks in 4 facing pairs")
    checks.report("pair channel width", min(widths) >= PAIR_CHANNEL,
                  f"narrowest {min(widths):.2f} um, want at least {PAIR_CHANNEL} um")

    # each bank's read registers stand beside its read pins
    faults = []
    for inst in banks.values():
        box = inst.getBBox()
        worst = 0.0
        found = 0
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("rd_out") or iterm.getNet() is None:
                continue
            pin_x, pin_y = centre(iterm.getBBox())
            registers = read_registers(iterm.getNet())
            if len(registers) != 1:
                faults.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} reaches "
                              f"{len(registers)} registers")
                continue
            found += 1
            x, y = centre(registers[0].getBBox())
            worst = max(worst, microns(block, abs(x - pin_x) + abs(y - pin_y)))
        if found != 128:
            faults.append(f"{plain(inst.getName())} has {found} read registers, expected 128")
        if worst > READ_REGISTER_REACH:
            faults.append(f"{plain(inst.getName())} read register {worst:.1f} um from its pin")
    checks.report("read registers beside their banks", not faults,
                  "; ".join(faults) or f"every read register within {READ_REGISTER_REACH} um of its pin")

    # address and control pins face the central channel
    faults = []
    for inst in list(banks.values()) + list(lists.values()):
        box = inst.getBBox()
        _, pin_y = centre(inst.findITerm("addr_in[0]").getBBox())
        facing = "south" if pin_y < (box.yMin() + box.yMax()) / 2 else "north"
        want = "south" if centre(box)[1] > middle else "north"
        if facing != want:
            faults.append(f"{plain(inst.getName())} ({inst.getOrient()}) control pins face {facing}")
    checks.report("control pins face the central channel", not faults,
                  "; ".join(faults) or "10 macros")


def check_pins(checks, block):
    die = block.getDieArea()
    wrong = []
    lanes = {}
    top = block.getTech().findLayer(SIGNAL_TOP).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        if pins[0].getBoxes()[0].getTechLayer().getRoutingLevel() > top:
            high.append(name)
        x, y = centre(box)
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "south"
        want = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        if want is None or side != want:
            wrong.append(f"{name} on {side}")
        match = re.match(r"enc(\d)_", name)
        if match:
            lanes.setdefault(int(match.group(1)), []).append(y)
    checks.report("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
    checks.report("pin layers", not high, f"{len(high)} signal pins above {SIGNAL_TOP}")

    # each lane's pins face its strip: lanes 0 and 1 above the bank field,
    # the rest below it
    banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    field_bottom = min(box.yMin() for box in banks) if banks else die.yMax()
    field_top = max(box.yMax() for box in banks) if banks else die.yMin()
    order = sorted(lanes)
    complete = order == list(range(len(order))) and len(order) >= 3 and bool(banks)
    ordered = complete and all(min(lanes[a]) > max(lanes[b]) for a, b in zip(order, order[1:]))
    strips = complete and all(min(lanes[lane]) > field_top for lane in order if lane < 2) \
        and all(max(lanes[lane]) < field_bottom for lane in order if lane >= 2)
    checks.report("lane order on the east edge", ordered and strips,
                  f"lanes {order}, lane 0 northmost, lanes 0 and 1 beside the north strip, the rest beside the south strip"
                  if ordered and strips
                  else f"lanes found {order}, order {'kept' if ordered else 'broken'}, strips {'kept' if strips else 'broken'}")


def check_supply(checks, block):
    faults = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            faults.append(f"{name} missing")
            continue
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        if not pin_layers or not pin_layers <= SUPPLY_PINS:
            faults.append(f"{name} pins on {sorted(pin_layers)}")
        strap_layers = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    strap_layers.add(wire.getTechLayer().getName())
        if not SUPPLY_LAYERS <= strap_layers:
            faults.append(f"{name} has no straps on {sorted(SUPPLY_LAYERS - strap_layers)}")
    checks.report("supply on M8 and M9", not faults, "; ".join(faults) or "VDD and VSS straps on M8 and M9, pins on M9")


def check_spares_and_scan(checks, block):
    spares = {}
    cell_area = 0.0
    spare_area = 0.0
    flops = []
    plain_flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_area += area(block, inst)
        match = re.match(r"spare_(\d+)_", inst.getName())
        if match:
            spare_area += area(block, inst)
            spares.setdefault(int(match.group(1)), []).append(inst)
        elif is_flop(inst):
            flops.append(inst)
            if not master.getName().startswith("SDF"):
                plain_flops.append(inst)

    share = 100 * spare_area / cell_area if cell_area else 0.0
    checks.report("spare share", share >= SPARE_SHARE,
                  f"{len(spares)} groups, {spare_area:.1f} of {cell_area:.1f} um2 ({share:.2f}%), want at least {SPARE_SHARE}%")
    if not spares or not flops:
        checks.report("flop to spare distance", False, f"{len(spares)} groups and {len(flops)} flops")
        return

    # Manhattan distance from each flop to the nearest group centre
    dbu = block.getDbUnitsPerMicron()
    groups = numpy.array([numpy.mean([centre(inst.getBBox()) for inst in members], axis=0)
                          for members in spares.values()]) / dbu
    points = numpy.array([centre(inst.getBBox()) for inst in flops]) / dbu
    nearest = numpy.full(len(points), numpy.inf)
    for group in groups:
        nearest = numpy.minimum(nearest, numpy.abs(points - group).sum(axis=1))
    worst = int(numpy.argmax(nearest))
    checks.report("flop to spare distance", nearest[worst] <= SPARE_REACH,
                  f"largest {nearest[worst]:.1f} um ({plain(flops[worst].getName())}), want at most {SPARE_REACH} um")

    # spare flops on the free core clock and on the scan enable
    faults = []
    spare_flops = [inst for members in spares.values() for inst in members if is_flop(inst)]
    for inst in spare_flops:
        net = inst.findITerm("CLK").getNet()
        source = clock_source(net) if net else "open"
        if source != "port core_clk":
            faults.append(f"{inst.getName()} clocked from {source}")
    checks.report("spare flops on the ungated core_clk", spare_flops and not faults,
                  "; ".join(faults[:3]) or f"{len(spare_flops)} spare flops")

    checks.report("scan flops", not plain_flops,
                  f"{len(plain_flops)} of {len(flops)} flops without scan" +
                  (f", first {plain(plain_flops[0].getName())}" if plain_flops else ""))
    # trace each net once, since the scan enable nets reach thousands of pins
    sources = {}
    faults = []
    for inst in flops + spare_flops:
        net = inst.findITerm("SE").getNet() if inst.findITerm("SE") else None
        if net is not None and net.getName() not in sources:
            sources[net.getName()] = clock_source(net)
        if net is None or sources[net.getName()] != "port scan_en":
            faults.append(plain(inst.getName()))
    checks.report("scan enable", not faults,
                  f"{len(faults)} scan flops not on scan_en" + (f", first {faults[0]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed database and the flow settings to the floorplan and scan targets. "
                    "Run it in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py ...")
    parser.add_argument("--db", required=True, help="placed OpenROAD database")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--legal", action="store_true",
                        help="the database is legalized, so check cells against the keep-outs too")
    args = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(args.config)
        print(f"reading {args.db}", flush=True)
        db = odb.dbDatabase.create()
        odb.read_db(db, args.db)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None:
            raise RuntimeError(f"no design in {args.db}")
        placed = sum(1 for inst in block.getInsts() if inst.isPlaced())
        if placed < len(block.getInsts()):
            raise RuntimeError(f"{len(block.getInsts()) - placed} instances are not placed")

        check_settings(checks, settings)
        check_outline(checks, block)
        check_macros(checks, block, args.legal)
        check_pins(checks, block)
        check_supply(checks, block)
        check_spares_and_scan(checks, block)
    except Exception as error:
        checks.report("read", False, str(error))

    print(f"{checks.passed} passed, {checks.failed} failed", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
