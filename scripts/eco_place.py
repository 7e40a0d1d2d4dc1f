#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_place.py  Assigns a mapped patch to spare cells
# ----------------------------------------------------------------------
"""Puts every gate and register of a patch on a spare of its kind.

The patch comes from eco_cones.py (its JSON) and from its mapping onto
the spare library. Gates are drawn towards the base cells that they
connect, then each takes the nearest free spare of its kind, and pairs
of one kind swap while that shortens the patch's wires. New registers
take spare scan flops, which keep their place in the scan chains, and
the clock leaf of the nearest flop of their clock without a gate. The
result is an odb script that reconnects the spares, and a report.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
import netlist as nl  # noqa: E402

KINDS = {
    "INVx2_ASAP7_75t_L": "inv", "BUFx2_ASAP7_75t_L": "buf", "NAND2x1_ASAP7_75t_L": "nand2",
    "NOR2x1_ASAP7_75t_L": "nor2", "AOI22x1_ASAP7_75t_L": "aoi22", "OAI22x1_ASAP7_75t_L": "oai22",
    "XOR2x1_ASAP7_75t_L": "xor2", "SDFHx1_ASAP7_75t_L": "dff", "ICGx1_ASAP7_75t_L": "icg",
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------


def read_def(path):
    """Component places (um) and the DEF's unit."""
    with open(path) as handle:
        text = handle.read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1)] = (match.group(2), int(match.group(3)) / unit, int(match.group(4)) / unit)
    pins = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, flags=re.S):
            pins[match.group(2)] = (int(match.group(3)) / unit, int(match.group(4)) / unit)
    return places, pins


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="JSON of eco_cones.py")
    parser.add_argument("--mapped", required=True, help="the cones mapped onto the spare library")
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--cache")
    parser.add_argument("--tcl", required=True, help="odb script that makes the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--used", action="append", default=[],
                        help="placement report of an earlier revision, whose spares are taken")
    parser.add_argument("--alias", help="JSON of register names that an earlier revision's spares stand for")
    parser.add_argument("--fast-clock", default="clk", help="the clock whose cones count more")
    parser.add_argument("--fast-weight", type=float, default=5.0)
    parser.add_argument("--reach", type=float, default=60.0,
                        help="net length in um beyond which a weak driver misses the slew limit")
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    cells = eco_cones.library(args.lib, args.cache)
    base = nl.Circuit(nl.Netlist(args.base), cells)
    mapped = nl.Netlist(args.mapped, top="eco_cones")
    places, pins = read_def(args.def_file)
    alias = {}
    if args.alias:
        with open(args.alias) as handle:
            alias = json.load(handle)

    def database_name(instance):
        return alias.get(instance, instance)

    def where(instance):
        entry = places.get(database_name(instance))
        return None if entry is None else (entry[1], entry[2])

    def net_place(net):
        driver = base.driver.get(net)
        if driver is not None and where(driver[0]):
            return where(driver[0])
        if net in pins:
            return pins[net]
        loads = [where(load[0]) for load in base.loads.get(net, []) if where(load[0])]
        if loads:
            return (sum(p[0] for p in loads) / len(loads), sum(p[1] for p in loads) / len(loads))
        return None

    # Spare slots by kind, less those of earlier revisions
    taken = set()
    for path in args.used:
        with open(path) as handle:
            taken |= {entry["spare"] for entry in json.load(handle)["spares"]}
    slots = defaultdict(list)
    for name, (cell, x, y) in places.items():
        if name.startswith("spare_") and cell in KINDS and "_tie" not in name and name not in taken:
            slots[KINDS[cell]].append((name, (x, y)))

    # Objects: mapped gates and new registers
    objects = {}
    for name, (cell, pin_map) in mapped.instances.items():
        if cell not in KINDS:
            sys.exit(f"eco_place: mapped cell {cell} has no spare kind")
        objects[f"g:{name}"] = {"kind": KINDS[cell], "cell": cell, "pins": {pin: bits[0] for pin, bits in pin_map.items()}}
    registers = patch["new_registers"]
    for register in registers:
        port = "r_" + eco_cones.identifier(register)[2:]
        sink = f"{register}/D"
        objects[f"r:{register}"] = {"kind": "dff", "cell": "SDFHx1_ASAP7_75t_L",
                                    "pins": {"D": "o_" + eco_cones.identifier(sink)[2:], "QN": port}}
    for register in registers:
        objects[f"r:{register}"]["domain"] = patch["register_clocks"][register]

    # Fixed points of the patch's nets
    inputs = patch["rtl_inputs"]
    fixed = defaultdict(list)
    chosen = {}
    for port, source in inputs.items():
        if "base_net" in source:
            same = [candidate for candidate, inverted in source["candidates"] if not inverted]
            chosen[port] = same or [source["base_net"]]
    for sink in set(patch["outputs"]) | set(patch["rectified"]):
        instance = sink.split("/")[0]
        if instance in registers:
            continue
        port = "o_" + eco_cones.identifier(sink)[2:]
        loads = patch["rectified"].get(sink, {}).get("loads", [[instance, "D"]])
        for load, _ in loads:
            if where(load):
                fixed[port].append(where(load))
    nets = defaultdict(list)
    for key, item in objects.items():
        for pin, net in item["pins"].items():
            nets[net].append(key)

    # Nets in the fan-in of a new register of the core clock, and the
    # register's own nets, count several times: their paths have one
    # core cycle, less the skew from a gated launch to a free capture.
    weight = defaultdict(lambda: 1.0)
    drivers = {}
    for key, item in objects.items():
        for pin, net in item["pins"].items():
            if pin in ("Y", "QN"):
                drivers[net] = key
    for register in registers:
        if patch["register_clocks"][register] != args.fast_clock:
            continue
        stack = [objects[f"r:{register}"]["pins"]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net == "scan_enable" or net.startswith("s_"):
                continue
            seen.add(net)
            weight[net] = args.fast_weight
            key = drivers.get(net)
            if key is not None and key.startswith("g:"):
                stack += [value for pin, value in objects[key]["pins"].items() if pin != "Y"]

    # Force-directed start
    points = [point for values in fixed.values() for point in values]
    for port, candidates in chosen.items():
        place = net_place(candidates[0])
        if place:
            points.append(place)
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    position = {key: centre for key in objects}

    def anchors(net, exclude=None):
        result = list(fixed.get(net, []))
        if net in chosen:
            users = [position[key] for key in nets[net] if key != exclude] or [centre]
            middle = (sum(p[0] for p in users) / len(users), sum(p[1] for p in users) / len(users))
            best = min((net_place(candidate) for candidate in chosen[net] if net_place(candidate)),
                       key=lambda place: distance(place, middle), default=None)
            if best:
                result.append(best)
        return result

    for _ in range(60):
        for key, item in objects.items():
            targets = []
            for net in item["pins"].values():
                copies = int(weight[net])
                targets += anchors(net, key) * copies
                targets += [position[other] for other in nets[net] if other != key] * copies
            if targets:
                position[key] = (sum(p[0] for p in targets) / len(targets), sum(p[1] for p in targets) / len(targets))

    # Nearest free spare, scarce kinds first
    demand = defaultdict(int)
    for item in objects.values():
        demand[item["kind"]] += 1
    for kind, count in demand.items():
        if count > len(slots[kind]):
            sys.exit(f"eco_place: the patch needs {count} {kind} spares and the islands hold {len(slots[kind])}")
    assigned, used = {}, set()
    for key in sorted(objects, key=lambda key: (len(slots[objects[key]["kind"]]) - demand[objects[key]["kind"]], key)):
        kind = objects[key]["kind"]
        free = [slot for slot in slots[kind] if slot[0] not in used]
        slot = min(free, key=lambda slot: distance(slot[1], position[key]))
        assigned[key] = slot
        used.add(slot[0])

    pin_cache = {}

    def base_pins(net):
        """Places of a base net's driver and loads."""
        if net not in pin_cache:
            points = []
            driver = base.driver.get(net)
            if driver is not None and where(driver[0]):
                points.append(where(driver[0]))
            points += [where(load[0]) for load in base.loads.get(net, []) if where(load[0])]
            if net in pins:
                points.append(pins[net])
            pin_cache[net] = points
        return pin_cache[net]

    def net_points(net):
        points = [assigned[key][1] for key in nets[net]]
        points += fixed.get(net, [])
        if net in chosen:
            middle = points[0] if points else centre
            best = min((candidate for candidate in chosen[net] if net_place(candidate)),
                       key=lambda candidate: distance(net_place(candidate), middle), default=None)
            if best:
                points += base_pins(best)
        return points

    def net_length(net):
        points = net_points(net)
        if len(points) < 2:
            return 0.0
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Weak drivers (the base's x1 cells and the spares) hold the slew
    # limit only on short nets, so length beyond REACH costs five times.
    def net_cost(net):
        length = net_length(net)
        return weight[net] * (length + 4.0 * max(0.0, length - args.reach))

    def cost(keys):
        touched = {net for key in keys for net in objects[key]["pins"].values()}
        return sum(net_cost(net) for net in touched)

    improved = True
    while improved:
        improved = False
        keys = sorted(objects)
        for index, first in enumerate(keys):
            kind = objects[first]["kind"]
            for second in keys[index + 1:]:
                if objects[second]["kind"] != kind:
                    continue
                before = cost([first, second])
                assigned[first], assigned[second] = assigned[second], assigned[first]
                if cost([first, second]) < before - 1e-6:
                    improved = True
                else:
                    assigned[first], assigned[second] = assigned[second], assigned[first]
            for slot in slots[kind]:
                if slot[0] in used:
                    continue
                before = cost([first])
                old = assigned[first]
                assigned[first] = slot
                if cost([first]) < before - 1e-6:
                    used.discard(old[0])
                    used.add(slot[0])
                    improved = True
                else:
                    assigned[first] = old

    # ------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------
    flops = {}
    for name, (cell, pin_map) in base.netlist.instances.items():
        if cells[cell]["kind"] == "ff" and where(name) and not name.startswith("spare_"):
            root, enables = eco_cones.clock_path(base, name)
            flops[name] = {"root": root, "gated": bool(enables), "clock": base.pin_net(name, "CLK"),
                           "place": where(name)}

    # A new register keeps the spare flop's SI and SE, so it stays where
    # the stitch put it in its chain. Its clock moves from the island's
    # clock gate to the leaf of the nearest flop of its clock without a
    # gate, because the gate's ENA would have to be tied high, and the
    # timer then passes no edge through it.
    clocks = {}
    for register in registers:
        domain = patch["register_clocks"][register]
        place = assigned[f"r:{register}"][1]
        candidates = [(distance(info["place"], place), name) for name, info in flops.items()
                      if info["root"] == domain and not info["gated"]]
        if not candidates:
            sys.exit(f"eco_place: no flop without a gate on {domain}")
        clocks[register] = flops[min(candidates)[1]]["clock"]

    def register_net(register):
        spare = assigned[f"r:{register}"][0]
        net = base.pin_net(spare, "QN") if spare in base.netlist.instances else None
        return net or args.prefix + "q_" + eco_cones.identifier(register)[2:]

    # ------------------------------------------------------------------
    # Net names in the database
    # ------------------------------------------------------------------
    def database_net(net):
        if net in inputs:
            source = inputs[net]
            if "base_net" in source:
                middle = centre
                users = [assigned[key][1] for key in nets[net]]
                if users:
                    middle = (sum(p[0] for p in users) / len(users), sum(p[1] for p in users) / len(users))
                placed = [(distance(net_place(candidate), middle), candidate) for candidate in chosen[net]
                          if net_place(candidate)]
                return min(placed)[1] if placed else source["base_net"]
            if "scan_in" in source or "scan_enable" in source:
                sys.exit("eco_place: the patch holds a scan multiplexer, which a spare scan flop does not need")
            if "register" in source:
                return register_net(source["register"])
        if net.startswith("r_"):
            register = [name for name in registers if "r_" + eco_cones.identifier(name)[2:] == net][0]
            return register_net(register)
        if net in ("1'b0", "1'b1"):
            sys.exit("eco_place: the mapped patch holds a constant")
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    lines = ["# Reconnections of the functional change, written by scripts/eco_place.py.",
             "# eco_pin BLOCK INSTANCE PIN NET moves one pin onto a net, made if new.", "",
             "set block [ord::get_db_block]"]
    rows = []
    for key in sorted(objects):
        item = objects[key]
        spare = assigned[key][0]
        for pin, net in sorted(item["pins"].items()):
            if key.startswith("r:") and pin == "QN":
                continue
            lines.append(f"eco_pin $block {{{spare}}} {pin} {{{database_net(net)}}}")
        if key.startswith("r:"):
            register = key[2:]
            lines.append(f"eco_pin $block {{{spare}}} CLK {{{clocks[register]}}}")
        rows.append((key, item["kind"], spare, assigned[key][1]))
    for sink in sorted(set(patch["outputs"]) | set(patch["rectified"])):
        instance = sink.split("/")[0]
        if instance in registers:
            continue
        port = "o_" + eco_cones.identifier(sink)[2:]
        for load, pin in patch["rectified"].get(sink, {}).get("loads", [[instance, "D"]]):
            lines.append(f"eco_pin $block {{{database_name(load)}}} {pin} {{{database_net(port)}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report
    island_use = defaultdict(lambda: defaultdict(int))
    for key, kind, spare, place in rows:
        island_use[spare.split("_")[1]][kind] += 1
    left = defaultdict(int)
    for kind, entries in slots.items():
        left[kind] = len([slot for slot in entries if slot[0] not in used])
    total_length = sum(net_length(net) for net in nets)
    fast = {net: round(net_length(net), 1) for net in nets if weight[net] > 1.0}
    report = {"spares": [{"object": key, "kind": kind, "spare": spare, "x": place[0], "y": place[1]}
                         for key, kind, spare, place in rows],
              "by_island": {island: dict(kinds) for island, kinds in sorted(island_use.items())},
              "left": dict(sorted(left.items())), "clocks": clocks,
              "domains": {register: patch["register_clocks"][register] for register in registers},
              "estimated_length_um": round(total_length, 1),
              "fast_nets_um": fast}
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    print(f"eco_place: {len(rows)} spares in {len(island_use)} islands, patch about {total_length:.0f} um "
          f"before routing; left {dict(sorted(left.items()))}")


if __name__ == "__main__":
    main()
