"""Spare cell map."""

import argparse
import re
import sys
from collections import defaultdict

import odb

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
PASS_THROUGH = re.compile(r"^(BUF|HB)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def plain(name):
    return name.replace("\\", "")


def previous_member(inst):
    """Follow a scan input back through buffers to the cell or port before it."""
    net = inst.findITerm("SI").getNet()
    while net is not None:
        if net.getBTerms():
            return ("port", net.getBTerms()[0].getName())
        iterm = driver(net)
        if iterm is None:
            return ("undriven", net.getName())
        source = iterm.getInst()
        master = source.getMaster().getName()
        if PASS_THROUGH.match(master):
            net = source.findITerm("A").getNet()
        elif master.startswith("TIE"):
            return ("tie", source.getName())
        elif master.startswith("DLL"):
            return ("cell", source)
        elif source.findITerm("SI") is not None:
            return ("cell", source)
        else:
            return ("logic", source.getName())
    return ("undriven", inst.getName())


def latch_previous(latch):
    """Follow a lockup latch's D back like a scan input."""
    net = latch.findITerm("D").getNet()
    while net is not None:
        if net.getBTerms():
            return ("port", net.getBTerms()[0].getName())
        iterm = driver(net)
        if iterm is None:
            return ("undriven", net.getName())
        source = iterm.getInst()
        if PASS_THROUGH.match(source.getMaster().getName()):
            net = source.findITerm("A").getNet()
        else:
            return ("cell", source)
    return ("undriven", latch.getName())


def trace_chains(block):
    """Return {instance name: (chain, position)} by following SI back to QN."""
    following = {}
    heads = {}
    errors = []
    for inst in block.getInsts():
        if inst.findITerm("SI") is None or inst.findITerm("QN") is None:
            continue
        chain = [inst]
        kind, source = previous_member(inst)
        # a lockup latch sits between two members and takes a position of its own
        while kind == "cell" and source.getMaster().getName().startswith("DLL"):
            chain.insert(0, source)
            kind, source = latch_previous(source)
        if kind == "cell":
            key = source.getName()
            if key in following:
                errors.append(f"{plain(key)} feeds two scan inputs")
            following[key] = chain
        elif kind == "port":
            match = re.match(r"scan_in\[(\d+)\]", plain(source))
            if not match:
                errors.append(f"{plain(inst.getName())} takes its scan input from port {source}")
                continue
            heads[int(match.group(1))] = chain
        elif kind != "tie":
            errors.append(f"{plain(inst.getName())} takes its scan input from {kind} {plain(source)}")
    positions = {}
    for index, head in sorted(heads.items()):
        members = list(head)
        while True:
            nxt = following.get(members[-1].getName())
            if nxt is None:
                break
            members.extend(nxt)
        for position, member in enumerate(members):
            positions[plain(member.getName())] = (index, position)
    return positions, len(heads), errors


def read_listing(path):
    """The flow's scan_chains.txt: chain position instance master clock."""
    listed = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split()[:3]
            listed[name] = (int(chain), int(position))
    return listed


def main():
    parser = argparse.ArgumentParser(
        description="List every spare group with its place, cells, clock leaves and scan chain "
                    "positions, and mark the cells that the B1 ECO uses.")
    parser.add_argument("--db", required=True, help="routed database with the spare groups")
    parser.add_argument("--chains", help="scan_chains.txt of the flow, to compare with the traced chains")
    parser.add_argument("--used", help="spare list that the ECO script wrote, to compare with the database")
    parser.add_argument("--label", help="name of the database in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the database
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"spare_map: read {args.db}", flush=True)

    # trace the scan chains
    positions, chain_count, errors = trace_chains(block)
    print(f"spare_map: traced {len(positions)} members of {chain_count} chains", flush=True)
    if args.chains:
        listed = read_listing(args.chains)
        differ = [name for name, place in listed.items() if positions.get(name) != place]
        print(f"spare_map: {len(listed) - len(differ)} of {len(listed)} listed members are at their "
              f"listed place", flush=True)
        errors += [f"{name} is at {positions.get(name)}, listed at {listed[name]}" for name in differ[:20]]

    # collect the groups
    groups = defaultdict(dict)
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups[int(match.group(1))][match.group(2)] = inst

    # mark what the ECO uses
    used = {}
    for index, cells in groups.items():
        for role, inst in cells.items():
            master = inst.getMaster().getName()
            if master.startswith("TIE"):
                continue
            if master.startswith("SDF"):
                data = inst.findITerm("D").getNet()
                source = driver(data) if data is not None else None
                if source is not None and not source.getInst().getMaster().getName().startswith("TIE"):
                    used[inst.getName()] = "?"
            else:
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                        used[inst.getName()] = "?"
    if args.used:
        listed = {}
        with open(args.used) as listing:
            for line in listing:
                if line.startswith("#") or not line.strip():
                    continue
                change, _function, name = line.split()[:3]
                listed[name] = change
        for name in set(listed) | set(used):
            if name not in used:
                errors.append(f"{name} is listed as used but is free in the database")
            elif name not in listed:
                errors.append(f"{name} is used in the database but not listed")
            else:
                used[name] = listed[name]
    print(f"spare_map: {len(used)} spare cells in use", flush=True)

    # write the map
    label = args.label or args.db
    rows = []
    for index in sorted(groups):
        cells = groups[index]
        tie = cells.get("tie")
        anchor = tie if tie is not None else next(iter(cells.values()))
        x, y = anchor.getLocation()
        names = []
        flops = []
        for role, inst in sorted(cells.items(), key=lambda item: item[1].getLocation()[0]):
            if role == "tie":
                continue
            mark = used.get(inst.getName())
            names.append(f"{role}{'*' + mark if mark else ''}")
            if inst.findITerm("CLK") is not None:
                clock = inst.findITerm("CLK").getNet()
                place = positions.get(plain(inst.getName()))
                flops.append(f"{role}:{clock.getName() if clock else '-'}:"
                             f"{f'{place[0]}/{place[1]}' if place else '-'}")
        rows.append(f"{index:<5} {x / dbu:8.2f} {y / dbu:8.2f}  {' '.join(names):<72} {' '.join(flops)}")

    counts = defaultdict(int)
    for mark in used.values():
        counts[mark] += 1
    with open(args.out, "w") as out:
        out.write(f"# Spare cell map, written by scripts/spare_map.py from {label}\n")
        out.write("# group, x and y of its tie cell in um, its cells from west to east (* and the change\n")
        out.write("# letter mark a cell that B1 uses), and each flop as role:clock leaf:chain/position\n")
        out.write("\n".join(rows) + "\n")
        out.write(f"# {len(groups)} groups, {sum(len(cells) for cells in groups.values())} cells; in use: "
                  + (", ".join(f"{count} by change {mark}" for mark, count in sorted(counts.items())) or "none")
                  + "\n")
    print(f"spare_map: wrote {len(groups)} groups to {args.out}", flush=True)

    for error in errors:
        print(f"spare_map: {error}", file=sys.stderr)
    return 1 if errors or not groups else 0


sys.exit(main())
