"""Expected scan chain lengths."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CHAINS = 8


def main():
    parser = argparse.ArgumentParser(
        description="Read the stitched chain order, hold it to the netlist and write the "
                    "length and inversion of each chain as simulator plusargs.")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the flow")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the instances of the netlist
    with open(args.netlist) as netlist:
        masters = {name.lstrip("\\"): master for master, name in INSTANCE.findall(netlist.read())}
    print(f"chains: {len(masters)} instances in {args.netlist}", flush=True)

    # read the chain order
    members = {chain: [] for chain in range(CHAINS)}
    errors = []
    with open(args.chains) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                errors.append(f"line {number} not understood: {line.strip()}")
                continue
            chain, position, name, master, _clock = fields
            chain = int(chain)
            if chain not in members or int(position) != len(members[chain]):
                errors.append(f"line {number}: chain {chain} position {position} out of order")
                continue
            if masters.get(name) != master:
                errors.append(f"line {number}: {name} ({master}) is not in the netlist as listed")
            members[chain].append(master)

    # count the stages that take a clock and those that invert
    # A flop adds one shift cycle. The lockup latch is open in the low phase
    # and adds none. SDFH drives the chain from QN, so each flop inverts.
    lengths = []
    plusargs = []
    for chain in range(CHAINS):
        flops = [master for master in members[chain] if re.match(r"(SDF|DFF)", master)]
        others = [master for master in members[chain] if not re.match(r"(SDF|DFF|DLL|DHL)", master)]
        if not flops:
            errors.append(f"chain {chain} has no flops in {args.chains}")
        if others:
            errors.append(f"chain {chain} has cells of unknown kind: {', '.join(sorted(set(others)))}")
        length = len(flops)
        lengths.append(length)
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={length % 2}"]
        print(f"chains: chain {chain} lists {length} flops and {len(members[chain]) - length} latches", flush=True)

    if errors:
        for error in errors[:20]:
            print(f"chains: {error}", flush=True)
        print(f"chains: {len(errors)} errors in {args.chains}", flush=True)
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    print(f"chains: lengths {min(lengths)} to {max(lengths)}, balance {max(lengths) - min(lengths)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
