#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_liberty.py  Liberty of the spare islands' logic cells
# ----------------------------------------------------------------------
"""Writes one Liberty library that holds only the given cells.

A patch is mapped onto this library, so that every gate of it has a
spare of its kind. The header and templates come from the first
library that holds a cell; the cell groups are copied as they stand.
"""

import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth, index = 0, start
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    header, groups = None, {}
    for path in args.libs:
        text = read(path)
        first = None
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            if first is None:
                first = match.start()
            name = match.group(1)
            if name in args.cell and name not in groups:
                groups[name] = text[match.start():group_end(text, match.end() - 1)]
                if header is None:
                    header = text[:first]
    missing = sorted(set(args.cell) - set(groups))
    if missing:
        sys.exit(f"spare_liberty: no Liberty for {', '.join(missing)}")
    header = re.sub(r"library\s*\(\s*[^)]*\)", "library (spare_cells)", header, count=1)
    with open(args.out, "w") as handle:
        handle.write(header)
        for name in args.cell:
            handle.write(groups[name] + "\n")
        handle.write("\n}\n")
    print(f"spare_liberty: {len(groups)} cells in {args.out}")


if __name__ == "__main__":
    main()
