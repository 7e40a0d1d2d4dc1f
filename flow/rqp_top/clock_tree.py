#!/usr/bin/env python3
# ======================================================================
# clock_tree.py : clk tree cells and power by branch
# ======================================================================

import argparse
import collections
import csv
import pathlib
import sys


def read_tree(path):
    cells = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.startswith("TREE "):
            continue
        words = line.split()
        if len(words) not in (4, 5):
            raise SystemExit(f"clock tree: line {number} cannot be read: {line}")
        name, master, parent = words[1:4]
        kinds = words[4].split(",") if len(words) == 5 else []
        cells[name] = (master, parent, kinds)
    if not cells:
        raise SystemExit(f"clock tree: no TREE line in {path}")
    return cells


def branch(name, cells):
    """Where a cell stands: on the free-running part, or behind a gate."""
    master, parent, kinds = cells[name]
    if master.startswith("ICG"):
        return "clock gates, free-running clock" if parent == "free" else "clock gates behind a gate"
    if parent == "free":
        if kinds == ["partition"]:
            return "free, to partition pins only"
        if "partition" in kinds:
            return "free, trunk"
        if "root" in kinds:
            return "free, to the root gates"
        return "free, to ungated sinks"
    while cells[parent][1] != "free":
        parent = cells[parent][1]
    return "behind " + parent.removesuffix(".u_icg")


def read_power(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[row["instance"]] = float(row["total_w"])
    if not rows:
        raise SystemExit(f"clock tree: no instance in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Count the clk tree's cells by branch, with their power.")
    parser.add_argument("tree", help="log of clock_tree.tcl")
    parser.add_argument("--power", action="append", default=[], metavar="NAME=TSV",
                        help="a workload's instance power table")
    arguments = parser.parse_args()

    cells = read_tree(arguments.tree)
    workloads = []
    for item in arguments.power:
        name, _, path = item.partition("=")
        workloads.append((name, read_power(path)))

    groups = collections.defaultdict(lambda: [0, [0.0] * len(workloads)])
    missing = 0
    for name in cells:
        group = groups[branch(name, cells)]
        group[0] += 1
        for index, (_, power) in enumerate(workloads):
            if name not in power:
                missing += 1
                continue
            group[1][index] += power[name]

    header = f"{'Branch':36s} {'Cells':>5s}" + "".join(f" {name + ' uW':>12s}" for name, _ in workloads)
    print(header)
    totals = [0.0] * len(workloads)
    for key in sorted(groups):
        count, watts = groups[key]
        totals = [total + watt for total, watt in zip(totals, watts)]
        print(f"{key:36s} {count:5d}" + "".join(f" {watt * 1e6:12.1f}" for watt in watts))
    print(f"{'all':36s} {len(cells):5d}" + "".join(f" {watt * 1e6:12.1f}" for watt in totals))
    if missing:
        print(f"clock tree: {missing} cell entries missing from the power tables FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
