#!/usr/bin/env python3
# ======================================================================
# hold_buffers.py : hold buffers of the top by the paths they serve
# ======================================================================
"""Counts the hold buffers of a routed top netlist by the paths they serve."""

import argparse
import collections
import re
import sys

CLASSES = ["scan", "reset", "sram", "part_in", "part_out", "port_in", "other"]
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


# ----------------------------------------------------------------------
# Pin directions from LEF
# ----------------------------------------------------------------------
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def connection_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in split_top(expression[1:-1])]
    return [expression]


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = []
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = []
        for chunk in re.split(r"(?=\.\w+\s*\()", connections):
            found = CONNECTION.match(chunk.strip())
            if not found:
                continue
            inner = chunk.strip()[found.end():].rstrip().rstrip(",").rstrip()
            inner = inner[:-1] if inner.endswith(")") else inner
            nets = connection_nets(inner)
            for index, net in enumerate(nets):
                bit = len(nets) - 1 - index if len(nets) > 1 else None
                pins.append((found.group(1), bit, net))
        instances.append((cell, name.lstrip("\\"), pins))
    return ports, instances


def port_of(net, ports):
    base = re.sub(r"\[\d+\]$", "", net)
    return ports.get(base, (None, None))[0]


# ----------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------
def census(netlist, lefs, launch=None):
    directions = read_directions(lefs)
    ports, instances = read_netlist(netlist)
    if not instances or not directions:
        sys.exit(f"hold buffers: no instances read from {netlist}, or no pins from the LEF files")
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    for cell, name, pins in instances:
        cells[name] = (cell, pins)
        for pin, bit, net in pins:
            if not net or net.startswith("1'b"):
                continue
            direction = directions.get((cell, pin), "INPUT")
            entry = (name, pin, bit)
            if direction == "OUTPUT":
                drivers[net] = entry
            else:
                loads[net].append(entry)

    def is_buffer(name):
        return bool(BUFFER.match(cells[name][0]))

    def net_of(name, pin):
        for found_pin, bit, net in cells[name][1]:
            if found_pin == pin:
                return net
        return None

    def sinks(name):
        found, pending, seen = [], [net_of(name, "Y")], set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if port_of(net, ports) == "output":
                found.append(("port", net))
            for load, pin, bit in loads.get(net, []):
                if is_buffer(load):
                    pending.append(net_of(load, "Y"))
                else:
                    found.append((load, pin))
        return found

    def source(name):
        net, seen = net_of(name, "A"), set()
        while net not in seen:
            seen.add(net)
            if net not in drivers:
                return ("port", net) if port_of(net, ports) == "input" else ("none", net)
            driver, pin, bit = drivers[net]
            if not is_buffer(driver):
                return (driver, pin)
            net = net_of(driver, "A")
        return ("none", net)

    def master(name):
        return cells[name][0] if name in cells else ""

    # Each buffer takes the first class that fits: a scan input of a flop
    # or partition or a scan_in port; a reset port, synchronizer or
    # partition rst_n; an SRAM pin; an output of a partition; an input of
    # a partition; an input port; else a path between the top's flops.
    counts = collections.Counter()
    for cell, name, pins in instances:
        if "hold" not in name or not BUFFER.match(cell):
            continue
        targets = sinks(name)
        origin, origin_pin = source(name)
        if any(pin == "SI" or (master(load) == "rqp_part" and pin.startswith("scan_in"))
               for load, pin in targets) or (origin == "port" and origin_pin.startswith("scan_in")) \
                or "scan_lockup" in origin:
            kind = "scan"
        elif (origin == "port" and origin_pin in ("rst_n", "presetn")) or "_reset" in origin \
                or any(master(load) == "rqp_part" and pin == "rst_n" for load, pin in targets):
            kind = "reset"
        elif master(origin).startswith("fakeram") or any(master(load).startswith("fakeram") for load, pin in targets):
            kind = "sram"
        elif master(origin) == "rqp_part":
            kind = "part_in"
        elif any(master(load) == "rqp_part" for load, pin in targets):
            kind = "part_out"
        elif origin == "port":
            kind = "port_in"
        else:
            kind = "other"
        counts[kind] += 1
    groups = launch_groups(launch, cells, drivers, ports, net_of, master) if launch else {}
    return counts, groups


# ----------------------------------------------------------------------
# Launching registers by clock branch
# ----------------------------------------------------------------------
# Each buffer is charged to the startpoint of the worst hold path through
# it, from hold_launch.tcl. A register is named by the clock branch that
# it hangs on: the clock gate that it sits behind, the early leaves of
# free-running sinks, or the bare clock port.
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")


def launch_groups(path, cells, drivers, ports, net_of, master):
    def clock_branch(name):
        net, moved, seen = net_of(name, "CLK"), False, set()
        while net and net not in seen:
            seen.add(net)
            if net not in drivers:
                return (net if port_of(net, ports) == "input" else "none") + (" early leaf" if moved else "")
            driver, pin, bit = drivers[net]
            if GATE.match(master(driver)):
                return driver
            if driver.startswith("clkbuf_free"):
                moved = True
            net = net_of(driver, "A")
        return "none"

    branches = collections.defaultdict(set)
    for name, (cell, pins) in cells.items():
        if FLOP.match(cell):
            branches[clock_branch(name)].add(name)
    branch_of = {flop: branch for branch, flops in branches.items() for flop in flops}

    groups = collections.Counter()
    traced = 0
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words or words[0] != "LAUNCH":
                if words and words[0] == "LAUNCH_DONE":
                    traced = int(words[1])
                continue
            buffer, start = words[1], words[2]
            instance = start.rsplit("/", 1)[0] if "/" in start else None
            if instance is None:
                group = "input ports" if start != "none" else "no hold path"
            elif master(instance) == "rqp_part":
                group = "partitions"
            elif master(instance).startswith("fakeram"):
                group = "SRAMs"
            else:
                group = branch_of.get(instance, "other")
            groups[group] += 1
    if not traced:
        sys.exit(f"hold buffers: no traced buffer in {path}")

    # Gates from synthesis have no name of their own, so each gate is
    # shown with the register name that most of its flops share.
    labels = {}
    for branch, flops in branches.items():
        stems = collections.Counter(flop.rsplit(".", 1)[0] if "." in flop else re.sub(r"(\[\d+\])+$|_reg.*|\$.*", "", flop)
                                    for flop in flops)
        stem, count = stems.most_common(1)[0]
        labels[branch] = f"{branch} ({len(flops)} flops, {count} in {stem})"
    return collections.Counter({labels.get(group, group): count for group, count in groups.items()})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--launch", help="log of hold_launch.tcl")
    args = parser.parse_args()

    counts, groups = census(args.netlist, args.lef, args.launch)
    total = sum(counts.values())
    print(f"{'class':<10} {'buffers':>8}")
    for kind in CLASSES:
        print(f"{kind:<10} {counts[kind]:>8}")
    print(f"{'total':<10} {total:>8}")

    if not groups:
        return
    print()
    print(f"{'launching group':<44} {'buffers':>8}")
    for group, count in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"{group:<44} {count:>8}")


if __name__ == "__main__":
    main()
