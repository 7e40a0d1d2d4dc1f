#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_layer_xor.py  Mask layers that differ between two GDS files
# ----------------------------------------------------------------------
"""Flattens the top cell of each GDS, takes the XOR of every layer and
datatype, and lists each with its shape counts and the area of the
difference. A hand-off note for the mask shop: a layer without
difference keeps its mask. With --unchanged, the run fails when a named
layer (its drawing datatype, by the layer properties' name) differs or
is missing.
"""

import argparse
import re
import sys

import klayout.db as kdb

def layer_names(path):
    """Layer and datatype to the name that the kit's layer properties give."""
    names = {}
    if path:
        with open(path) as handle:
            for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", handle.read()):
                names[(int(match.group(1)), int(match.group(2)))] = " ".join(match.group(3).split())
    return names


def deep_regions(path, store):
    """Every layer of the top cell as a hierarchical region, so that the
    cells that both files share are compared once."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = kdb.Region(top.begin_shapes_rec(index), store)
    return layout, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyp", help="the kit's layer properties, for names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--unchanged", action="append", default=[],
                        help="layer name, such as M1, whose drawing must not differ")
    args = parser.parse_args()

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    base_layout, base = deep_regions(args.base, store)
    changed_layout, changed = deep_regions(args.changed, store)
    base_dbu, changed_dbu = base_layout.dbu, changed_layout.dbu
    if abs(base_dbu - changed_dbu) > 1e-12:
        sys.exit("gds_layer_xor: the two files have different database units")
    names = layer_names(args.lyp)
    rows, differing = [], []
    for key in sorted(set(base) | set(changed)):
        before = base.get(key, kdb.Region())
        after = changed.get(key, kdb.Region())
        difference = (before ^ after).merged()
        area = difference.area() * base_dbu * base_dbu
        name = names.get(key, "")
        rows.append((key, name, before.count(), after.count(), difference.count(), area))
        if not difference.is_empty():
            differing.append(f"{key[0]}/{key[1]} {name}".strip())
    with open(args.out, "w") as handle:
        handle.write(f"{'layer':<8} {'name':<22} {'base':>9} {'changed':>9} {'xor':>7} {'xor um2':>10}\n")
        for (layer, datatype), name, count_before, count_after, count_xor, area in rows:
            handle.write(f"{layer:>3}/{datatype:<4} {name:<22} {count_before:>9} {count_after:>9} "
                         f"{count_xor:>7} {area:>10.3f}\n")
        handle.write(f"layers that differ: {', '.join(differing) if differing else 'none'}\n")
    print(f"gds_layer_xor: {len(differing)} of {len(rows)} layers differ: {', '.join(differing)}")

    # Layers that must keep their masks
    faults = []
    for wanted in args.unchanged:
        keys = [key for key, name, *_ in rows if name == f"{wanted} drawing"]
        if not keys:
            faults.append(f"{wanted}: no drawing layer of that name")
        for key in keys:
            if f"{key[0]}/{key[1]} {wanted} drawing" in differing:
                faults.append(f"{wanted} ({key[0]}/{key[1]}) differs")
    for fault in faults:
        print(f"gds_layer_xor: {fault} FAIL")
    if args.unchanged and not faults:
        print(f"gds_layer_xor: {', '.join(args.unchanged)} unchanged, pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
