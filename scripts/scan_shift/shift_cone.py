"""Shift cone of a netlist."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;[ \t]*$", re.M)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


def nets(expression):
    return [re.sub(r"\s+", "", net) for net in NET.findall(expression)]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with only the cells that one scan output depends on "
                    "while scan_en is 1.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every master")
    parser.add_argument("--chain", type=int, required=True, help="scan_out bit whose chain is kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the output pins of each master
    outputs = {}
    for path in args.models:
        with open(path) as models:
            for match in MODULE.finditer(models.read()):
                outputs[match.group(1)] = {name.strip() for found in OUTPUT.findall(match.group(2))
                                           for name in found.split(",")}

    # read the instances and who drives each net
    with open(args.netlist) as netlist:
        text = netlist.read()
    body_start = text.index(";", text.index("module")) + 1
    instances = []
    driver = {}
    unknown = set()
    for match in INSTANCE.finditer(text, body_start):
        master, name, pins = match.groups()
        if master == "module":
            continue
        if master not in outputs:
            unknown.add(master)
            continue
        connections = {pin: nets(expression) for pin, expression in PIN.findall(pins)}
        index = len(instances)
        instances.append((master, connections, match.group(0)))
        for pin, bits in connections.items():
            if pin in outputs[master]:
                for bit in bits:
                    driver[bit] = index
    assigns = ASSIGN.findall(text)
    for left, right in assigns:
        for bit_left, bit_right in zip(nets(left), nets(right)):
            driver[bit_left] = ("assign", bit_right)
    if unknown:
        print(f"shift_cone: no model for {', '.join(sorted(unknown))}", flush=True)
        return 1
    print(f"shift_cone: {len(instances)} instances and {len(assigns)} assignments in {args.netlist}", flush=True)

    # walk back from the scan output
    # Flops are entered through SI, SE and CLK, and clock gates through SE
    # and CLK. With SE at 1 the flop models ignore D and the clock gate
    # models ignore ENA, so the logic behind those pins cannot reach the
    # scan output.
    queue = collections.deque([f"scan_out[{args.chain}]"])
    kept = set()
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if isinstance(source, tuple):
            queue.append(source[1])
            continue
        if source is None or source in kept:
            continue
        kept.add(source)
        master, connections, _ = instances[source]
        if re.match(r"(SDF|ICG)", master):
            wanted = ("SI", "SE", "CLK")
        else:
            wanted = [pin for pin in connections if pin not in outputs[master]]
        for pin in wanted:
            queue.extend(connections.get(pin, []))

    # write the header, the kept cells and the assignments
    with open(args.out, "w") as out:
        out.write(text[:body_start])
        declarations = text[body_start:instances and text.index(instances[0][2], body_start)]
        out.write(declarations)
        for index in sorted(kept):
            out.write(instances[index][2] + "\n")
        for left, right in assigns:
            out.write(f" assign {left} = {right};\n")
        out.write("endmodule\n")
    masters = collections.Counter(instances[index][0] for index in kept)
    print(f"shift_cone: kept {len(kept)} of {len(instances)} instances: "
          + ", ".join(f"{count} {master}" for master, count in masters.most_common(6)), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
