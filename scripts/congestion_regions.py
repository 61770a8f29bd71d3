#!/usr/bin/env python3
"""Sums the overflow of global_route's congestion report over named boxes, the first box that holds a tile's centre
taking it. Tiles in no box are counted as elsewhere."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    arguments = parser.parse_args()
    regions = [(name, *map(float, box)) for name, *box in arguments.region]

    with open(arguments.report) as stream:
        text = stream.read()
    pattern = (r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:\d+ overflow:(\d+)"
               r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    entries = re.findall(pattern, text)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"congestion regions: parsed {len(entries)} of {text.count('violation type:')} entries")

    total = collections.Counter()
    blocked = collections.Counter()
    horizontal = collections.Counter()
    for direction, capacity, overflow, *box in entries:
        x0, y0, x1, y1 = map(float, box)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        name = next((region[0] for region in regions if region[1] <= x <= region[3] and region[2] <= y <= region[4]),
                    "elsewhere")
        total[name] += int(overflow)
        if capacity == "0":
            blocked[name] += int(overflow)
        if direction == "Horizontal":
            horizontal[name] += int(overflow)

    print(f"{'region':24s} {'overflow':>8s} {'no capacity':>11s} {'horizontal':>10s}")
    for name, overflow in total.most_common():
        print(f"{name:24s} {overflow:8d} {blocked[name]:11d} {horizontal[name]:10d}")
    print(f"{'total':24s} {sum(total.values()):8d} {sum(blocked.values()):11d} {sum(horizontal.values()):10d}")


if __name__ == "__main__":
    main()
