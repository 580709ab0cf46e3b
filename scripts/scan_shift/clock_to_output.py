"""Sequential cell models for the shift."""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^module\s+((?:SDF|DFF|DHL|DLL)\w*)\b.*?^endmodule\b", re.M | re.S)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((Q|QN), ", re.M)
TIMING_GATES = re.compile(r"(// Additional timing gates\n)(.*?)(\s*specify\b)", re.S)


def main():
    parser = argparse.ArgumentParser(
        description="Give every flop and latch model an output delay and drop its timing-check "
                    "gates, in place.")
    parser.add_argument("--cells", required=True, help="cell models written by cell_models.py")
    parser.add_argument("--delay", default="0.01", help="delay in ns (the models use 1ns/10ps)")
    args = parser.parse_args()

    with open(args.cells) as cells:
        text = cells.read()

    # delay the outputs of every flop and latch
    # The clock tree has no delay in the simulation, so a flop deep in the
    # tree sees its clock edge after the flop before it has already changed
    # QN. A delay on the outputs keeps every capture ahead of every launch.
    # The gates that only form timing-check conditions are dropped as well,
    # because they switch on every shift and the checks are not simulated.
    changed = []
    failed = []

    def delay_module(match):
        body, count = OUTPUT_BUFFER.subn(rf"\1buf #{args.delay} (\2, ", match.group(0))
        body = TIMING_GATES.sub(lambda gates: gates.group(1) + gates.group(3), body)
        (changed if count == 1 else failed).append(match.group(1))
        return body

    text = SEQUENTIAL.sub(delay_module, text)
    if failed:
        print(f"clock_to_output: no single output buffer in {', '.join(failed)}", flush=True)
        return 1
    if not changed:
        print(f"clock_to_output: no flop or latch model in {args.cells}", flush=True)
        return 1

    with open(args.cells, "w") as cells:
        cells.write(text)
    print(f"clock_to_output: {args.delay} ns on {', '.join(changed)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
