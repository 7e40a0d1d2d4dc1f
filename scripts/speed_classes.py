#!/usr/bin/env python3
# ======================================================================
# speed_classes.py : failing paths of a speed study, grouped by class
# ======================================================================
"""Group the endpoints that scripts/speed_timing.tcl and scripts/speed_flat.tcl
list (lines 'path SLACK START END') by the logic that they start or end
in, and print for each class its endpoints, how many fail, its worst
slack and a few lines of the worst path's full report. --pairs writes the
worst path of each class as 'CLASS|START|END' for the sessions that report
those paths in full; --report then reads their reports.

A path is put in the first class whose rule it meets, in this order:
  memory test and resets  starts or ends at a register of the memory test
                          (u_mbist, test_*, compare_*) or at a reset
                          register (reset_n of the partition, rst_* of the
                          top)
  coefficient SRAM read   starts at a coefficient macro of the partition
  reorder-buffer SRAMs    starts or ends at a reorder-buffer macro of the top
  top ports               starts or ends at a port of the top
  scale loop              starts or ends in u_scale (four-way maximum,
                          reciprocal, scale broadcast), partition pins
                          included
  register handshakes     starts or ends in u_regs or a reset synchronizer
  partition ports         starts or ends at a partition port, a partition
                          pin at the top, or crosses a partition's edge
  MAC lanes               starts or ends in u_lane[*] (MAC and accumulator)
                          or at the lanes' operand registers x_delay and
                          x_group
  BF16 to BFP             starts or ends in u_bfp
  maximum and quantizer   starts or ends in u_normalize, u_absmax,
                          u_token_store or u_quantize
Classes that the study was not asked about, so that no path is dropped:
  coefficient store       u_coef_store's registers (the macros are above)
  reorder-buffer logic    u_rob's registers
  top input stages        u_act_in, u_coef_in
  partition control       u_ctrl
  other                   anything else, named by its modules
"""

import argparse
import collections
import pathlib
import re
import sys

CLASSES = ("coefficient SRAM read", "reorder-buffer SRAMs", "top ports", "scale loop", "register handshakes",
           "partition ports", "MAC lanes", "BF16 to BFP", "maximum and quantizer",
           "coefficient store", "reorder-buffer logic", "top input stages", "partition control",
           "memory test and resets", "other")
PARTITION_PREFIX = re.compile(r"^u_part\d+/")
MODULES = {
    "u_scale": "scale loop",
    "u_regs": "register handshakes", "u_core_reset": "register handshakes", "u_apb_reset": "register handshakes",
    "u_lane": "MAC lanes", "x_delay": "MAC lanes", "x_group": "MAC lanes",
    "u_bfp": "BF16 to BFP",
    "u_normalize": "maximum and quantizer", "u_absmax": "maximum and quantizer",
    "u_token_store": "maximum and quantizer", "u_quantize": "maximum and quantizer",
    "u_coef_store": "coefficient store",
    "u_rob": "reorder-buffer logic",
    "u_act_in": "top input stages", "u_coef_in": "top input stages",
    "u_ctrl": "partition control",
    "u_mbist": "memory test and resets",
}
# The memory test's own registers, at either level
TEST = re.compile(r"(^|[./])(test_\w+|compare_\w+)\$|(^|/)u_mbist\.|(^|/)(rst_\w+|reset_n)\$")
LATER = ("MAC lanes", "BF16 to BFP", "maximum and quantizer", "coefficient store", "reorder-buffer logic",
         "top input stages", "partition control", "memory test and resets")


def module(name):
    """First hierarchy level of an instance pin, without a partition prefix
    and a register's suffix."""
    name = PARTITION_PREFIX.sub("", name)
    first = re.split(r"[.\[/]", name, 1)[0]
    first = re.sub(r"\$.*", "", first)
    if re.match(r"^(test_\w+|reset_n|rst_\w+)$", first):
        return "u_mbist"
    return first


def is_port(name):
    """A port: no hierarchy and no pin."""
    return "/" not in name and "." not in name


def classify(level, start, end):
    names = (start, end)
    inside = [bool(PARTITION_PREFIX.match(name)) for name in names]
    partition_pin = [bool(PARTITION_PREFIX.match(name)) and name.count("/") == 1 for name in names]
    if any(TEST.search(name) for name in names):
        return "memory test and resets"
    if "u_coef_store.u_coef" in start and "u_ram" in start:
        return "coefficient SRAM read"
    if any("u_rob.u_rob" in name and "u_ram" in name for name in names):
        return "reorder-buffer SRAMs"
    ports = [is_port(name) for name in names]
    if level in ("top", "flat") and any(ports):
        return "top ports"
    modules = [module(name) for name in names]
    for wanted in ("scale loop", "register handshakes"):
        if any(MODULES.get(name) == wanted for name in modules):
            return wanted
    if level == "part" and any(ports):
        return "partition ports"
    if level == "top" and any(partition_pin):
        return "partition ports"
    if level == "flat" and inside[0] != inside[1]:
        return "partition ports"
    for wanted in LATER:
        if any(MODULES.get(name) == wanted for name in modules):
            return wanted
    return "other"


def read_endpoints(path):
    summary, paths = {}, []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "path" and len(words) == 4:
            paths.append((float(words[1]), words[2], words[3]))
        elif words[0] in ("worst", "tns", "failing", "endpoints", "hold_buffers"):
            summary[words[0]] = " ".join(words[1:])
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    for key in ("worst", "tns", "failing", "endpoints"):
        if key not in summary:
            raise ValueError(f"{path}: no '{key}' line")
    if int(summary["endpoints"].split()[1]) != len(paths):
        raise ValueError(f"{path}: {summary['endpoints']} endpoints but {len(paths)} path lines")
    if int(summary["failing"].split()[1]) != sum(slack < 0 for slack, _, _ in paths):
        raise ValueError(f"{path}: {summary['failing']} failing but the path lines differ")
    return summary, paths


def report_blocks(path):
    """Class -> text of its worst path's full report."""
    blocks = {}
    if not path:
        return blocks
    if not path.is_file():
        raise ValueError(f"{path}: no such report")
    for block in re.split(r"\n(?=Class: )", path.read_text()):
        match = re.match(r"Class: ([^\n]+)\n", block)
        if match:
            blocks[match.group(1).strip()] = block
    return blocks


def excerpt(block, stages=3):
    """Start, end, the largest stage delays of the data path, and the slack.

    The data path runs from the startpoint's first pin (or its '(in)' line
    for a port) to the data arrival time; the clock paths are left out."""
    lines = block.splitlines()
    keep = [line for line in lines if line.startswith(("Startpoint:", "Endpoint:"))]
    match = re.search(r"^Startpoint: (\S+)", block, re.M)
    if not match:
        raise ValueError("a class report without a startpoint")
    start = match.group(1)
    data, inside = [], False
    for line in lines:
        if "data arrival time" in line:
            break
        if not inside and (f" {start}/" in line or f" {start} (in)" in line):
            inside = True
        if inside and not re.search(r"/(clk|CLK) ", line):
            numbers = [field for field in line.split() if re.fullmatch(r"-?\d+(\.\d+)?", field)]
            if len(numbers) >= 2:
                data.append((float(numbers[-2]), line.rstrip()))
    if not data:
        raise ValueError(f"no data path found for {start}")
    keep.append(f"data path: {len(data)} stages, {sum(delay for delay, _ in data):.1f} ps")
    for _, line in sorted(data, reverse=True)[:stages]:
        keep.append(line)
    keep += [line.rstrip() for line in lines if "slack" in line]
    return keep


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("part", "top", "flat"))
    parser.add_argument("endpoints", type=pathlib.Path, help="file of 'path' lines")
    parser.add_argument("--pairs", type=pathlib.Path, help="write the worst path of each class here")
    parser.add_argument("--report", type=pathlib.Path, help="full reports of the classes' worst paths")
    parser.add_argument("--lines", type=int, default=3, help="largest stages shown for each class")
    args = parser.parse_args()

    summary, paths = read_endpoints(args.endpoints)
    blocks = report_blocks(args.report)
    groups = collections.defaultdict(list)
    for slack, start, end in paths:
        groups[classify(args.level, start, end)].append((slack, start, end))

    print(f"{args.level}: " + "; ".join(f"{key} {value}" for key, value in summary.items()))
    worst = []
    for name in CLASSES:
        members = sorted(groups.get(name, []))
        if not members:
            print(f"  {name}: no endpoint")
            continue
        slack, start, end = members[0]
        worst.append(f"{name}|{start}|{end}")
        failing = sum(value < 0 for value, _, _ in members)
        print(f"  {name}: {len(members)} endpoints, {failing} failing, worst {slack:.1f} ps")
        if name == "other":
            pairs = collections.Counter((module(s), module(e)) for _, s, e in members)
            print("    modules: " + ", ".join(f"{a}->{b} {n}" for (a, b), n in pairs.most_common(8)))
        if name in blocks:
            for line in excerpt(blocks[name], args.lines):
                print("    " + line.strip())
        else:
            print(f"    {start} -> {end}")
    if args.pairs:
        args.pairs.write_text("\n".join(worst) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
