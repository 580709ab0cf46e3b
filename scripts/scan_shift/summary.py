"""Scan shift verdict."""

import argparse
import re
import sys

RESULT = re.compile(r"^scan_shift: chain (\d+) (PASS|FAIL), length (\d+)")
CHAINS = 8


def main():
    parser = argparse.ArgumentParser(description="Collect the chain results of the per-chain runs.")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    # gather one result per chain
    lines = {}
    lengths = {}
    verdicts = {}
    for path in args.logs:
        with open(path) as log:
            for line in log:
                match = RESULT.match(line)
                if match:
                    chain = int(match.group(1))
                    lines[chain] = line.rstrip()
                    verdicts[chain] = match.group(2)
                    lengths[chain] = int(match.group(3))

    # report every chain, missing ones as failed
    failed = 0
    for chain in range(CHAINS):
        if chain not in lines:
            print(f"scan_shift: chain {chain} FAIL, no result (the run crashed or timed out)")
            failed += 1
            continue
        print(lines[chain])
        failed += verdicts[chain] == "FAIL"
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        print(f"scan_shift: lengths {shortest} to {longest}, balance {longest - shortest}")
    if failed:
        print(f"SCANSHIFT FAIL: {failed} of {CHAINS} chains")
        return 1
    print(f"SCANSHIFT PASS: {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
