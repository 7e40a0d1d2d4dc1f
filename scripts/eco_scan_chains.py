#!/usr/bin/env python3
# ======================================================================
# eco_scan_chains.py : chain report of the metal-only change
# ======================================================================
"""Write the chain report of the changed top from the base's report and
the placement of the change. Each scan link of the placement is found by
tracing the base's final netlist, where its two flops must be neighbours
on one chain and on the link's clock. The new flops then lengthen that
chain, and its last flop changes only where a link ends a chain."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_description  # noqa: E402

ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s*$")


def read_report(path):
    """{port: [flops, lockups, last]} in the stitch's own spelling."""
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = ROW.match(line)
        if match:
            rows[int(match.group(1))] = [int(match.group(2)), int(match.group(3)), match.group(4)]
    return rows


def plain(name):
    return scan_description.net_name(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-netlist", required=True, type=pathlib.Path, help="final netlist of the base")
    parser.add_argument("--base-report", required=True, type=pathlib.Path, help="chain report of the base")
    parser.add_argument("--place", required=True, type=pathlib.Path, help="placement of the change (place.json)")
    parser.add_argument("--top", default="rqp_top")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        rows = read_report(args.base_report)
        place = json.loads(args.place.read_text())
        modules = scan_description.read_netlists([args.base_netlist])
        scan_description.index_connections(modules)
        for module in modules.values():
            scan_description.shift_constants(module, "scan_en")
        top = modules[args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"eco scan chains: cannot read the inputs ({error}) FAIL")
        return 1
    if not rows:
        print(f"eco scan chains: no chain in {args.base_report} FAIL")
        return 1

    # A change without new flops leaves every chain as it was. Its chains
    # may pass through an earlier change's scan muxes, which the trace
    # below does not follow, so the start's report is kept as it stands.
    if not place.get("scan"):
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(args.base_report.read_text())
        print(f"eco scan chains: no new flop, {len(rows)} chains of {args.base_report} kept, {args.out} pass")
        return 0

    # Base chains of the report, traced
    faults = []
    chains = {}
    for port, (flops, _, last) in sorted(rows.items()):
        try:
            chain, _ = scan_description.trace(top, f"scan_in[{port}]", modules, "scan_out")
        except ValueError as error:
            faults.append(f"base chain {port} cannot be traced: {error}")
            continue
        elements = [(name, clock) for kind, name, clock in chain.elements if kind == "flop"]
        end = elements[-1][0] if elements else "its scan-in port"
        if len(elements) != flops or end.split("/")[-1] != plain(last):
            faults.append(f"base chain {port} traces to {len(elements)} flops ending at {end}, "
                          f"the report gives {flops} ending at {plain(last)}")
        chains[port] = elements

    # Links of the change
    spare_of = {entry["object"][2:]: entry["spare"] for entry in place.get("spares", [])
                if entry["object"].startswith("r:")}
    for clock, link in sorted(place.get("scan", {}).items()):
        before, after = plain(link["from"]), plain(link["to"]) if link.get("to") else None
        order = [spare_of.get(name) for name in link["order"]]
        if None in order or not order:
            faults.append(f"{clock} link: a flop of {link['order']} has no spare in {args.place}")
            continue
        found = []
        for port, elements in chains.items():
            names = [name for name, _ in elements]
            if before not in names:
                continue
            position = names.index(before)
            following = names[position + 1] if position + 1 < len(names) else None
            if following == after:
                found.append((port, position))
        if len(found) != 1:
            faults.append(f"{clock} link: {before} is followed by {after or 'the scan-out port'} "
                          f"on {len(found)} base chains, not one")
            continue
        port, position = found[0]
        clocks = {chains[port][position][1]} | ({chains[port][position + 1][1]} if after else set())
        if clocks != {clock}:
            faults.append(f"{clock} link: chain {port} runs on {' and '.join(sorted(clocks))} there, "
                          "so the new flops would need a lockup latch")
            continue
        rows[port][0] += len(order)
        if after is None:
            rows[port][2] = order[-1]
        print(f"eco scan chains: {clock} link {before} -> {' '.join(order)} -> {after or 'scan-out'} "
              f"lies on chain {port}, now {rows[port][0]} flops")

    for fault in faults:
        print(f"eco scan chains: {fault} FAIL")
    if faults:
        return 1

    # Report in the stitch's layout
    lines = [f"{'port':<6} {'flops':>6} {'lockups':>8}  last"]
    lines += [f"{port:<6d} {flops:6d} {lockups:8d}  {last}" for port, (flops, lockups, last) in sorted(rows.items())]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"eco scan chains: {len(rows)} chains, {sum(row[0] for row in rows.values())} flops, {args.out} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
