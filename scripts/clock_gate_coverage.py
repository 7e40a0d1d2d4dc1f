#!/usr/bin/env python3
# ======================================================================
# clock_gate_coverage.py : share of flops behind a clock gate
# ======================================================================
"""Print the share of flops of a flat gate netlist whose clock comes from a
clock gate, directly or through buffers and inverters, and exit 1 below the
limit. Unused spare flops (instances named spare_* with D on a tie net)
count as ungated, although their island's clock gate passes the clock
while shifting, and the share without them is printed beside it. A spare
flop in use counts as any other flop."""

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
REPEATER = re.compile(r"^(BUF|INV|CKINV)")
SPARE_PREFIX = "spare_"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_instances(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    instances = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: " ".join(net.split()) for pin, net in CONNECTION.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return instances


def coverage(instances):
    # A spare gate's open output reads as an empty net, which gates nothing.
    gated = {pins.get("GCLK") for cell, _, pins in instances if GATE.match(cell)}
    gated -= {None, ""}

    # follow buffers and inverters of the gated clocks
    repeaters = [(pins.get("A"), pins.get("Y")) for cell, _, pins in instances if REPEATER.match(cell)]
    grown = True
    while grown:
        grown = False
        for source, sink in repeaters:
            if source in gated and sink and sink not in gated:
                gated.add(sink)
                grown = True

    ties = {net for cell, _, pins in instances if TIE.match(cell) for net in pins.values() if net}
    flops = []
    for cell, name, pins in instances:
        if FLOP.match(cell):
            spare = "used" if pins.get("D") and pins["D"] not in ties else "unused"
            flops.append((spare if name.startswith(SPARE_PREFIX) else None, pins.get("CLK") in gated))
    return {
        "behind": sum(1 for spare, gate in flops if gate and spare != "unused"),
        "total": len(flops),
        "unused": sum(1 for spare, _ in flops if spare == "unused"),
        "used": sum(1 for spare, _ in flops if spare == "used"),
        "used_behind": sum(1 for spare, gate in flops if gate and spare == "used"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=92.0, help="least share in percent")
    arguments = parser.parse_args()

    try:
        counts = coverage(read_instances(arguments.netlist))
    except OSError as error:
        print(f"clock gate coverage: cannot read {arguments.netlist} ({error}) FAIL")
        return 1
    behind, total, unused = counts["behind"], counts["total"], counts["unused"]
    if total == unused:
        print(f"clock gate coverage: no flops besides {unused} unused spares in {arguments.netlist} FAIL")
        return 1
    share = 100.0 * behind / total
    verdict = "pass" if share >= arguments.limit else "FAIL"
    if counts["used"]:
        print(f"clock gate coverage: {counts['used']} spare flops in use counted as design flops, "
              f"{counts['used_behind']} of them gated")
    counted = ""
    if unused:
        print(f"clock gate coverage: without the {unused} unused spare flops ({SPARE_PREFIX}*) {behind} of "
              f"{total - unused} flops, {100.0 * behind / (total - unused):.1f}%")
        counted = f", {unused} unused spare flops among the {total - behind} ungated"
    print(f"clock gate coverage: {behind} of {total} flops, {share:.1f}%{counted} "
          f"(limit {arguments.limit:.0f}%) {verdict}")
    return 0 if share >= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
