#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_report.py  Nets and wire that a metal change touched
# ----------------------------------------------------------------------
"""Compares the routed nets of a base DEF and a changed DEF.

A net is rerouted when its routing differs, and new when the base lacks
it. The patch's wire is the wire of all rerouted and new nets, by
layer, against the same nets in the base. Components and special nets
are compared too: a metal change leaves both as they were.
"""

import argparse
import json
import re
import sys
from collections import defaultdict


def sections(path):
    with open(path) as handle:
        text = handle.read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, flags=re.S)
        return match.group(1) if match else ""

    return unit, section("COMPONENTS"), section("NETS"), section("SPECIALNETS")


def statements(section):
    """Each '- NAME ... ;' statement by its name."""
    result = {}
    for statement in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
        statement = statement.strip()
        name = statement.split()[0]
        result[name] = statement
    return result


def routing(statement):
    index = statement.find("+ ROUTED")
    if index < 0:
        return ""
    return " ".join(statement[index:].split())


def wire_by_layer(route, unit):
    """Wire length in um by layer of one net's routing."""
    lengths = defaultdict(float)
    for part in re.split(r"\b(?:ROUTED|NEW)\b", route)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        last = None
        for x, y in points:
            x = last[0] if x == "*" and last else float(x)
            y = last[1] if y == "*" and last else float(y)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / unit
            last = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    unit, base_components, base_nets, base_special = sections(args.base)
    _, changed_components, changed_nets, changed_special = sections(args.changed)
    base_routes = {name: routing(text) for name, text in statements(base_nets).items()}
    changed_routes = {name: routing(text) for name, text in statements(changed_nets).items()}

    rerouted = sorted(name for name in changed_routes
                      if name in base_routes and changed_routes[name] != base_routes[name])
    added = sorted(set(changed_routes) - set(base_routes))
    removed = sorted(set(base_routes) - set(changed_routes))
    components_same = statements(base_components) == statements(changed_components)
    special_same = statements(base_special) == statements(changed_special)

    before, after = defaultdict(float), defaultdict(float)
    for name in rerouted:
        for layer, length in wire_by_layer(base_routes[name], unit).items():
            before[layer] += length
    for name in rerouted + added:
        for layer, length in wire_by_layer(changed_routes[name], unit).items():
            after[layer] += length

    print(f"nets rerouted {len(rerouted)}, new {len(added)}, removed {len(removed)}")
    print(f"components {'unchanged' if components_same else 'CHANGED'}, "
          f"special nets {'unchanged' if special_same else 'CHANGED'}")
    print(f"{'layer':<6} {'before um':>10} {'after um':>10} {'change um':>10}")
    for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
        print(f"{layer:<6} {before[layer]:>10.1f} {after[layer]:>10.1f} {after[layer] - before[layer]:>+10.1f}")
    print(f"{'all':<6} {sum(before.values()):>10.1f} {sum(after.values()):>10.1f} "
          f"{sum(after.values()) - sum(before.values()):>+10.1f}")
    for name in added:
        print(f"new      {name}")
    for name in rerouted:
        print(f"rerouted {name}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"rerouted": rerouted, "added": added, "removed": removed,
                       "components_same": components_same, "special_same": special_same,
                       "before_um": dict(before), "after_um": dict(after)}, handle, indent=1)
    if not components_same or not special_same or removed:
        sys.exit("eco_report: the change touched cells, supply wiring or removed nets")


if __name__ == "__main__":
    main()
