"""Implementation targets check."""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SLVT_SHARE = 25.0
MACRO_ADVANCE = 60.0
CHAINS = 8
CLOCKS = ("core_clk", "cfg_clk")
DIRECT_CLOCK_PINS = 64
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CHAIN_CELLS = re.compile(r"(BUF|HB|DLL)\w*_ASAP7")
SYNC_FIRST_STAGE = re.compile(r"\.first_stage\b")
MACRO_INPUTS = re.compile(r"(addr_in|we_in|ce_in|wd_in)\b")


class Checks(floorplan.Checks):
    def __init__(self):
        super().__init__()
        self.not_run = []

    def not_judged(self, name, reason, required):
        print(f"{'FAIL' if required else 'SKIP'}  {name}: not judged: {reason}", flush=True)
        self.not_run.append(name)
        if required:
            self.failed += 1


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        yield inst


def check_settings_outline(checks, block, settings):
    width = settings.get("QMUX_DIE_WIDTH")
    die = block.getDieArea()
    actual = floorplan.microns(block, die.dx())
    if width is None:
        checks.report("outline in the settings", False, "QMUX_DIE_WIDTH missing from the settings")
        return
    checks.report("outline in the settings", abs(float(width) - actual) < 0.005,
                  f"settings width {float(width):.2f} um, database {actual:.2f} x "
                  f"{floorplan.microns(block, die.dy()):.2f} um")


def check_vt(checks, block, limit):
    cells = list(standard_cells(block))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100 * slvt / len(cells) if cells else 100.0
    checks.report("Vt mix", bool(cells) and share <= limit,
                  f"{slvt} of {len(cells)} standard cells SLVT ({share:.1f}%), want at most {limit:g}% "
                  "(fill, taps and decap left out)")


def routed_nets(block):
    return sum(1 for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)


# Scan chains

def next_stages(net):
    """Scan inputs reached from a net, through buffers and lockup latches."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                reached.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                reached.append(("flop", inst))
            elif CHAIN_CELLS.match(inst.getMaster().getName()) and pin in ("A", "D"):
                outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
                pending.extend(out.getNet() for out in outputs)
    return reached


def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, f"scan_in[{index}] is not connected"
    flops = []
    net = port.getNet()
    seen = set()
    while True:
        stages = next_stages(net)
        if len(stages) != 1:
            where = floorplan.plain(flops[-1].getName()) if flops else f"scan_in[{index}]"
            return flops, f"{len(stages)} scan inputs or outputs after {where}"
        kind, target = stages[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                return flops, f"ends at {target}"
            return flops, None
        if target.getName() in seen:
            return flops, f"loops at {floorplan.plain(target.getName())}"
        seen.add(target.getName())
        flops.append(target)
        output = target.findITerm("QN") or target.findITerm("Q")
        net = output.getNet() if output else None


def check_chains(checks, block, required):
    first = block.findBTerm("scan_in[0]")
    net = first.getNet() if first else None
    if net is None or not next_stages(net):
        checks.not_judged("scan chains", "the chains are not stitched (scan_in[0] reaches no scan input)", required)
        return

    lengths = []
    faults = []
    chained = set()
    for index in range(CHAINS):
        flops, fault = trace_chain(block, index)
        if fault:
            faults.append(f"chain {index} {fault}")
        flops = flops or []
        lengths.append(len(flops))
        chained.update(inst.getName() for inst in flops)
        if flops and SYNC_FIRST_STAGE.search(floorplan.plain(flops[-1].getName())):
            faults.append(f"chain {index} ends on {floorplan.plain(flops[-1].getName())}")
    checks.report("scan chains traced", not faults, "; ".join(faults[:4]) or f"{CHAINS} chains from scan_in to scan_out")
    checks.report("scan chain balance", max(lengths) - min(lengths) <= 1,
                  f"lengths {min(lengths)} to {max(lengths)} flops, want within one")

    missing = [floorplan.plain(inst.getName()) for inst in standard_cells(block)
               if inst.findITerm("SI") and inst.getName() not in chained]
    checks.report("scan flops on the chains", not missing,
                  f"{len(missing)} scan flops on no chain" + (f", first {missing[0]}" if missing else ""))


# Clock tree

def clock_pins(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() in ("CLK", "clk")]


def issue_registers(macro):
    """Flops that drive the macro's address, data and control inputs, through buffers and inverters."""
    found = set()
    for iterm in macro.getITerms():
        if not MACRO_INPUTS.match(iterm.getMTerm().getName()) or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        for _ in range(16):
            drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            if floorplan.is_flop(inst):
                found.add(inst)
                break
            if not re.match(r"(BUF|HB|INV)", inst.getMaster().getName()):
                break
            net = inst.findITerm("A").getNet()
            if net is None:
                break
    return found


def check_clocks(checks, block, args, required):
    direct = {}
    for name in CLOCKS:
        port = block.findBTerm(name)
        net = port.getNet() if port else None
        direct[name] = len(clock_pins(net)) if net else 0
    if max(direct.values()) > DIRECT_CLOCK_PINS:
        detail = ", ".join(f"{name} drives {count} clock pins directly" for name, count in direct.items())
        checks.not_judged("clock insertion delay and skew", f"the clock tree is not built ({detail})", required)
        checks.not_judged("macro clock advance", "the clock tree is not built", required)
        return
    if not args.liberty or not args.sdc:
        checks.not_judged("clock insertion delay and skew", "no --liberty or --sdc given", required)
        checks.not_judged("macro clock advance", "no --liberty or --sdc given", required)
        return

    import openroad

    # time the tree at the corner of the given libraries
    tech = openroad.Tech()
    for path in args.liberty:
        tech.readLiberty(path)
    design = openroad.Design(tech)
    design.readDb(args.db)
    design.evalTclString(f"read_sdc {{{args.sdc}}}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    if args.spef:
        design.evalTclString(f"read_spef {{{args.spef}}}")
        parasitics = "extracted parasitics"
    else:
        if args.rc:
            design.evalTclString(f"source {{{args.rc}}}")
        design.evalTclString("estimate_parasitics -placement")
        parasitics = "placement estimate of parasitics"
    timing = openroad.Timing(design)
    block = design.getBlock()
    corners = {match.group(1) for match in (re.search(r"_(FF|SS|TT)_", path) for path in args.liberty) if match}
    corner = "/".join(sorted(corners)) or "unknown corner"

    def arrival(iterm, early):
        value = timing.getPinArrival(iterm, timing.Rise, timing.Min if early else timing.Max)
        if timing.isTimeInf(value):
            raise RuntimeError(f"no clock arrival at {floorplan.plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}")
        return 1e12 * value

    # insertion delay and skew over every register of each clock, those
    # behind clock gates included
    for name in CLOCKS:
        pins = []
        gated = 0
        for inst in block.getInsts():
            if not floorplan.is_flop(inst):
                continue
            net = inst.findITerm("CLK").getNet()
            if floorplan.clock_source(net, through_gates=True) == f"port {name}":
                pins.append(inst.findITerm("CLK"))
                if floorplan.clock_source(net) != f"port {name}":
                    gated += 1
        if not pins:
            checks.not_judged(f"{name} insertion delay and skew", "no register traced to the port", True)
            continue
        late = [arrival(pin, False) for pin in pins]
        early = [arrival(pin, True) for pin in pins]
        print(f"{name}: {len(pins)} registers ({gated} behind clock gates), insertion {min(early):.1f} to "
              f"{max(late):.1f} ps at {corner} with the {parasitics}", flush=True)
        print(f"FIGURE {name}_insertion_ps {max(late):.1f}", flush=True)
        print(f"FIGURE {name}_skew_ps {max(late) - min(early):.1f}", flush=True)

    # macros ahead of their issue registers
    worst = None
    for macro in block.getInsts():
        if not macro.getMaster().isBlock():
            continue
        registers = issue_registers(macro)
        clock = macro.findITerm("clk")
        if not registers or clock is None:
            checks.report("macro clock advance", False, f"no issue registers traced for {floorplan.plain(macro.getName())}")
            return
        advance = min(arrival(inst.findITerm("CLK"), True) for inst in registers) - arrival(clock, False)
        if worst is None or advance < worst[0]:
            worst = (advance, floorplan.plain(macro.getName()), len(registers))
    if worst is None:
        checks.report("macro clock advance", False, "no macros")
        return
    print(f"FIGURE macro_clock_advance_ps {worst[0]:.1f}", flush=True)
    checks.report("macro clock advance", worst[0] >= MACRO_ADVANCE and corner == "FF",
                  f"least {worst[0]:.1f} ps at {worst[1]} over {worst[2]} issue registers, at {corner} "
                  f"with the {parasitics}, want at least {MACRO_ADVANCE:g} ps at FF")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed or routed database to the implementation targets that sign-off does not measure. "
                    "Run it in OpenROAD's Python: openroad -python -exit scripts/check_targets.py ...")
    parser.add_argument("--db", required=True, help="placed or routed OpenROAD database")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--stage", required=True, choices=("place", "route"),
                        help="checks that this stage requires fail when they cannot run")
    parser.add_argument("--max-slvt-share", type=float, default=SLVT_SHARE, help="percent of standard cells")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the fast corner, for the clock tree")
    parser.add_argument("--sdc", help="constraints of the database, for the clock tree")
    parser.add_argument("--spef", help="extracted parasitics; without them the placement estimate is used")
    parser.add_argument("--rc", help="layer resistance and capacitance script for the estimate")
    args = parser.parse_args()
    late = args.stage == "route"

    checks = Checks()
    try:
        settings = floorplan.read_settings(args.config)
        print(f"reading {args.db} for the {args.stage} stage", flush=True)
        db = odb.dbDatabase.create()
        odb.read_db(db, args.db)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None:
            raise RuntimeError(f"no design in {args.db}")
        unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
        if unplaced:
            raise RuntimeError(f"{unplaced} instances are not placed")

        # floorplan figures, shared with the floorplan check
        floorplan.check_settings(checks, settings)
        floorplan.check_outline(checks, block)
        check_settings_outline(checks, block, settings)
        floorplan.check_pins(checks, block)
        floorplan.check_supply(checks, block)
        floorplan.check_spares_and_scan(checks, block)

        # cell mix
        check_vt(checks, block, args.max_slvt_share)

        # later stages
        routed = routed_nets(block)
        if routed:
            checks.report("routed database", True, f"{routed} signal nets with wires")
        else:
            checks.not_judged("routed database", "no signal net has a wire", late)
        check_chains(checks, block, late)
        check_clocks(checks, block, args, late)
    except Exception as error:
        checks.report("read", False, str(error))

    print(f"{checks.passed} passed, {checks.failed} failed, {len(checks.not_run)} not run"
          + (f" ({', '.join(checks.not_run)})" if checks.not_run else ""), flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
