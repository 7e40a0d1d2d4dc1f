#!/usr/bin/env python3
# ======================================================================
# spare_cells.py : spare-cell list of a level and its tie check
# ======================================================================
"""Write the list of the spare cells left in a level's final DEF, and check
them. A spare whose output reaches another pin has been taken into use by
a metal change and leaves the list, but each of its inputs must still be
driven. Every other spare must be tied: each input on a net that a tie
cell drives, and no other driver on it.

Spare flops and clock gates sit in the scan chains and on the clock tree,
so their shift pins (SI, SE and CLK of a flop, SE and CLK of a gate) are
driven by logic and their outputs are loaded while they are unused. A
spare flop is in use once its D has left the tie nets, and until then D
alone must be tied. A spare clock gate holds ENA on the net of its SE,
or on another buffer of the same net, until a change moves it, and its
other pins are then checked as those of a gate in use. Exit 1 on a fault, and when the DEF holds no spare."""

import argparse
import collections
import csv
import decimal
import glob
import gzip
import hashlib
import os
import pathlib
import re
import sys

KINDS = ("inv", "buf", "nand2", "nor2", "aoi22", "oai22", "xor2", "dff", "icg")
SPARE = re.compile(rf"^spare_i(\d\d)_({'|'.join(KINDS)})_(\d+)$")
TIE_CELL = re.compile(r"^spare_i(\d\d)_(tiehi|tielo)$")
KIND_MASTER = {
    "inv": r"^(INV|CKINV)", "buf": r"^(BUF|HB)", "nand2": r"^NAND2", "nor2": r"^NOR2",
    "aoi22": r"^AOI22", "oai22": r"^OAI22", "xor2": r"^XOR2", "dff": r"^(DFF|SDF)", "icg": r"^ICG",
    "tiehi": r"^TIEHI", "tielo": r"^TIELO",
}
FUNCTION_PIN = {"dff": "D", "icg": "ENA"}
TIE_VALUE = {"TIEHI": "1", "TIELO": "0"}
TIE_NET = {"tiehi": "one", "tielo": "zero"}
COLUMNS = ["instance", "cell", "kind", "island", "x_um", "y_um", "orientation", "tie_nets"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+\w+)?\s*\)")
PORT_DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
LIBERTY_ITEM = re.compile(r"\b(cell|pin)\s*\(\s*\"?([^\")]+?)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)\"?")


# ----------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------
def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def lef_directions(path, directions):
    master = pin = None
    with open_text(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, pin = words[1], None
                directions[master] = {}
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[master][pin] = words[1].lower()
            elif pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = pin = None


def liberty_directions(path, directions):
    cell = pin = None
    with open_text(path) as stream:
        text = stream.read()
    for group, name, direction in LIBERTY_ITEM.findall(text):
        if group == "cell":
            cell, pin = name, None
            directions[cell] = {}
        elif group == "pin" and cell:
            pin = name
        elif direction and cell and pin and direction in ("input", "output", "inout"):
            directions[cell][pin] = direction


def kit_lefs():
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    return sorted(glob.glob(str(kit / "*.lef")))


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = pathlib.Path(path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components_text = section(text, "COMPONENTS")
    if not units or components_text is None:
        raise ValueError("no UNITS or COMPONENTS section")

    components = {}
    for statement in components_text.split(";"):
        match = COMPONENT.match(statement)
        if not match:
            continue
        place = PLACEMENT.search(statement)
        components[match.group(1)] = {
            "master": match.group(2),
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
        }

    ports = {}
    for statement in (section(text, "PINS") or "").split(";"):
        match = NET.match(statement)
        if match:
            direction = PORT_DIRECTION.search(statement)
            ports[match.group(1)] = direction.group(1).lower() if direction else None

    # Only the connections are read, which stand before any routing.
    nets = {}
    for statement in (section(text, "NETS") or "").split(";"):
        match = NET.match(statement)
        if not match:
            continue
        connections = []
        position = match.end()
        while True:
            connection = CONNECTION.match(statement, position)
            if not connection:
                break
            connections.append((connection.group(1), connection.group(2)))
            position = connection.end()
        nets[match.group(1)] = connections
    return {"units": int(units.group(1)), "components": components, "ports": ports, "nets": nets}


def micrometres(value, units):
    return format(decimal.Decimal(value) / decimal.Decimal(units), "f")


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
def driver_kind(layout, directions, instance, pin):
    """'tie', 'sink', 'driver' or 'unknown' for one connection of a net."""
    if instance == "PIN":
        direction = layout["ports"].get(pin)
        return "sink" if direction == "output" else "driver" if direction == "input" else "unknown"
    component = layout["components"].get(instance)
    if component is None:
        return "unknown"
    direction = directions.get(component["master"], {}).get(pin)
    if direction == "input":
        return "sink"
    if direction is None:
        return "unknown"
    tie = re.match(r"^TIE(HI|LO)", component["master"])
    return "tie" if tie and direction == "output" else "driver"


def find_spares(components):
    """Cells of the islands, and a fault for each spare_ name off the convention."""
    spares, faults = [], []
    for name, component in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        spare = SPARE.match(name)
        tie = TIE_CELL.match(name)
        if not spare and not tie:
            faults.append(f"{name} does not follow the naming spare_iNN_KIND_K or spare_iNN_tiehi/tielo")
            continue
        island, kind = (spare or tie).group(1), (spare or tie).group(2)
        spares.append({"name": name, "master": component["master"], "kind": kind, "island": island,
                       "index": int(spare.group(3)) if spare else 0, "location": component["location"],
                       "orient": component["orient"], "tie": bool(tie), "used": False, "pins": [], "faults": []})
    return spares, faults


def check_tie_cell(spare, pins, pin_net):
    expected = f"spare_i{spare['island']}_{TIE_NET[spare['kind']]}"
    for pin in sorted(pins):
        net = pin_net.get((spare["name"], pin))
        spare["pins"].append((pin, net or ""))
        if net != expected:
            spare["faults"].append(f"output {pin} is on {net or 'no net'}, not {expected}")


def net_source(layout, directions, pin_net, net):
    """The net that a net's buffers are fed from, as far back as they go."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        drivers = [(instance, pin) for instance, pin in layout["nets"].get(net, [])
                   if driver_kind(layout, directions, instance, pin) == "driver" and instance != "PIN"]
        if len(drivers) != 1 or not re.match(r"^(BUF|HB)", layout["components"][drivers[0][0]]["master"]):
            return net
        net = pin_net.get((drivers[0][0], "A"))
    return net


def check_spare(spare, pins, layout, directions, pin_net, counts, notes):
    name = spare["name"]
    own = {f"spare_i{spare['island']}_tiehi", f"spare_i{spare['island']}_tielo"}
    others, sources_of = {}, {}
    for pin, direction in pins.items():
        net = pin_net.get((name, pin))
        others[pin] = [connection for connection in layout["nets"].get(net, []) if connection != (name, pin)]
        sources_of[pin] = collections.defaultdict(list)
        for instance, other_pin in others[pin]:
            sources_of[pin][driver_kind(layout, directions, instance, other_pin)].append((instance, other_pin))
    function = FUNCTION_PIN.get(spare["kind"])
    if spare["kind"] == "icg" and function in pins:
        enable = pin_net.get((name, function))
        spare["used"] = enable is None or net_source(layout, directions, pin_net, enable) != \
            net_source(layout, directions, pin_net, pin_net.get((name, "SE")))
        function = None if spare["used"] else function
    elif function in pins:
        spare["used"] = bool(pin_net.get((name, function))) and not sources_of[function]["tie"]
    else:
        spare["used"] = any(others[pin] for pin, direction in pins.items() if direction != "input")
    tied = 0

    for pin, direction in sorted(pins.items()):
        if direction != "input":
            continue
        net = pin_net.get((name, pin))
        if not spare["used"]:
            counts["inputs"] += 1
            spare["pins"].append((pin, net or ""))
        if net is None:
            counts["floating"] += 1
            spare["faults"].append(f"input {pin} is on no net")
            continue
        sources = sources_of[pin]
        ties = sources["tie"]
        drivers = sources["driver"] + sources["unknown"]

        # shift pins of a flop or gate on logic, never on a tie
        if function in pins and (pin != function or spare["kind"] == "icg"):
            if ties:
                spare["faults"].append(f"shift input {pin} is on tie net {net}, off the scan chains or clock tree")
            elif not drivers:
                counts["floating"] += 1
                spare["faults"].append(f"shift input {pin} is on net {net} with no driver")
            continue

        # inputs of a spare in use on logic or a tie, of any other on a tie
        if spare["used"] and not ties and not drivers:
            counts["floating"] += 1
            spare["faults"].append(f"input {pin} is on net {net} with no driver, though the spare is in use")
            continue
        if spare["used"] and not ties:
            continue
        if not ties:
            counts["floating"] += 1
            driven = ", driven by " + " ".join(f"{i}/{p}" for i, p in drivers[:3]) if drivers else ""
            spare["faults"].append(f"input {pin} is on net {net} with no tie driver{driven}")
            continue
        tied += 1
        values = {TIE_VALUE[layout["components"][instance]["master"][:5]] for instance, _ in ties}
        if drivers:
            spare["faults"].append(f"input {pin} is on tie net {net}, which {drivers[0][0]}/{drivers[0][1]} "
                                   "also drives")
        elif len(values) > 1:
            spare["faults"].append(f"input {pin} is on net {net}, which ties drive high and low")
        if not any(instance in own for instance, _ in ties):
            notes.append(f"{name} input {pin} is tied by {ties[0][0]}, not by its island's tie cell")

    # A spare in use with every input still tied gives a constant, which
    # a change never asks of a spare, so its inputs were left behind.
    inputs = [pin for pin, direction in pins.items() if direction == "input"
              and (function not in pins or pin == function)]
    if spare["used"] and inputs and tied == len(inputs):
        loads = sum(len(others[pin]) for pin, direction in pins.items() if direction != "input")
        spare["faults"].append(f"is in use with {loads} pins on its output, but every input is still tied")


def check(layout, directions):
    pin_net = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            pin_net[connection] = net

    spares, faults = find_spares(layout["components"])
    notes = []
    counts = {"inputs": 0, "floating": 0}
    for spare in spares:
        master = spare["master"]
        if not re.match(KIND_MASTER[spare["kind"]], master):
            spare["faults"].append(f"is a {master}, no {spare['kind']} cell")
        if spare["location"] is None:
            spare["faults"].append("is not placed")
        pins = directions.get(master)
        if not pins:
            spare["faults"].append(f"has a cell {master} without pin directions in the LEF or Liberty read")
        elif spare["tie"]:
            check_tie_cell(spare, pins, pin_net)
        else:
            check_spare(spare, pins, layout, directions, pin_net, counts, notes)

    for spare in spares:
        faults += [f"{spare['name']} {fault}" for fault in spare["faults"]]
    return spares, faults, notes, counts


# ----------------------------------------------------------------------
# List and report
# ----------------------------------------------------------------------
def write_list(path, spares, units):
    order = {kind: index for index, kind in enumerate(("tiehi", "tielo") + KINDS)}
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        for spare in sorted(spares, key=lambda s: (s["island"], order[s["kind"]], s["index"])):
            if spare["used"]:
                continue
            x, y = spare["location"] or ("", "")
            writer.writerow([spare["name"], spare["master"], spare["kind"], spare["island"],
                             micrometres(x, units) if x != "" else "", micrometres(y, units) if y != "" else "",
                             spare["orient"] or "", " ".join(f"{pin}={net}" for pin, net in spare["pins"])])


def count_table(spares):
    islands = sorted({spare["island"] for spare in spares})
    table = collections.Counter((spare["island"], spare["kind"]) for spare in spares if not spare["tie"])
    header = f"  {'island':<7}" + "".join(f"{kind:>7}" for kind in KINDS) + f"{'spares':>8}{'ties':>6}"
    lines = [header]
    for island in islands + ["all"]:
        cells = [spare for spare in spares if island in ("all", spare["island"])]
        row = [sum(count for (i, k), count in table.items() if k == kind and island in ("all", i)) for kind in KINDS]
        ties = sum(1 for spare in cells if spare["tie"])
        lines.append(f"  {island:<7}" + "".join(f"{count:>7}" for count in row) + f"{sum(row):>8}{ties:>6}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path, help="final DEF of the level")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="spare-cell list (CSV)")
    parser.add_argument("--lef", action="append", default=[], help="LEF with pin directions, besides the kit's")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty with pin directions")
    parser.add_argument("--kit-lef", action=argparse.BooleanOptionalAction, default=True,
                        help="read the kit's cell LEFs under $FLOW_HOME")
    args = parser.parse_args()

    sources = (kit_lefs() if args.kit_lef else []) + args.lef
    if not sources and not args.liberty:
        print("spare cell check: no LEF or Liberty for the pin directions FAIL")
        return 1
    directions = {}
    try:
        for path in sources:
            lef_directions(path, directions)
        for path in args.liberty:
            liberty_directions(path, directions)
        layout = read_def(args.layout)
        digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
    except (OSError, ValueError) as error:
        print(f"spare cell check: cannot read the inputs ({error}) FAIL")
        return 1
    print(f"spare cells: {args.layout} sha256 {digest[:16]}, {len(layout['components'])} components, "
          f"pin directions of {len(directions)} cells")

    spares, faults, notes, counts = check(layout, directions)
    cells = [spare for spare in spares if not spare["tie"]]
    left = [spare for spare in cells if not spare["used"]]
    used = [spare for spare in cells if spare["used"]]
    if not cells:
        faults.append(f"no spare cell (spare_iNN_KIND_K) in {args.layout}")
    write_list(args.out, spares, layout["units"])

    islands = sorted({spare["island"] for spare in spares})
    print("spare cells left, by island and kind:")
    for line in count_table([spare for spare in spares if not spare["used"]]):
        print(line)
    if used:
        print("spare cells in use, by island and kind:")
        for line in count_table(used):
            print(line)
    for note in notes[:20]:
        print(f"spare cells: {note}")
    if len(notes) > 20:
        print(f"spare cells: {len(notes) - 20} more inputs tied by another island")
    for fault in faults:
        print(f"spare cells: {fault} FAIL")

    verdict = "FAIL" if faults else "pass"
    print(f"spare cell check: {len(left)} spares left and {len(used)} in use in {len(islands)} islands, "
          f"{counts['inputs']} inputs of spares left, {counts['floating']} not tied or driven, {len(faults)} faults, "
          f"list {args.out} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
