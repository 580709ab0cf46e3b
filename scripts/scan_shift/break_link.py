"""Broken scan link."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the SI pin of one chain member tied low.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the flow")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # pick the flop in the middle of the chain
    flops = []
    with open(args.chains) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(args.chain) and fields[3].startswith("SDF"):
                flops.append((int(fields[1]), fields[2]))
    if not flops:
        print(f"break_link: chain {args.chain} has no flops in {args.chains}", flush=True)
        return 1
    position, name = flops[len(flops) // 2]

    # tie its scan input low
    with open(args.netlist) as netlist:
        text = netlist.read()
    escaped = "\\" + name + " " if re.search(r"\W", name) else name + " "
    pattern = re.compile(r"(^\s*\w+\s+" + re.escape(escaped) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.M)
    matches = pattern.findall(text)
    if len(matches) != 1:
        print(f"break_link: found {len(matches)} instances {name} with an SI pin", flush=True)
        return 1
    text = pattern.sub(r"\g<1>1'b0\g<3>", text)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"break_link: chain {args.chain} position {position} {name}: SI moved from "
          f"{matches[0][1].strip()} to 1'b0", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
