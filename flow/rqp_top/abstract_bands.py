#!/usr/bin/env python3
# ======================================================================
# abstract_bands.py : open the reserved M6 bands in the top abstract
# ======================================================================
"""Cut the reserved M6 bands, read as the M6 routing blockages of the top's
final DEF, out of every M6 obstruction of the top's abstract, so that the
engine can route its operand buses across the block, and give the supply
pins the M9 straps of the DEF in place of the M9 obstruction, so that the
engine's bumps land on them. Exit 1 if a band is missing, an M6
obstruction still meets a band, or a supply net has no M9 strap."""

import argparse
import re
import sys

LAYER = "M6"
STRAP_LAYER = "M9"
SUPPLIES = ("VDD", "VSS")


def read_bands(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    bands = []
    if section:
        pattern = r"- LAYER %s\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % LAYER
        for match in re.finditer(pattern, section.group(1)):
            x1, y1, x2, y2 = (int(value) / units for value in match.groups())
            bands.append((min(y1, y2), max(y1, y2)))
    return sorted(bands)


def read_straps(def_path):
    """M9 stripes of each supply net as rectangles in microns."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    straps = {net: [] for net in SUPPLIES}
    if not section:
        return straps
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = (r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
                   % STRAP_LAYER)
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            if x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps[net].append(tuple(value / units for value in rect))
    return straps


def add_straps(lef_text, straps):
    """Drop the M9 obstruction and add the straps as ports of the supply pins."""
    lines = []
    layer = None
    inside = False
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == STRAP_LAYER:
                continue
        elif inside and layer == STRAP_LAYER and words[:1] == ["RECT"]:
            continue
        if words[:1] == ["END"] and len(words) == 2 and words[1] in straps and straps[words[1]]:
            lines += ["    PORT", "      LAYER %s ;" % STRAP_LAYER]
            lines += ["        RECT %.3f %.3f %.3f %.3f ;" % rect for rect in straps[words[1]]]
            lines.append("    END")
        lines.append(line)
    return "\n".join(lines) + "\n"


def obstructions(lef_text, name):
    found = 0
    layer = None
    inside = False
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and layer == name and words[:1] == ["RECT"]:
            found += 1
    return found


def cut(rect, bands):
    # Split one rectangle into the pieces that lie between the bands
    x1, y1, x2, y2 = rect
    pieces = []
    bottom = y1
    for low, high in bands:
        if high <= bottom or low >= y2:
            continue
        if low > bottom:
            pieces.append((x1, bottom, x2, low))
        bottom = max(bottom, high)
    if bottom < y2:
        pieces.append((x1, bottom, x2, y2))
    return pieces


def open_bands(lef_text, bands):
    lines = []
    layer = None
    inside = False
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and layer == LAYER and words[:1] == ["RECT"]:
            rect = tuple(float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            for piece in cut(rect, bands):
                lines.append(indent + "RECT %.3f %.3f %.3f %.3f ;" % piece)
            continue
        lines.append(line)
    return "\n".join(lines) + "\n"


def overlaps(lef_text, bands):
    found = 0
    layer = None
    inside = False
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and layer == LAYER and words[:1] == ["RECT"]:
            y1, y2 = float(words[2]), float(words[4])
            found += sum(1 for low, high in bands if min(y1, y2) < high - 1e-6 and max(y1, y2) > low + 1e-6)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bands", type=int, default=24, help="bands the floorplan reserves")
    arguments = parser.parse_args()

    bands = read_bands(arguments.layout)
    if len(bands) != arguments.bands:
        print(f"abstract bands: {len(bands)} M6 bands in {arguments.layout}, expected {arguments.bands} FAIL")
        return 1
    text = open_bands(open(arguments.lef).read(), bands)
    left = overlaps(text, bands)
    straps = read_straps(arguments.layout)
    text = add_straps(text, straps)
    closed = obstructions(text, STRAP_LAYER)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    verdict = "FAIL" if left else "pass"
    print(f"abstract bands: {len(bands)} M6 bands opened in {arguments.out}, {left} obstructions left in them {verdict}")
    missing = [net for net in SUPPLIES if not straps[net]]
    verdict = "FAIL" if missing or closed else "pass"
    counts = ", ".join(f"{net} {len(straps[net])}" for net in SUPPLIES)
    print(f"abstract straps: {STRAP_LAYER} straps as supply pins ({counts}), "
          f"{closed} {STRAP_LAYER} obstructions left {verdict}")
    return 1 if left or missing or closed else 0


if __name__ == "__main__":
    sys.exit(main())
