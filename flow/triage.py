#!/usr/bin/env python3
"""Worst paths grouped by start and end module."""

import argparse
import collections
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
BUFFERING = re.compile(r"^(BUF|HB|INV)")


def module_of(pin):
    """Name the unit of an instance pin: lane, bank or top-level module."""
    name = pin.replace("\\", "")
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    path = name.rsplit("/", 1)[0].split(".")
    unit = []
    for part in path[:-1]:
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit) if unit else "top"


def read_paths(path):
    with open(path) as report:
        text = report.read()
    if "{" not in text:
        raise ValueError(f"{path} holds no report")

    # skip the timer's warnings, which the report redirection also catches
    data = json.loads(text[text.index("{"):])
    checks = data.get("checks", data if isinstance(data, list) else [])
    paths = []
    for check in checks:
        steps = check.get("source_path", [])
        cells = []
        for step in steps:
            instance = step.get("instance")
            cell = step.get("cell")
            if instance and cell and (not cells or cells[-1][0] != instance):
                cells.append((instance, cell))
        logic = [cell for instance, cell in cells[1:] if not SEQUENTIAL.match(cell)]
        paths.append({
            "start": check["startpoint"],
            "end": check["endpoint"],
            "slack": float(check["slack"]),
            "levels": len(logic),
            "buffers": sum(1 for cell in logic if BUFFERING.match(cell)),
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format json output")
    parser.add_argument("--top", type=int, default=25, help="module pairs to list")
    parser.add_argument("--paths", type=int, default=10, help="single paths to list")
    args = parser.parse_args()

    print(f"reading {args.report}", flush=True)
    paths = read_paths(args.report)
    if not paths:
        print("no paths in the report")
        return 1
    scale = 1e12 if max(abs(path["slack"]) for path in paths) < 1e-6 else 1.0

    # group by start and end unit
    groups = collections.defaultdict(list)
    for path in paths:
        groups[(module_of(path["start"]), module_of(path["end"]))].append(path)
    rows = sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1]))

    failing = [path for path in paths if path["slack"] < 0]
    print(f"{len(paths)} endpoints read, {len(failing)} failing, worst {min(p['slack'] for p in paths) * scale:.1f} ps")
    print()
    print(f"{'start unit':34} {'end unit':34} {'paths':>5} {'worst ps':>9} {'levels':>6} {'buffers':>7}")
    for (start, end), members in rows[:args.top]:
        worst = min(members, key=lambda path: path["slack"])
        print(f"{start[:34]:34} {end[:34]:34} {len(members):5d} {worst['slack'] * scale:9.1f} "
              f"{worst['levels']:6d} {worst['buffers']:7d}")

    print()
    print("worst single paths")
    for path in sorted(paths, key=lambda path: path["slack"])[:args.paths]:
        print(f"{path['slack'] * scale:8.1f} ps  {path['levels']:2d} levels  {path['start']} -> {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
