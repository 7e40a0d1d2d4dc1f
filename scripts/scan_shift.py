#!/usr/bin/env python3
# ======================================================================
# scan_shift.py : shift simulation through every scan chain
# ======================================================================
"""Simulate a scan-stitched netlist in shift mode (scan_en = 1, every clock
at the shift period) with a random pattern on each scan_in that is longer
than any chain can be, then find for each chain the delay at which its
scan_out repeats its scan_in. The delay is the chain's length. Stages may
invert, because the kit's scan flop has only QN, so the pattern is matched
in either polarity. Exit 1 on a chain that does not shift, when the chains
do not hold every scan flop of the design, or on a flop without scan.
Spare flops (instances named spare_*) are scan flops clocked through their
island's clock gate, which passes the clock while scan_en is 1, so they
shift in the chains whether a metal change has put them to use or not.
Those with D on a tie net are counted as unused."""

import argparse
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sim_files  # noqa: E402

ROOT = sim_files.ROOT
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
TIE = re.compile(r"^TIE(HI|LO)")
KIT_MASTER = re.compile(r"_ASAP7_75t_(R|L|SL)$|^fakeram")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
SPARE_PREFIX = "spare_"
SHIFT_PERIOD_NS = 10.0
OVERLAP = 64


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for name, _, body in MODULE.findall(text):
            ports = []
            for direction, high, low, names in PORT.findall(body):
                width = abs(int(high) - int(low)) + 1 if high else 1
                for port in names.split(","):
                    ports.append((direction, port.strip(), width))
            masters = []
            instances = []
            ties = set()
            for statement in body.split(";"):
                match = INSTANCE.match(statement)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "supply0",
                                                    "supply1"):
                    pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(statement[match.end():])}
                    masters.append(match.group(1))
                    instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
                    if TIE.match(match.group(1)):
                        ties.update(net for net in pins.values() if net)
            empty = not masters and "assign" not in body
            # a black box stub of a block must not replace the block's netlist
            if name not in modules or not modules[name]["masters"]:
                modules[name] = {"ports": ports, "masters": masters, "instances": instances, "ties": ties,
                                 "path": path, "empty": empty}
    return modules


def flop_counts(modules, name, seen=()):
    """Scan flops, flops without scan, spare scan flops in use and unused."""
    if name in seen:
        raise SystemExit(f"module {name} instantiates itself")
    counts = [0, 0, 0, 0]
    for master, instance, pins in modules[name]["instances"]:
        if master in modules:
            for index, count in enumerate(flop_counts(modules, master, seen + (name,))):
                counts[index] += count
        elif SCAN_FLOP.match(master) and instance.startswith(SPARE_PREFIX):
            used = pins.get("D") and pins["D"] not in modules[name]["ties"]
            counts[2 if used else 3] += 1
        elif SCAN_FLOP.match(master):
            counts[0] += 1
        elif FLOP.match(master):
            counts[1] += 1
    return counts


def write_bench(path, top, ports, clocks, chains, cycles, seed):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", ""]

    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction == "input":
            value = "1'b1" if name == "scan_en" else f"{width}'d0"
            lines.append(f"    {name} = {value};")
    lines.append("  end")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #({SHIFT_PERIOD_NS / 2}) {clock} = ~{clock};")
    lines += [
        "",
        "  // Sample scan_out at each falling edge, then drive the next bit,",
        "  // which the following rising edge shifts in.",
        "  int unsigned state;",
        f"  logic [{chains - 1}:0] sample;",
        "",
        "  initial begin",
        f"    state = {seed};",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        f"      sample = scan_out[{chains - 1}:0];",
        f"      for (int chain = 0; chain < {chains}; chain++) begin",
        "        state = state * 1664525 + 1013904223;",
        "        scan_in[chain] = state[23];",
        "      end",
        f"      $display(\"S %b %b\", scan_in[{chains - 1}:0], sample);",
        "    end",
        "    $display(\"SHIFT done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def streams(log, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for line in open(log, errors="replace"):
        match = re.match(r"^S ([01xXzZ]+) ([01xXzZ]+)\s*$", line)
        if not match:
            continue
        drive, seen = match.groups()
        for chain in range(chains):
            inputs[chain].append(drive[len(drive) - 1 - chain])
            outputs[chain].append(seen[len(seen) - 1 - chain].lower())
    return inputs, outputs


def chain_delay(drive, seen):
    """Return (delay, inverted) of the first delay at which the samples
    repeat the driven bits over at least OVERLAP cycles, or None. A sample
    is taken before the bit of its own cycle is driven, so one flop gives a
    delay of one."""
    cycles = len(seen)
    driven = sum(1 << index for index, bit in enumerate(drive) if bit == "1")
    value = sum(1 << index for index, bit in enumerate(seen) if bit == "1")
    known = sum(1 << index for index, bit in enumerate(seen) if bit in "01")
    full = (1 << cycles) - 1
    for delay in range(1, cycles - OVERLAP + 1):
        window = full & ~((1 << delay) - 1)
        if (known & window) != window:
            continue
        difference = ((driven << delay) ^ value) & window
        if difference == 0:
            return delay, False
        if difference == window:
            return delay, True
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock ports, default clk")
    parser.add_argument("--simulator", required=True, help="command taking FILE_LIST TOP [+PLUSARG ..]")
    parser.add_argument("--out", required=True, help="folder of the bench and log")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    absent = [path for path in arguments.netlist if not pathlib.Path(path).is_file()]
    if absent:
        print(f"scan shift: netlist {' '.join(absent)} not found FAIL")
        return 1
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        print(f"scan shift: module {arguments.top} not found in {' '.join(arguments.netlist)} FAIL")
        return 1
    missing = sorted({master for module in modules.values() for master in module["masters"]
                      if (master in modules and modules[master]["empty"])
                      or (master not in modules and not KIT_MASTER.search(master))})
    if missing:
        print(f"scan shift: no netlist for {' '.join(missing)} FAIL")
        return 1
    ports = modules[arguments.top]["ports"]
    names = {name: (direction, width) for direction, name, width in ports}
    for name, direction, least in (("scan_en", "input", 1), ("scan_in", "input", arguments.chains),
                                   ("scan_out", "output", arguments.chains)):
        if names.get(name, ("", 0))[0] != direction or names[name][1] < least:
            print(f"scan shift: {arguments.top} has no {direction} {name} of {least} bits FAIL")
            return 1
    clocks = arguments.clock or ["clk"]

    # shift longer than all scan flops of the design could make one chain
    scan_flops, plain_flops, used_spares, spare_flops = flop_counts(modules, arguments.top)
    chained = scan_flops + used_spares + spare_flops
    cycles = chained + 2 * OVERLAP
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, arguments.top, ports, clocks, arguments.chains, cycles,
                random.Random(arguments.seed).getrandbits(31) | 1)
    cells = sim_files.kit_cells(out.parent / "cells" / "asap7_cells.v")
    files = out / "files.f"
    files.write_text("\n".join([str(pathlib.Path(path).resolve()) for path in arguments.netlist]
                               + [str(ROOT / sim_files.SRAM_MODEL), str(cells), str(bench)]) + "\n")
    log = out / "scan_shift.log"
    with open(log, "w") as stream:
        subprocess.run([str(ROOT / arguments.simulator), str(files), "scan_shift_tb"], cwd=ROOT,
                       stdout=stream, stderr=subprocess.STDOUT, timeout=1200)

    inputs, outputs = streams(log, arguments.chains)
    if len(outputs[0]) < cycles:
        print(f"scan shift: {len(outputs[0])} of {cycles} shift cycles in {log} FAIL")
        return 1
    print(f"scan shift: {arguments.top} from {' '.join(arguments.netlist)}, {arguments.chains} chains, "
          f"{scan_flops} scan flops, {plain_flops} other flops, {used_spares + spare_flops} spare flops "
          f"({used_spares} in use), {len(outputs[0])} shift cycles, log {log}")
    faults = 0
    shifting = 0
    total = 0
    for chain in range(arguments.chains):
        found = chain_delay(inputs[chain], outputs[chain]) if len(outputs[chain]) > OVERLAP else None
        if found is None:
            unknown = sum(1 for bit in outputs[chain][-OVERLAP:] if bit not in "01")
            print(f"  chain {chain}: scan_out[{chain}] does not follow scan_in[{chain}] "
                  f"({unknown} of the last {OVERLAP} samples unknown) FAIL")
            faults += 1
            continue
        length, inverted = found
        shifting += 1
        total += length
        polarity = "inverted" if inverted else "true"
        expected = "as" if inverted == bool(length % 2) else "not as"
        print(f"  chain {chain}: {length} flops, output {polarity}, {expected} the QN stages give")
    if total != chained:
        print(f"  the chains hold {total} flops against {scan_flops} scan flops and {used_spares + spare_flops} "
              "spare flops FAIL")
        faults += 1
    if plain_flops:
        print(f"  {plain_flops} flops are not scan flops, against full scan FAIL")
        faults += 1

    verdict = "FAIL" if faults else "pass"
    print(f"scan shift check: {shifting} of {arguments.chains} chains shift, holding {total} of "
          f"{chained} flops ({scan_flops} scan flops, {used_spares + spare_flops} spare flops) {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
