#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_check.py  Changed layout's registers against the new synthesis
# ----------------------------------------------------------------------
"""Simulates the changed layout's netlist and the new RTL's synthesis
from the same random values and compares every register's next state.

The spare flops that the change uses carry the names of the registers
that they hold, taken from the placement report. A quick check ahead of
the equivalence proof of sign-off, which it does not replace. Exit 1 on
a register that differs, one that only one netlist has, or an unused
output of the patch.
"""

import argparse
import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
import netlist as nl  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="netlist of the changed layout")
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--place", action="append", required=True,
                        help="placement report of eco_place.py, one for each revision")
    parser.add_argument("--prefix", action="append", default=[], help="net prefix of a revision's patch")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--cache")
    parser.add_argument("--hold", action="append", default=["scan_en"])
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    cells = eco_cones.library(args.lib, args.cache)
    spare_of = {}
    for path in args.place:
        with open(path) as handle:
            place = json.load(handle)
        spare_of.update({entry["spare"]: entry["object"][2:] for entry in place["spares"]
                         if entry["object"].startswith("r:")})
    prefixes = tuple(args.prefix or ["eco_"])
    changed = nl.Circuit(nl.Netlist(args.changed), cells)
    new = nl.Circuit(nl.Netlist(args.new), cells)

    def key(name, cell, pin, index):
        return (spare_of.get(name, name), pin, index)

    values = eco_cones.Values(args.seed)
    changed_values = changed.simulate(values, eco_cones.WORDS, key, zero_inputs=args.hold)
    new_values = new.simulate(values, eco_cones.WORDS, key, zero_inputs=args.hold)

    def registers(circuit, rename):
        return {rename.get(name, name): name for name, (cell, pins) in circuit.netlist.instances.items()
                if cells[cell]["kind"] == "ff" and (not name.startswith("spare_") or name in rename)}

    changed_registers = registers(changed, spare_of)
    new_registers = registers(new, {})
    faults = 0
    for name in sorted(set(changed_registers) | set(new_registers)):
        if name not in changed_registers or name not in new_registers:
            print(f"FAIL {name}: only in the {'new synthesis' if name in new_registers else 'changed layout'}")
            faults += 1
            continue
        ours, _ = eco_cones.next_state(changed, changed_values, changed_registers[name])
        theirs, _ = eco_cones.next_state(new, new_values, new_registers[name])
        differ = int(np.unpackbits((ours ^ theirs).view(np.uint8)).sum())
        if differ:
            print(f"FAIL {name}: next state differs in {differ} of {eco_cones.WORDS * 64} samples")
            faults += 1
    for net in changed.driver:
        if net.startswith(prefixes) and not changed.loads.get(net):
            print(f"FAIL net {net} of the patch drives nothing")
            faults += 1
    print(f"eco_check: {len(new_registers)} registers, {len(spare_of)} on spares, {faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
