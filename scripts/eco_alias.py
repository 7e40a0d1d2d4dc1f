#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_alias.py  Register names of spare flops in a changed netlist
# ----------------------------------------------------------------------
"""Writes a copy of a changed layout's netlist in which every spare flop
that an earlier revision put to use carries the name of the register it
holds, as its placement report gives it.

The next revision's cone search then finds those registers by name, as it
finds the base's own. The alias file maps each such name back to the spare
instance of the database. A spare flop in use keeps its SI and SE in its
scan chain, and a netlist in which either is open or tied fails.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the changed layout")
    parser.add_argument("--place", action="append", default=[], help="placement report of a revision")
    parser.add_argument("--out", required=True, help="netlist with the register names")
    parser.add_argument("--alias", required=True, help="JSON: register name -> spare instance")
    args = parser.parse_args()

    alias = {}
    for path in args.place:
        with open(path) as handle:
            for entry in json.load(handle)["spares"]:
                if entry["object"].startswith("r:"):
                    alias[entry["object"][2:]] = entry["spare"]

    with open(args.netlist) as handle:
        text = handle.read()
    for register, spare in sorted(alias.items()):
        pattern = re.compile(r"(?<=\s)" + re.escape(spare) + r"(?=\s*\()")
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit(f"eco_alias: spare {spare} found {len(found)} times in {args.netlist}")
        statement = text[found[0].end():text.index(";", found[0].end())]
        for pin in ("SI", "SE"):
            net = re.search(r"\." + pin + r"\s*\(\s*([^()\s]*)\s*\)", statement)
            if not net or not net.group(1) or re.match(r"^\d+'b|^spare_i\d+_(one|zero)$", net.group(1)):
                sys.exit(f"eco_alias: spare flop {spare} has left its scan chain ({pin} open or tied)")
        text = pattern.sub(lambda match: "\\" + register + " ", text)

    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.alias, "w") as handle:
        json.dump(alias, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"eco_alias: {len(alias)} spare flops named as their registers")


if __name__ == "__main__":
    main()
