#!/usr/bin/env python3
"""Standard-cell area of a layout at each stage of the flow, beside the figures of a reference layout."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import read_def, read_lef  # noqa: E402

# Fill cells are not logic, and the floorplan's flip-flops are counted at their scan twin's size, as
# the floorplan does, since the swap follows it.
FILL_PREFIX = "sg13g2_fill_"
MACRO_PREFIX = "RM_IHPSG13_"


def cell_area(path, cells, scan_map):
    design = read_def(path)
    total = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(MACRO_PREFIX) or master.startswith(FILL_PREFIX):
            continue
        master = scan_map.get(master, master)
        if master not in cells or cells[master]["size"] is None:
            sys.exit(f"area by stage: no size for {master} of {name} in {path}")
        width, height = cells[master]["size"]
        total += width * height
    if total == 0.0:
        sys.exit(f"area by stage: {path} has no standard cells")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a stage and its DEF, in flow order")
    parser.add_argument("--reference", nargs=2, action="append", default=[], metavar=("NAME", "MM2"),
                        help="the reference layout's area at a stage of the same name")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("--scan-map", nargs="*", default=[], help="flip-flop and scan twin, in pairs")
    args = parser.parse_args()
    for _, path in args.stage:
        if not os.path.isfile(path):
            sys.exit(f"area by stage: {path} does not exist")
    cells = read_lef(args.lef)
    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))
    reference = {name: float(value) for name, value in args.reference}
    print(f"{'stage':<22} {'cell area, mm2':>15} {'reference, mm2':>15} {'change':>8}")
    for name, path in args.stage:
        area = cell_area(path, cells, scan_map) / 1e6
        if name in reference:
            change = f"{100.0 * (area - reference[name]) / reference[name]:+.1f}%"
            print(f"{name:<22} {area:>15.3f} {reference[name]:>15.3f} {change:>8}")
        else:
            print(f"{name:<22} {area:>15.3f} {'':>15} {'':>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
