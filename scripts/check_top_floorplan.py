#!/usr/bin/env python3
# ======================================================================
# check_top_floorplan.py : placed top against its floorplan targets
# ======================================================================

import argparse
import os
import re
import sys

PARTITION_PLAN = {
    "u_part0": ("N", "west", "north"),
    "u_part1": ("FN", "east", "north"),
    "u_part2": ("FS", "west", "south"),
    "u_part3": ("S", "east", "south"),
}
ROWS = {"north": ("u_part0", "u_part1"), "south": ("u_part2", "u_part3")}
SRAM_ORIENT = "FN"
SRAMS = ("u_rob0", "u_rob1")

SPINE_WIDTH = 50.0
CORRIDOR_WIDTH = 10.0
CHANNEL_LIMIT = 10.0
TOP_SIGNAL_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

PIN_SIDES = [
    (re.compile(r"^act_"), "west"),
    (re.compile(r"^(out|scale)_"), "east"),
    (re.compile(r"^(coef_|p|clk$|rst_n$)"), "north"),
    (re.compile(r"^scan_"), "south"),
]
SPINE_PINS = ("clk", "rst_n")
SHAPES_LISTED = 12


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
def orient_rect(rect, orient, width=0, height=0):
    """Rectangle of a cell or pin after orientation, with the origin at the
    lower-left corner of the placed outline for cells (width, height given)
    and at the placement point for pins and vias."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orient]
    points = [turned(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(target, rects):
    """Parts of target left open by the union of rects, as rectangles."""
    x0, y0, x1, y1 = target
    cuts = sorted({y0, y1} | {r[1] for r in rects if y0 < r[1] < y1} | {r[3] for r in rects if y0 < r[3] < y1})
    gaps = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((max(r[0], x0), min(r[2], x1)) for r in rects if r[1] <= low and r[3] >= high)
        reach = x0
        for start, end in spans:
            if start > reach:
                gaps.append((reach, low, start, high))
            reach = max(reach, end)
        if reach < x1:
            gaps.append((reach, low, x1, high))
    return gaps


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        if text[index].isspace() or text[index] == "\\":
            index += 1
        elif text[index] == "{":
            depth, start = 1, index + 1
            while depth:
                index += 1
                depth += {"{": 1, "}": -1}.get(text[index], 0)
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_flow_settings(path):
    text = re.sub(r"^\s*#.*$", "", open(path).read(), flags=re.M)
    settings = {}
    for match in re.finditer(r"array set ::env \{", text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        words = tcl_words(text[match.end():index - 1])
        settings.update(zip(words[0::2], words[1::2]))
    for match in re.finditer(r"^\s*set ::env\((\w+)\)\s+(.*)$", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{} ")
    return settings


def read_band_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        expression = re.fullmatch(r"\[expr \{(.*)\}\]", value)
        if expression:
            value = re.sub(r"\$(\w+)", lambda m: repr(values[m.group(1)]), expression.group(1))
            if not re.fullmatch(r"[\d.\s+\-*/()e]+", value):
                raise ValueError(f"{path}: cannot evaluate {name}")
            values[name] = float(eval(value))
        else:
            values[name] = float(value)
    return values


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def read_lefs(paths):
    library = {"sizes": {}, "pins": {}, "widths": {}, "vias": {}}
    for path in paths:
        block, name, layer, pin = None, None, None, None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if block is None:
                if key in ("MACRO", "VIA", "LAYER", "VIARULE", "SITE", "NONDEFAULTRULE"):
                    block, name, layer = key, words[1], None
                    if key == "VIA":
                        library["vias"][name] = []
                elif key in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = key, key
            elif key == "END" and len(words) > 1 and words[1] == name:
                block, name = None, None
            elif block == "LAYER" and key == "WIDTH":
                library["widths"].setdefault(name, float(words[1]))
            elif block == "MACRO" and key == "SIZE":
                library["sizes"][name] = (float(words[1]), float(words[3]))
            elif block == "MACRO" and key == "PIN":
                pin, layer = {"use": "SIGNAL", "rects": []}, None
                library["pins"].setdefault(name, []).append(pin)
            elif block == "MACRO" and key == "OBS":
                pin, layer = None, None
            elif block == "MACRO" and key == "USE" and pin:
                pin["use"] = words[1]
            elif block in ("MACRO", "VIA") and key == "LAYER":
                layer = words[1]
            elif block == "MACRO" and key == "RECT" and pin and layer:
                pin["rects"].append(tuple(float(v) for v in words[1:5]))
            elif block == "VIA" and key == "RECT" and layer:
                library["vias"][name].append((layer, tuple(float(v) for v in words[1:5])))
    return library


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip().startswith("-")]


def numbers(text):
    return [int(v) for v in re.findall(r"-?\d+", text)]


def via_shapes(body, library, units):
    """M-layer shapes of every via, in database units around its origin."""
    vias = {name: [(layer, tuple(round(v * units) for v in rect)) for layer, rect in shapes]
            for name, shapes in library["vias"].items()}
    for item in statements(body):
        name = item.split()[1]
        shapes = [(layer, tuple(numbers(rect)))
                  for layer, rect in re.findall(r"\+ RECT (\w+) ((?:\( -?\d+ -?\d+ \) ?){2})", item)]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*?\+ LAYERS (\w+) \w+ (\w+) .*?\+ CUTSPACING (\d+) (\d+) "
                         r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, *enclosure = rule.groups()
            rows, columns = (int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", item).groups()) \
                if "ROWCOL" in item else (1, 1)
            origin = numbers(re.search(r"\+ ORIGIN (\S+ \S+)", item).group(1)) if "ORIGIN" in item else [0, 0]
            offset = numbers(re.search(r"\+ OFFSET (\S+ \S+ \S+ \S+)", item).group(1)) if "OFFSET" in item else [0] * 4
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
            enclosure = [int(v) for v in enclosure]
            for layer, (reach_x, reach_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
                shapes.append((layer, (centre_x - half_x - reach_x, centre_y - half_y - reach_y,
                                       centre_x + half_x + reach_x, centre_y + half_y + reach_y)))
        vias[name] = shapes
    return vias


def wiring_shapes(body, special, library, vias, units):
    """(net, kind, layer, rect) for every wire and via of a NETS or
    SPECIALNETS section."""
    shapes = []
    for item in statements(body):
        net = item.split()[1]
        for layer, rect in re.findall(r"\+ RECT (\w+) ((?:\( -?\d+ -?\d+ \) ?){2})", item):
            shapes.append((net, "rectangle", layer, tuple(numbers(rect))))
        for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)|\bNEW\b", item)[1:]:
            words = path.split()
            if not words or words[0] not in library["widths"]:
                continue
            layer = words[0]
            if special and len(words) > 1 and words[1].isdigit():
                width = int(words[1])
            else:
                width = round(library["widths"].get(layer, 0.0) * units)
            half = width // 2
            point, kind = None, "wire"
            tokens = re.findall(r"\( [^)]*\)|\S+", re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", "", path))
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    values = token.strip("( )").split()
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None and kind == "wire":
                        x0, x1 = sorted((point[0], x))
                        y0, y1 = sorted((point[1], y))
                        shapes.append((net, "wire", layer, (x0 - half, y0 - half, x1 + half, y1 + half)))
                    point, kind = (x, y), "wire"
                elif token == "RECT" and point is not None:
                    dx0, dy0, dx1, dy1 = numbers(tokens[index + 1])
                    shapes.append((net, "wire", layer,
                                   (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)))
                    index += 1
                elif token == "VIRTUAL":
                    kind = "virtual"
                elif token in vias and point is not None:
                    repeat = [1, 1, 0, 0]
                    if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                        repeat = [int(tokens[index + step]) for step in (2, 4, 6, 7)]
                        index += 7
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            x = point[0] + column * repeat[2]
                            y = point[1] + row * repeat[3]
                            for via_layer, (vx0, vy0, vx1, vy1) in vias[token]:
                                shapes.append((net, f"via {token}", via_layer, (x + vx0, y + vy0, x + vx1, y + vy1)))
                index += 1
    return shapes


def read_def(path, library):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_points = numbers(re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1))

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
        }

    pins = []
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        use = re.search(r"\+ USE (\w+)", item)
        shapes = []
        for port in re.split(r"\+ PORT", item)[1:] or [item]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, rect in re.findall(r"\+ LAYER (\w+) (?:\S+ \d+ )*((?:\( -?\d+ -?\d+ \) ?){2})", port):
                x0, y0, x1, y1 = orient_rect(tuple(numbers(rect)), orient)
                shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": shapes})

    blockages = []
    for item in statements(section(text, "BLOCKAGES")):
        layer = re.match(r"- LAYER (\w+)", item)
        if layer:
            for rect in re.findall(r"RECT ((?:\( -?\d+ -?\d+ \) ?){2})", item):
                x0, y0, x1, y1 = numbers(rect)
                blockages.append((layer.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))

    vias = via_shapes(section(text, "VIAS"), library, units)
    return {
        "units": units, "die_points": die_points, "components": components, "pins": pins,
        "blockages": blockages,
        "special": wiring_shapes(section(text, "SPECIALNETS"), True, library, vias, units),
        "nets": wiring_shapes(section(text, "NETS"), False, library, vias, units),
    }


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def check(layout, flow, bands, library):
    faults, notes = [], []
    units = layout["units"]

    def um(value):
        return value / units

    def box(rect):
        return f"({um(rect[0]):.3f}, {um(rect[1]):.3f}) to ({um(rect[2]):.3f}, {um(rect[3]):.3f}) um"

    # die
    points = layout["die_points"]
    xs, ys = points[0::2], points[1::2]
    die = (min(xs), min(ys), max(xs), max(ys))
    if len(points) not in (4, 8) or len(set(xs)) != 2 or len(set(ys)) != 2:
        faults.append("the die is not a rectangle")
    notes.append(f"die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um")

    # partitions
    outlines = {}
    for name, (orient, column, row) in PARTITION_PLAN.items():
        component = layout["components"].get(name)
        if component is None or component["location"] is None:
            faults.append(f"partition {name} is {'not placed' if component else 'missing'}")
            continue
        size = library["sizes"].get(component["master"])
        if size is None:
            faults.append(f"no LEF size for {component['master']}, so {name} cannot be checked")
            continue
        x, y = component["location"]
        width, height = round(size[0] * units), round(size[1] * units)
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        outlines[name] = (x, y, x + width, y + height)
        if component["orient"] != orient:
            faults.append(f"{name} is {component['orient']}, expected {orient}")
        notes.append(f"{name}: {component['orient']} at ({um(x):.3f}, {um(y):.3f}), {column}, {row} row")
        if not (die[0] <= x and die[1] <= y and x + width <= die[2] and y + height <= die[3]):
            faults.append(f"{name} at {box(outlines[name])} leaves the die")

    if len(outlines) < 4:
        faults.append("the partition plan cannot be checked without all four partitions")
        return faults, notes

    # corners of the die
    # The flow raises the south row a fraction of a track off the die
    # edge to put the mirrored partition pins on tracks, so a partition
    # may stand off its two die edges by the edge tolerance.
    for name, (_, column, row) in PARTITION_PLAN.items():
        outline = outlines[name]
        side_gap = outline[0] - die[0] if column == "west" else die[2] - outline[2]
        end_gap = die[3] - outline[3] if row == "north" else outline[1] - die[1]
        if max(side_gap, end_gap) > round(flow["edge_tolerance"] * units):
            faults.append(f"{name} stands {um(side_gap):.3f} um from the {column} edge and "
                          f"{um(end_gap):.3f} um from the {row} edge, not in the {row}-{column} corner")

    # spine
    spine = {}
    for row, (west, east) in ROWS.items():
        spine[row] = (outlines[west][2], outlines[east][0])
        width = um(spine[row][1] - spine[row][0])
        notes.append(f"spine of the {row} row {width:.3f} um, between {west} and {east}")
        if abs(width - SPINE_WIDTH) > flow["spine_tolerance"]:
            faults.append(f"spine of the {row} row is {width:.3f} um, not {SPINE_WIDTH:.0f} "
                          f"+- {flow['spine_tolerance']} um")
    spine_x0 = max(s[0] for s in spine.values())
    spine_x1 = min(s[1] for s in spine.values())

    # channels
    for column, (north, south) in (("west", ("u_part0", "u_part2")), ("east", ("u_part1", "u_part3"))):
        channel = um(outlines[north][1] - outlines[south][3])
        notes.append(f"{column} channel {channel:.3f} um, between {north} and {south}")
        if channel <= 0:
            faults.append(f"{north} and {south} overlap or touch, leaving no {column} channel")
        elif channel > CHANNEL_LIMIT + 1e-9:
            faults.append(f"{column} channel is {channel:.3f} um, over {CHANNEL_LIMIT:.0f} um")

    # reorder-buffer SRAMs
    found = {}
    for name, component in layout["components"].items():
        if not component["master"].startswith("fakeram"):
            continue
        wrapper = next((w for w in SRAMS if re.search(rf"(^|[./\\]){w}([./\\]|$)", name)), None)
        if wrapper is None:
            faults.append(f"SRAM {name} has no place in the floorplan")
            continue
        found[wrapper] = (name, component)
    for wrapper in SRAMS:
        if wrapper not in found:
            faults.append(f"SRAM {wrapper} not found")
            continue
        name, component = found[wrapper]
        size = library["sizes"].get(component["master"])
        if component["location"] is None or size is None:
            faults.append(f"{name} is not placed" if size else f"no LEF size for {component['master']}")
            continue
        width, height = round(size[0] * units), round(size[1] * units)
        x, y = component["location"]
        outline = (x, y, x + width, y + height)
        if component["orient"] != SRAM_ORIENT:
            faults.append(f"{wrapper} is {component['orient']}, expected {SRAM_ORIENT}")
        if outline[0] < spine_x0 or outline[2] > spine_x1 or outline[1] < die[1] or outline[3] > die[3]:
            faults.append(f"{wrapper} at {box(outline)} is not inside the spine")
        pin_rects = [orient_rect(tuple(round(v * units) for v in rect), component["orient"], width, height)
                     for pin in library["pins"].get(component["master"], []) if pin["use"] == "SIGNAL"
                     for rect in pin["rects"]]
        if not pin_rects:
            faults.append(f"no LEF pins for {component['master']}, so the pin edge of {wrapper} is unchecked")
            side = "unknown"
        else:
            side = "east" if min(r[0] for r in pin_rects) >= width / 2 else \
                "west" if max(r[2] for r in pin_rects) <= width / 2 else "both"
            if side != "east":
                faults.append(f"{wrapper} has its pins on the {side} side, expected east")
        corridor = um(outline[0] - spine_x0)
        notes.append(f"{wrapper}: {component['orient']} at ({um(x):.3f}, {um(y):.3f}), pins {side}, "
                     f"corridor {corridor:.3f} um")
        if abs(corridor - CORRIDOR_WIDTH) > flow["spine_tolerance"]:
            faults.append(f"{wrapper} leaves a corridor of {corridor:.3f} um, not {CORRIDOR_WIDTH:.0f} "
                          f"+- {flow['spine_tolerance']} um")

    # pin sides
    counts = {}
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = pin["name"].split("[")[0]
        expected = next((side for pattern, side in PIN_SIDES if pattern.search(base)), None)
        if expected is None:
            faults.append(f"pin {pin['name']} has no side in the floorplan")
            continue
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        bounds = (min(s[1][0] for s in pin["shapes"]), min(s[1][1] for s in pin["shapes"]),
                  max(s[1][2] for s in pin["shapes"]), max(s[1][3] for s in pin["shapes"]))
        touched = [side for side, reached in (
            ("west", bounds[0] <= die[0]), ("east", bounds[2] >= die[2]),
            ("south", bounds[1] <= die[1]), ("north", bounds[3] >= die[3])) if reached]
        if touched != [expected]:
            where = "the " + " and ".join(touched) + " edge" if touched else "no edge"
            faults.append(f"pin {pin['name']} at {box(bounds)} is on {where}, expected {expected}")
            continue
        if base in SPINE_PINS and not (spine_x0 <= bounds[0] and bounds[2] <= spine_x1):
            faults.append(f"pin {pin['name']} at x = {um(bounds[0]):.3f} um is not at the spine")
        above = sorted({s[0] for s in pin["shapes"]
                        if s[0] in LAYERS and LAYERS.index(s[0]) > LAYERS.index(TOP_SIGNAL_LAYER)})
        if above:
            faults.append(f"pin {pin['name']} is on {' '.join(above)}, above {TOP_SIGNAL_LAYER}")
        counts[expected] = counts.get(expected, 0) + 1
    notes.append("signal pins by edge: " + ", ".join(f"{side} {counts.get(side, 0)}"
                                                     for side in ("west", "east", "north", "south")))

    # routing layers
    top = flow["settings"].get("MAX_ROUTING_LAYER")
    bottom = flow["settings"].get("MIN_ROUTING_LAYER")
    if top != TOP_SIGNAL_LAYER:
        faults.append(f"setting MAX_ROUTING_LAYER {top or 'unset'} is not {TOP_SIGNAL_LAYER}")
    if bottom not in LAYERS or top in LAYERS and LAYERS.index(bottom) > LAYERS.index(top):
        faults.append(f"setting MIN_ROUTING_LAYER {bottom or 'unset'} is no layer up to {top}")
    notes.append(f"signal routing set to {bottom} to {top}")
    for name in ("PIN_HOR_LAYERS", "PIN_VER_LAYERS"):
        high = [layer for layer in flow["settings"].get(name, "").split()
                if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)]
        if high:
            faults.append(f"setting {name} names {' '.join(high)}, above {TOP_SIGNAL_LAYER}")
    signal_above = sorted({s[2] for s in layout["nets"]
                           if s[2] in LAYERS and LAYERS.index(s[2]) > LAYERS.index(TOP_SIGNAL_LAYER)})
    if signal_above:
        faults.append(f"signal wires on {' '.join(signal_above)}, above {TOP_SIGNAL_LAYER}")

    # reserved M6 bands
    period = round(bands["m6_band_period"] * units)
    height = round(bands["m6_band_height"] * units)
    offset = round(bands["m6_band_offset"] * units)
    if abs(height / period - 1 / 3) > 0.01:
        faults.append(f"bands hold {100 * height / period:.1f}% of the M6 tracks, not a third")
    m6_blockages = [rect for layer, rect in layout["blockages"] if layer == "M6"]
    m6_shapes = [(net, kind, rect) for net, kind, layer, rect in layout["special"] + layout["nets"] if layer == "M6"]
    m6_shapes += [(pin["name"], "pin", rect)
                  for pin in layout["pins"] for layer, rect in pin["shapes"] if layer == "M6"]
    intruders = []
    matched = set()
    for row, (west, east) in ROWS.items():
        row_bands = {}
        for name in (west, east):
            outline = outlines[name]
            flipped = layout["components"][name]["orient"] in ("FS", "S")
            start = offset
            while start + height <= outline[3] - outline[1]:
                low = outline[3] - start - height if flipped else outline[1] + start
                row_bands.setdefault((low, low + height), []).append(name)
                start += period
        lone = [band for band, owners in row_bands.items() if len(owners) == 1]
        if lone:
            faults.append(f"{len(lone)} M6 bands of the {row} row are carried by one partition only, "
                          f"first at {um(min(lone)[0]):.3f} um, so they cannot run straight across the spine")
        open_bands = 0
        for low, high in sorted(row_bands):
            target = (spine[row][0], low, spine[row][1], high)
            gaps = uncovered(target, [r for r in m6_blockages if overlaps(r, target)])
            if gaps:
                open_bands += 1
                faults.append(f"M6 band {um(low):.3f} to {um(high):.3f} um of {' and '.join(row_bands[(low, high)])} "
                              f"is not blocked across the spine, open at {box(gaps[0])}")
            band_area = (outlines[west][0], low, outlines[east][2], high)
            matched.update(i for i, rect in enumerate(m6_blockages) if overlaps(rect, band_area))
            intruders += [(net, kind, rect, low, high) for net, kind, rect in m6_shapes if overlaps(rect, band_area)]
        notes.append(f"{row} row: {len(row_bands)} M6 bands, {len(row_bands) - open_bands} blocked across the "
                     f"spine from x = {um(spine[row][0]):.3f} to {um(spine[row][1]):.3f} um")
    for net, kind, rect, low, high in intruders[:SHAPES_LISTED]:
        faults.append(f"M6 {kind} of {net} at {box(rect)} lies in the band {um(low):.3f} to {um(high):.3f} um")
    if len(intruders) > SHAPES_LISTED:
        faults.append(f"{len(intruders) - SHAPES_LISTED} more M6 shapes lie in the bands")
    extra = len(m6_blockages) - len(matched)
    if extra:
        notes.append(f"{extra} M6 blockages lie outside the bands")

    kinds = {}
    for _, kind, _ in m6_shapes:
        kinds[kind.split()[0]] = kinds.get(kind.split()[0], 0) + 1
    notes.append("M6 shapes checked against the bands: " +
                 (", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items())) or "none"))
    if not layout["nets"]:
        notes.append("no signal wires in the layout yet, so only supply straps, vias and pins "
                     "were checked in the bands")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Check the placed top against its floorplan targets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, help="the top's layout settings")
    parser.add_argument("--bands", required=True, help="the M6 band settings")
    parser.add_argument("--lef", action="append", default=[], help="the partition's LEF and any other")
    parser.add_argument("--spine-tolerance", type=float, default=1.0, help="um on the spine and corridor")
    parser.add_argument("--edge-tolerance", type=float, default=0.5, help="um from a partition to its die edges")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef"), os.path.join(kit, "fakeram_256x128.lef")] + arguments.lef
    try:
        library = read_lefs(lefs)
        flow = {"settings": read_flow_settings(arguments.config),
                "spine_tolerance": arguments.spine_tolerance, "edge_tolerance": arguments.edge_tolerance}
        faults, notes = check(read_def(arguments.layout, library), flow, read_band_settings(arguments.bands), library)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAULT the check cannot run: {error}")
        print("top floorplan check: FAIL, 1 fault")
        return 1

    for note in notes:
        print(f"top floorplan: {note}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"top floorplan check: {'FAIL' if faults else 'pass'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
