#!/usr/bin/env python3
"""Outline from the first synthesis."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.52
SPARE_SHARE = 0.031
CORE_MARGIN = 2.16
WIDTH_STEP = 1.08
ROW_HEIGHT = 0.27
TAP_PITCH = 100.0

SPARE_GROUP = ["TIELOx1", "INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AOI21x1",
               "XOR2x1", "AO22x1", "INVx1", "SDFHx1", "SDFHx1"]
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def cell_areas(lef_path):
    areas = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO (\S+)_ASAP7_75t_L", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                areas[name] = float(match.group(1)) * float(match.group(2))
                name = None
    return areas


def read_stat(path):
    cells = {}
    with open(path) as stat:
        for line in stat:
            match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+)$", line)
            if match:
                cells[match.group(3)] = int(match.group(1))
            match = re.search(r"Chip area for module .*: ([\d.]+)", line)
            if match:
                chip_area = float(match.group(1))
    return cells, chip_area


def core_area(width):
    return (width - 2 * CORE_MARGIN) * (2 * width - 2 * CORE_MARGIN)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="Yosys synth_stat.txt of the first synthesis")
    parser.add_argument("--lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"))
    args = parser.parse_args()

    # read the netlist figures
    areas = cell_areas(args.lef)
    cells, chip_area = read_stat(args.stat)
    macro_area = 0.0
    for name, count in cells.items():
        if name.startswith("fakeram"):
            lef = os.path.join(os.path.dirname(args.lef), name + ".lef")
            with open(lef) as macro:
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.read()).groups()
            macro_area += count * float(width) * float(height)
    logic_area = chip_area - macro_area
    total = sum(count for name, count in cells.items() if "_ASAP7_" in name or name.startswith("fakeram"))
    buffers = sum(count for name, count in cells.items() if re.match(r"(BUF|TIE)", name))

    # add the scan twins, the spares and the taps
    scan_area = 0.0
    flops = 0
    for name, count in cells.items():
        base = name.rsplit("_ASAP7_", 1)[0]
        if base in SCAN_TWIN:
            flops += count
            scan_area += count * (areas[SCAN_TWIN[base]] - areas[base])
    group_area = sum(areas[name] for name in SPARE_GROUP)
    spare_area = SPARE_SHARE / (1 - SPARE_SHARE) * (logic_area + scan_area)

    width = 50.0
    while True:
        rows = (2 * width - 2 * CORE_MARGIN) / ROW_HEIGHT
        tap_area = rows * (2 + (width - 2 * CORE_MARGIN) / TAP_PITCH) * areas["TAPCELL"]
        used = logic_area + scan_area + spare_area + tap_area + macro_area
        if used <= UTILIZATION * core_area(width):
            break
        width += 0.01
    die_width = math.ceil(width / WIDTH_STEP) * WIDTH_STEP

    print(f"cells                     {total}")
    print(f"cells without buffers     {total - buffers}")
    print(f"flops                     {flops}")
    print(f"logic area                {logic_area:9.1f} um2")
    print(f"scan twins                {scan_area:9.1f} um2")
    print(f"spares ({math.ceil(spare_area / group_area)} groups)      {spare_area:9.1f} um2")
    print(f"taps                      {tap_area:9.1f} um2")
    print(f"macros                    {macro_area:9.1f} um2")
    print(f"die width at {UTILIZATION:.0%}           {width:9.2f} um")
    print(f"QMUX_DIE_WIDTH            {die_width:9.2f} um (height {2 * die_width:.2f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
