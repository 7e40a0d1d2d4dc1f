#!/usr/bin/env python3
# ======================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ======================================================================
"""Print the share of SLVT standard cells (masters ending in _SL) among all
standard-cell instances of a gate netlist or a DEF, and exit 1 above the
limit. Macros, partitions and physical-only cells (taps, fillers, decaps)
are not counted. Spare cells (instances named spare_*) are LVT and would
lower the share, so the share without them is given too and the larger of
the two is held to the limit."""

import argparse
import collections
import os
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
SPARE_PREFIX = "spare_"


def instances(path):
    """(master, instance name) of every instance."""
    text = open(path).read()
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) and "COMPONENTS" in text:
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        return [(master, name) for name, master in DEF_COMPONENT.findall(section.group(1) if section else "")]
    text = re.sub(r"//[^\n]*", "", text)
    return [(master, name.lstrip("\\")) for master, name in NETLIST_INSTANCE.findall(text)]


def count(path):
    """Cells by threshold voltage, all of them and the spares alone."""
    voltages = collections.Counter()
    spares = collections.Counter()
    for master, name in instances(path):
        match = CELL.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            voltages[match.group(2)] += 1
            if name.startswith(SPARE_PREFIX):
                spares[match.group(2)] += 1
    return voltages, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="gate netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.layout):
        print(f"slvt share: {arguments.layout} not found FAIL")
        return 1
    voltages, spares = count(arguments.layout)
    total = sum(voltages.values())
    spare_total = sum(spares.values())
    if total == spare_total:
        print(f"slvt share: no standard cells besides {spare_total} spares in {arguments.layout} FAIL")
        return 1
    share = 100.0 * voltages["SL"] / total
    functional = 100.0 * (voltages["SL"] - spares["SL"]) / (total - spare_total)
    verdict = "pass" if max(share, functional) <= arguments.limit else "FAIL"
    if spare_total:
        print(f"slvt share: {arguments.layout}: without the {spare_total} spare cells ({SPARE_PREFIX}*) "
              f"{voltages['SL'] - spares['SL']} SLVT of {total - spare_total} cells, {functional:.1f}%")
    print(f"slvt share: {arguments.layout}: {voltages['SL']} SLVT of {total} cells, {share:.1f}% "
          f"(LVT {voltages['L']}, RVT {voltages['R']}; limit {arguments.limit:.0f}%) {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
