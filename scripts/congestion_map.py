#!/usr/bin/env python3
"""Map of the gcell edges over the router's adjusted capacity, counted in square bins of the die."""

import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs: .*?\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of a global route")
    parser.add_argument("--bin", type=float, default=200.0, help="side of a bin, um")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"congestion map: {error}")
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"congestion map: {text.count('violation type:') - len(entries)} entries of {args.report} not read")
    counts = collections.Counter()
    kinds = collections.Counter()
    for kind, _, _, _, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        counts[(int(x // args.bin), int(y // args.bin))] += 1
        kinds[kind] += 1
    columns = int(args.die[0] // args.bin) + 1
    rows = int(args.die[1] // args.bin) + 1
    print(f"{len(entries)} edges listed ({kinds['Horizontal']} horizontal, {kinds['Vertical']} vertical), "
          f"counted in {args.bin:g} um bins; y up, x to the right")
    for row in range(rows - 1, -1, -1):
        print(f"{row * args.bin:6.0f} " + " ".join(f"{counts.get((column, row), 0):4d}" for column in range(columns)))
    print("       " + " ".join(f"{column * args.bin:4.0f}" for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
