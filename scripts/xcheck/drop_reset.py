"""Netlist copy with one flop's reset removed."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(([^;]*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "GCLK", "L", "H"}
PASS_THROUGH = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTING = re.compile(r"(INV|SDFH)\w*_ASAP7")


def read_netlist(text):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return cells, drivers


def reset_parity(net, cells, drivers, port, depth=24):
    """Inversions from the reset port to net through buffers, inverters and scan flops, or None."""
    inversions = 0
    for _ in range(depth):
        if net == port:
            return inversions
        name = drivers.get(net)
        if name is None:
            return None
        master, pins, _ = cells[name]
        if INVERTING.match(master):
            inversions += 1
            net = pins.get("D", pins.get("A"))
        elif PASS_THROUGH.match(master):
            net = pins.get("A")
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist and tie off the reset term at the D input of one flop.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop", default="u_grant.held$", help="instance name prefix of the flop")
    parser.add_argument("--reset-port", default="core_rst_n")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    cells, drivers = read_netlist(text)
    print(f"drop_reset: {len(cells)} instances in {args.netlist}", flush=True)

    # find the flop and the gate at its D input
    flops = [name for name, (master, _, _) in cells.items()
             if master.startswith("SDF") and name.lstrip("\\").startswith(args.flop)]
    if len(flops) != 1:
        print(f"drop_reset: {len(flops)} flops match {args.flop}, want one", flush=True)
        return 1
    flop = flops[0]
    gate = drivers.get(cells[flop][1]["D"])
    if gate is None:
        print(f"drop_reset: nothing drives D of {flop}", flush=True)
        return 1
    master, pins, (start, end) = cells[gate]

    # find the gate input that the reset reaches
    found = []
    for pin, net in pins.items():
        if pin in OUTPUTS:
            continue
        parity = reset_parity(net, cells, drivers, args.reset_port)
        if parity is not None:
            found.append((pin, net, parity))
    if len(found) != 1:
        print(f"drop_reset: {len(found)} inputs of {master} {gate} come from {args.reset_port}, want one", flush=True)
        return 1
    pin, net, parity = found[0]

    # Tie the input to the value it has while the reset port is high.
    value = 1 ^ (parity % 2)
    body = text[start:end]
    edited = re.sub(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)), f".{pin}(1'b{value})", body, count=1)
    with open(args.out, "w") as out:
        out.write(text[:start] + edited + text[end:])
    print(f"drop_reset: {flop.lstrip(chr(92))} loads D without its reset: "
          f"{master} {gate} pin {pin} ({net}) tied to 1'b{value}", flush=True)
    print(f"drop_reset: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
