#!/usr/bin/env python3
# ======================================================================
# check_abstract_outline.py : abstract shapes held inside the outline
# ======================================================================

import argparse
import pathlib
import sys
from decimal import Decimal, InvalidOperation


def numbers(words):
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        return None


def shape_points(words):
    """Corner or vertex coordinates of a RECT or POLYGON statement, or None."""
    if words[-1:] != [";"]:
        return None
    body = words[1:-1]
    if body[:1] == ["MASK"]:
        body = body[2:]
    values = numbers(body)
    if values is None:
        return None
    if words[0] == "RECT" and len(values) != 4:
        return None
    if words[0] == "POLYGON" and (len(values) < 6 or len(values) % 2):
        return None
    return list(zip(values[0::2], values[1::2]))


class Macro:
    def __init__(self, name, line_number):
        self.name = name
        self.line_number = line_number
        self.size = None
        self.origin_moved = False
        self.shapes = []


def read_lef(path):
    """Macros with their shapes, and the lines that could not be read."""
    macros = []
    faults = []
    macro = None
    owner = None
    layer = None
    pending = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()

        # Polygons may run over several lines
        if pending is not None:
            pending[1].extend(words)
            if ";" not in words:
                continue
            words = pending[1]
            line_number = pending[0]
            pending = None
        elif words[:1] == ["POLYGON"] and ";" not in words:
            pending = (line_number, words)
            continue
        if not words:
            continue
        first = words[0]

        if macro is None:
            if first == "MACRO" and len(words) == 2:
                macro = Macro(words[1], line_number)
                macros.append(macro)
            continue
        if first == "END" and words[1:] == [macro.name]:
            macro = None
            continue

        if first == "SIZE":
            if len(words) == 5 and words[2] == "BY" and words[4] == ";" and numbers(words[1:4:2]):
                macro.size = tuple(numbers(words[1:4:2]))
            else:
                faults.append(f"line {line_number}: cannot read: {line.strip()}")
        elif first == "ORIGIN":
            values = numbers(words[1:3])
            if values is None or len(values) != 2:
                faults.append(f"line {line_number}: cannot read: {line.strip()}")
            elif any(values):
                macro.origin_moved = True
        elif first == "PIN" and len(words) == 2:
            owner = "PIN " + words[1]
            layer = None
        elif first == "OBS":
            owner = "OBS"
            layer = None
        elif first == "END" and owner is not None and (owner == "OBS" and len(words) == 1
                                                       or words[1:] == owner.split()[1:]):
            owner = None
        elif first == "LAYER" and owner is not None:
            layer = words[1] if len(words) > 1 else "?"
        elif first in ("RECT", "POLYGON") and owner is not None:
            points = shape_points(words)
            if points is None:
                faults.append(f"line {line_number}: cannot read: {line.strip()}")
            else:
                macro.shapes.append((line_number, owner, layer, points))
        elif first == "VIA" and owner is not None:
            faults.append(f"line {line_number}: a via's extent is not known here: {line.strip()}")

    if pending is not None:
        faults.append(f"line {pending[0]}: polygon without an end")
    if macro is not None:
        faults.append(f"macro {macro.name} from line {macro.line_number} has no END")
    return macros, faults


def overhang(points, width, height):
    """Distance by which a shape passes each side of the outline."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    sides = {"west": -min(xs), "south": -min(ys), "east": max(xs) - width, "north": max(ys) - height}
    return {side: distance for side, distance in sides.items() if distance > 0}


def microns(value):
    return f"{value.normalize():f}"


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape of a LEF macro outside its outline.")
    parser.add_argument("lef", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failed = False
    for path in args.lef:
        try:
            macros, faults = read_lef(path)
        except (OSError, UnicodeDecodeError) as error:
            print(f"abstract outline: {path}: cannot read ({error}) FAIL")
            failed = True
            continue
        if not macros:
            faults.append("no macro")

        for macro in macros:
            if macro.size is None:
                faults.append(f"macro {macro.name} has no SIZE")
                continue
            if macro.origin_moved:
                faults.append(f"macro {macro.name} has an ORIGIN other than 0 0")
                continue
            width, height = macro.size
            outside = []
            farthest = Decimal(0)
            for line_number, owner, layer, points in macro.shapes:
                sides = overhang(points, width, height)
                if sides:
                    passed = ", ".join(f"{side} by {microns(distance)} um" for side, distance in sides.items())
                    outside.append(f"line {line_number}: {owner} {layer} passes the outline {passed}")
                    farthest = max(farthest, *sides.values())
            for text in outside:
                print(f"abstract outline: {macro.name} {text} FAIL")
            print(f"abstract outline: {path} macro {macro.name} outline 0 0 {microns(width)} {microns(height)}, "
                  f"{len(macro.shapes)} shapes, {len(outside)} outside, farthest {microns(farthest)} um "
                  + ("FAIL" if outside else "PASS"))
            failed |= bool(outside)

        for fault in faults:
            print(f"abstract outline: {path}: {fault} FAIL")
        failed |= bool(faults)

    print("abstract outline " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
