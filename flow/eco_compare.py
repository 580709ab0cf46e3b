"""Compare the flow's timing summaries of an ECO variant and its base."""

import re
import sys


def worst_slacks(path):
    slacks = {}
    with open(path) as summary:
        for line in summary:
            match = re.match(r"(WC|BC) (max|min) worst (-?[\d.]+) ps", line)
            if match:
                slacks[(match.group(1), match.group(2))] = float(match.group(3))
    if len(slacks) != 4:
        sys.exit(f"eco-compare: {path} gives {len(slacks)} of the 4 worst slacks")
    return slacks


base, eco = worst_slacks(sys.argv[1]), worst_slacks(sys.argv[2])
worse = []
for key in sorted(base):
    print(f"eco-compare: {key[0]} {key[1]} worst {base[key]:+.1f} ps in the base, {eco[key]:+.1f} ps after the round")
    if eco[key] < 0 and eco[key] < base[key]:
        worse.append(f"{key[0]} {key[1]}")
if worse:
    sys.exit(f"eco-compare: the round made {', '.join(worse)} worse on the flow's extraction")
print("eco-compare: no negative worst slack got worse")
