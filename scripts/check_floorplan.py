#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py : placed partition against floorplan and scan targets
# ======================================================================
"""Hold a placed partition DEF and the flow's settings to the floorplan and
scan targets: utilization, macro keep-outs, pin sides, macro orientation,
scan chains, routing layers and the reserved M6 bands. Exit 1 on a fault."""

import argparse
import glob
import os
import re
import sys

MACRO_ORIENT = {"u_tok0": "FN", "u_tok1": "N", "u_coef0": "FN", "u_coef1": "N"}
MACRO_ORDER = ["u_tok0", "u_tok1", "u_coef0", "u_coef1"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(section):
    return [" ".join(part.split()) for part in section.split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = []
    for item in statements(parts["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not match:
            components.append({"name": item.split()[1], "master": item.split()[2], "placed": False})
            continue
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
        components.append({
            "name": match.group(1), "master": match.group(2), "placed": True,
            "x": float(match.group(3)) / units, "y": float(match.group(4)) / units,
            "orient": match.group(5),
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        })

    pins = []
    for item in statements(parts["PINS"]):
        name = item.split()[1]
        use = re.search(r"\+ USE (\w+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        layers = re.findall(r"\+ LAYER (\w+)", item)
        pins.append({
            "name": name, "use": use.group(1) if use else "SIGNAL", "layers": layers,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        })

    nets = {}
    for item in statements(parts["NETS"]):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", parts["SPECIALNETS"]))
    special_m6 = []
    for match in re.finditer(r"(?:ROUTED|NEW) M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+)", parts["SPECIALNETS"]):
        width = float(match.group(1)) / units
        y_values = [float(match.group(3)) / units]
        if match.group(5) != "*":
            y_values.append(float(match.group(5)) / units)
        special_m6.append((min(y_values) - width / 2, max(y_values) + width / 2))

    blockages = []
    for item in statements(parts["BLOCKAGES"]):
        match = re.match(r"- LAYER (\w+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            blockages.append((match.group(1), *[float(v) / units for v in match.groups()[1:]]))

    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "special_m6": special_m6, "blockages": blockages}


def merged_length(intervals):
    total, end = 0.0, None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def check(layout, settings, sizes, chains, tolerance):
    faults, notes = [], []
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0

    # macros and keep-outs
    halo_limit = float(settings.get("MACRO_HALO", "1.5"))
    band_least = float(settings.get("MACRO_BAND", "14"))
    if halo_limit > 1.5:
        faults.append(f"setting MACRO_HALO {halo_limit} um is over 1.5 um")
    macros = {}
    blocked = []
    for component in layout["components"]:
        if component["master"] not in sizes or not component["master"].startswith("fakeram"):
            continue
        wrapper = next((w for w in MACRO_ORIENT if re.search(rf"(^|[./\\]){w}[./\\]", component["name"])), None)
        if not component["placed"]:
            faults.append(f"macro {component['name']} is not placed")
            continue
        size = sizes[component["master"]]
        macros[wrapper] = component
        halo = component["halo"] or [0.0] * 4
        if max(halo) > 1.5:
            faults.append(f"macro {component['name']} has a halo of {max(halo)} um, over 1.5 um")
        if component["halo"] is None:
            faults.append(f"macro {component['name']} has no halo")
        if wrapper is None:
            faults.append(f"macro {component['name']} is no known SRAM wrapper")
            continue
        if component["orient"] != MACRO_ORIENT[wrapper]:
            faults.append(f"{wrapper} is {component['orient']}, expected {MACRO_ORIENT[wrapper]}")
        top = component["y"] + size[1]
        if abs(top - y1) > 0.001:
            faults.append(f"{wrapper} top edge at {top:.3f} um is not flush with the north edge {y1:.3f} um")
        band = component["y"] - halo[1] - y0
        if band < band_least:
            faults.append(f"{wrapper} leaves a band of {band:.2f} um of rows, under {band_least} um")
        notes.append(f"{wrapper}: {component['orient']} at ({component['x']:.3f}, {component['y']:.3f}), "
                     f"halo {max(halo):.2f} um, band {band:.2f} um")
        low = max(x0, component["x"] - halo[0])
        high = min(x1, component["x"] + size[0] + halo[2])
        blocked.append((low, high, min(y1, top + halo[3]) - max(y0, component["y"] - halo[1])))
    missing = [w for w in MACRO_ORDER if w not in macros]
    if missing:
        faults.append(f"SRAMs not found: {' '.join(missing)}")
    else:
        order = sorted(MACRO_ORDER, key=lambda w: macros[w]["x"])
        if order != MACRO_ORDER:
            faults.append(f"SRAMs west to east are {' '.join(order)}, expected {' '.join(MACRO_ORDER)}")

    # utilization of the core free of macros and halos
    blocked_area = merged_length([(low, high) for low, high, _ in blocked]) * (max(h for _, _, h in blocked) if blocked else 0)
    free_area = width * height - blocked_area
    cell_area = 0.0
    unknown = set()
    for component in layout["components"]:
        master = component["master"]
        if master.startswith("fakeram") or SKIPPED_MASTERS.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    if unknown:
        faults.append(f"no LEF size for {' '.join(sorted(unknown))}")
    target = float(settings.get("PLACED_UTILIZATION", settings.get("CORE_UTILIZATION", "52")))
    utilization = 100.0 * cell_area / free_area if free_area > 0 else 0.0
    notes.append(f"utilization {utilization:.1f}% ({cell_area:.1f} um2 of cells and taps over "
                 f"{free_area:.1f} um2 free of macros and halos), target {target:.0f}%")
    if abs(utilization - target) > tolerance:
        faults.append(f"utilization {utilization:.1f}% is more than {tolerance} points from {target:.0f}%")

    # pins
    east = 0
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            bad = sorted(set(layer for layer in pin["layers"] if layer != "M6"))
            if bad:
                faults.append(f"supply pin {pin['name']} on {' '.join(bad)}, not M6")
            continue
        if pin["x"] is None:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        if abs(pin["x"] - x1) > 0.5:
            faults.append(f"pin {pin['name']} at ({pin['x']:.3f}, {pin['y']:.3f}) is not on the east edge")
        elif any(layer not in ("M4", "M6") for layer in pin["layers"]):
            faults.append(f"pin {pin['name']} is on {' '.join(pin['layers'])}, not M4 or M6")
        else:
            east += 1
    notes.append(f"{east} signal pins on the east edge")

    # scan chains, traced through repair buffers and inverters
    masters = {c["name"]: c["master"] for c in layout["components"]}
    pin_net = {}
    for net, conns in layout["nets"].items():
        for conn in conns:
            pin_net[conn] = net
    repeater = re.compile(r"^(BUF|INV|HB)")

    def reaches_scan_input(net, seen=()):
        for inst, pin in layout["nets"].get(net, []):
            if pin == "SI" and masters.get(inst, "").startswith("SDF"):
                return True
            if pin == "A" and repeater.match(masters.get(inst, "")) and (inst, "Y") in pin_net:
                if inst not in seen and reaches_scan_input(pin_net[(inst, "Y")], seen + (inst,)):
                    return True
        return False

    def driven_by_scan_output(net, seen=()):
        for inst, pin in layout["nets"].get(net, []):
            if pin == "QN" and masters.get(inst, "").startswith("SDF"):
                return True
            if pin == "Y" and repeater.match(masters.get(inst, "")) and (inst, "A") in pin_net:
                if inst not in seen and driven_by_scan_output(pin_net[(inst, "A")], seen + (inst,)):
                    return True
        return False

    stitched = 0
    for index in range(chains):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        end = pin_net.get(("PIN", f"scan_out[{index}]"))
        if start and end and reaches_scan_input(start) and driven_by_scan_output(end):
            stitched += 1
    open_si = sum(1 for c in layout["components"] if c["master"].startswith("SDF")) - sum(
        1 for conns in layout["nets"].values() for conn in conns if conn[1] == "SI")
    notes.append(f"{stitched} scan chains stitched from scan_in to scan_out")
    if stitched != chains:
        faults.append(f"{stitched} scan chains found, expected {chains}")
    if open_si:
        faults.append(f"{open_si} scan flops have no scan input")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top not in LAYERS or LAYERS.index(top) > LAYERS.index("M6"):
        faults.append(f"setting MAX_ROUTING_LAYER {top or 'unset'} is not M6 or below")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    if bottom not in LAYERS:
        faults.append(f"setting MIN_ROUTING_LAYER {bottom or 'unset'} is no layer")
    used = layout["special_layers"] | {layer for pin in layout["pins"] for layer in pin["layers"]}
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M6"))
    if above:
        faults.append(f"layers above M6 in use: {' '.join(above)}")

    # reserved M6 bands
    period = float(settings.get("M6_BAND_PERIOD", "0") or 0)
    band_height = float(settings.get("M6_BAND_HEIGHT", "0") or 0)
    if period <= 0 or band_height <= 0:
        faults.append("settings M6_BAND_PERIOD and M6_BAND_HEIGHT are missing")
    else:
        if abs(band_height / period - 1 / 3) > 0.01:
            faults.append(f"bands hold {100 * band_height / period:.1f}% of the M6 tracks, not a third")
        m6 = [b for b in layout["blockages"] if b[0] == "M6"]
        count = int(round(height / period))
        start = (period - band_height) / 2
        for index in range(count):
            low = y0 + index * period + start
            high = low + band_height
            if not any(b[1] <= x0 + 0.001 and b[3] >= x1 - 0.001 and b[2] <= low + 0.001 and b[4] >= high - 0.001 for b in m6):
                faults.append(f"M6 band {low:.2f} to {high:.2f} um is not blocked over the whole width")
            for strap_low, strap_high in layout["special_m6"]:
                if strap_low < high and strap_high > low:
                    faults.append(f"M6 supply strap {strap_low:.3f} to {strap_high:.3f} um enters the band at {low:.2f} um")
                    break
            for pin in layout["pins"]:
                if "M6" in pin["layers"] and pin["y"] is not None and pin["use"] == "SIGNAL" and low <= pin["y"] <= high:
                    faults.append(f"pin {pin['name']} on M6 lies in the band at {low:.2f} um")
        reserved = merged_length([(max(b[2], y0), min(b[4], y1)) for b in m6])
        notes.append(f"{len(m6)} M6 bands reserve {100 * reserved / height:.1f}% of the height")

    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, help="the partition's config.mk")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=1.5, help="points of utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, default the kit's")
    arguments = parser.parse_args()

    lefs = arguments.lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    faults, notes = check(read_def(arguments.layout), read_settings(arguments.config),
                          read_sizes(lefs), arguments.chains, arguments.tolerance)
    for note in notes:
        print(f"floorplan: {note}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'pass'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
