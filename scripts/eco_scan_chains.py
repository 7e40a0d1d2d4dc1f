#!/usr/bin/env python3
# ======================================================================
# eco_scan_chains.py : chain report of the metal-only change
# ======================================================================
"""Write the chain report of the changed top from the start's report and
the placement of the change. Every spare flop is a scan flop in a chain,
and a change that puts one to use keeps its SI and SE, so the chains keep
their flops, lengths and last flops. Each spare flop that the placement
uses is found by tracing the start's netlist. It must lie on exactly one
chain, end none, and have neighbours on the clock that the change gives
it, since a flop of another clock would need a lockup latch."""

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
    parser.add_argument("--base-netlist", required=True, type=pathlib.Path, help="final netlist of the start")
    parser.add_argument("--base-report", required=True, type=pathlib.Path, help="chain report of the start")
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

    # Chains of the start, traced
    faults = []
    chains = {}
    for port, (flops, _, last) in sorted(rows.items()):
        try:
            chain, _ = scan_description.trace(top, f"scan_in[{port}]", modules, "scan_out")
        except ValueError as error:
            faults.append(f"start chain {port} cannot be traced: {error}")
            continue
        elements = [(kind, name, clock) for kind, name, clock in chain.elements]
        names = [name for kind, name, _ in elements if kind == "flop"]
        end = names[-1] if names else "its scan-in port"
        if len(names) != flops or end.split("/")[-1] != plain(last):
            faults.append(f"start chain {port} traces to {len(names)} flops ending at {end}, "
                          f"the report gives {flops} ending at {plain(last)}")
        chains[port] = elements

    # Spare flops of the change
    domains = place.get("domains", {})
    used = 0
    for entry in place.get("spares", []):
        if not entry["object"].startswith("r:"):
            continue
        register, spare = entry["object"][2:], entry["spare"]
        clock = domains.get(register)
        found = [(port, position) for port, elements in chains.items()
                 for position, (kind, name, _) in enumerate(elements) if kind == "flop" and name == spare]
        if len(found) != 1:
            faults.append(f"spare flop {spare} for {register} lies on {len(found)} chains, not one")
            continue
        port, position = found[0]
        elements = chains[port]
        if position == len(elements) - 1:
            faults.append(f"spare flop {spare} ends chain {port}")
            continue
        neighbours = [elements[index] for index in (position - 1, position + 1) if 0 <= index < len(elements)]
        clocks = {neighbour_clock for _, _, neighbour_clock in neighbours}
        if any(kind == "lockup" for kind, _, _ in neighbours) or clock is None or clocks != {clock}:
            faults.append(f"spare flop {spare} for {register} on {clock} lies between elements on "
                          f"{' and '.join(sorted(clocks))} in chain {port}, so it would need a lockup latch")
            continue
        used += 1
        print(f"eco scan chains: {register} on spare flop {spare} keeps its place {position + 1} "
              f"of chain {port}")

    for fault in faults:
        print(f"eco scan chains: {fault} FAIL")
    if faults:
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(args.base_report.read_text())
    print(f"eco scan chains: {len(rows)} chains of {args.base_report} kept with {used} spare flops in use, "
          f"{args.out} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
