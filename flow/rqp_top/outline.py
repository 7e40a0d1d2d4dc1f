#!/usr/bin/env python3
# ======================================================================
# outline.py : die and core of the top from the partition
# ======================================================================
"""Prints the top's die or core area, in um, from the partition's LEF.

The east row starts at the partition width plus the spine, rounded to
the grid of sites and vertical tracks. The north row starts at the
partition height plus the channel, rounded down to the grid of rows and
horizontal tracks. The core starts one row above the die's south edge.
"""

import argparse
import math
import re
import sys

SPINE_WIDTH = 50.0
CHANNEL_HEIGHT = 10.0
GRID_X = 1.728
GRID_Y = 0.192
ROW_HEIGHT = 0.27


def partition_size(path, name):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        sys.exit(f"outline: no SIZE of {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="rqp_part")
    parser.add_argument("area", choices=["die", "core"])
    args = parser.parse_args()

    width, height = partition_size(args.lef, args.macro)
    east_x = round((width + SPINE_WIDTH) / GRID_X) * GRID_X
    north_y = math.floor((height + CHANNEL_HEIGHT) / GRID_Y + 1e-6) * GRID_Y
    die_width = east_x + width
    die_height = north_y + height
    bottom = 0.0 if args.area == "die" else ROW_HEIGHT
    print(f"0 {bottom:g} {die_width:.3f} {die_height:.3f}")


if __name__ == "__main__":
    main()
