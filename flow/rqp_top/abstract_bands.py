#!/usr/bin/env python3
# ======================================================================
# abstract_bands.py : open the reserved M6 bands in the top abstract
# ======================================================================
"""Cut the reserved M6 bands, read as the M6 routing blockages of the top's
final DEF, out of every M6 obstruction of the top's abstract, so that the
engine can route its operand buses across the block. Exit 1 if a band is
missing or an M6 obstruction still meets a band."""

import argparse
import re
import sys

LAYER = "M6"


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
    with open(arguments.out, "w") as handle:
        handle.write(text)
    verdict = "FAIL" if left else "pass"
    print(f"abstract bands: {len(bands)} M6 bands opened in {arguments.out}, {left} obstructions left in them {verdict}")
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())
