#!/usr/bin/env python3
"""Share of the standard-cell area that hold repair added, on a placed or routed layout."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import read_def, read_lef  # noqa: E402

# Hold repair names each cell it adds hold<number>; fill cells are not logic.
HOLD_PREFIX = "hold"
FILL_PREFIX = "sg13g2_fill_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("--max-percent", type=float, default=8.0)
    args = parser.parse_args()
    if not os.path.isfile(args.layout):
        print(f"FAIL hold share: {args.layout} does not exist")
        return 2
    cells = read_lef(args.lef)
    design = read_def(args.layout)
    total = 0.0
    hold = 0.0
    count = 0
    masters = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in cells or cells[master]["size"] is None:
            print(f"FAIL hold share: no size for {master} of {name}")
            return 2
        if master.startswith("RM_IHPSG13_") or master.startswith(FILL_PREFIX):
            continue
        width, height = cells[master]["size"]
        total += width * height
        if name.startswith(HOLD_PREFIX):
            hold += width * height
            count += 1
            masters[master] = masters.get(master, 0) + 1
    if total == 0.0:
        print("FAIL hold share: the layout has no standard cells")
        return 2
    share = 100.0 * hold / total
    print(f"hold cells {count}, {hold:.1f} um2 of {total:.1f} um2 of standard cells")
    for master in sorted(masters):
        print(f"  {master} {masters[master]}")
    passed = share < args.max_percent
    print(f"{'PASS' if passed else 'FAIL'} hold share {share:.2f}% against under {args.max_percent}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
