#!/usr/bin/env python3
# ======================================================================
# latency.py : clock latency and skew of partitions and port registers
# ======================================================================
"""Tabulates the clock latency of the top from the lines of latency.tcl."""

import argparse
import bisect
import os
import re
import statistics
import sys


# ----------------------------------------------------------------------
# Insertion delay from the partition's Liberty
# ----------------------------------------------------------------------
# A partition's flops see the arrival at its clock pin plus the delay of
# its own tree, which its Liberty view gives as min and max clock tree
# paths over the input slew.
def tree_tables(path):
    text = open(path).read()
    templates = {}
    for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text):
        templates[name] = [float(value) for value in index.split(",")]
    start = text.find('pin("clk")')
    if start < 0:
        raise ValueError(f"{path}: no clk pin")
    body = text[start:text.find("pin(", start + 5)]
    tables = {}
    for kind, template, values in re.findall(
            r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", body):
        tables[kind] = (templates[template], [float(value) for value in values.split(",")])
    if set(tables) != {"min", "max"}:
        raise ValueError(f"{path}: no min and max clock tree paths on clk")
    return tables


def interpolate(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    if slew >= index[-1]:
        return values[-1]
    upper = bisect.bisect_right(index, slew)
    low, high = index[upper - 1], index[upper]
    share = (slew - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="output of latency.tcl")
    parser.add_argument("--views", default=os.environ.get("PART_VIEWS"), help="folder of rqp_part_CORNER.lib")
    args = parser.parse_args()

    rows = {}
    for line in open(args.log):
        if line.startswith("LATENCY "):
            _, corner, kind, name, early, late, slew = line.split()
            rows.setdefault(corner, []).append((kind, name, float(early), float(late), slew))
    if not rows:
        sys.exit(f"latency: no LATENCY lines in {args.log}")

    print(f"{'corner':<7}{'item':<24}{'count':>6}{'early':>9}{'mid':>9}{'late':>9}")
    for corner, entries in rows.items():
        tables = tree_tables(os.path.join(args.views, f"rqp_part_{corner}.lib"))
        flops = []
        for kind, name, early, late, slew in entries:
            if kind != "partition":
                continue
            inner_early = interpolate(tables["min"], float(slew))
            inner_late = interpolate(tables["max"], float(slew))
            print(f"{corner:<7}{name + ' pin':<24}{1:>6}{early:>9.1f}{(early + late) / 2:>9.1f}{late:>9.1f}")
            print(f"{corner:<7}{name + ' flops':<24}{1:>6}{early + inner_early:>9.1f}"
                  f"{(early + inner_early + late + inner_late) / 2:>9.1f}{late + inner_late:>9.1f}")
            flops.append(((early + inner_early + late + inner_late) / 2, early + inner_early, late + inner_late))
        groups = {}
        for kind, name, early, late, slew in entries:
            if kind == "sram":
                print(f"{corner:<7}{name.split('.')[-2] + ' clock':<24}{1:>6}{early:>9.1f}"
                      f"{(early + late) / 2:>9.1f}{late:>9.1f}")
            elif kind != "partition":
                groups.setdefault(kind, []).append(((early + late) / 2, early, late))
        groups["all registers"] = groups.get("register", []) + groups.get("port_register", [])
        for kind in ("port_register", "all registers"):
            values = groups.get(kind, [])
            if not values:
                sys.exit(f"latency: no {kind} at {corner}")
            print(f"{corner:<7}{kind.replace('_', ' ') + 's' if kind == 'port_register' else kind:<24}"
                  f"{len(values):>6}{min(v[1] for v in values):>9.1f}"
                  f"{statistics.mean(v[0] for v in values):>9.1f}{max(v[2] for v in values):>9.1f}")
        ports = statistics.mean(v[0] for v in groups["port_register"])
        mean = statistics.mean(v[0] for v in groups["all registers"])
        skew = [flop[0] - ports for flop in flops]
        print(f"{corner:<7}{'skew, partition flops':<24}{len(flops):>6}{min(skew):>9.1f}"
              f"{statistics.mean(skew):>9.1f}{max(skew):>9.1f}   against the port registers' mean")
        farthest = max(abs(v[0] - mean) for v in groups["port_register"])
        print(f"{corner:<7}{'port registers to mean':<24}{'':>6}{'':>9}{ports - mean:>9.1f}{farthest:>9.1f}"
              f"   mean, and farthest")


if __name__ == "__main__":
    main()
