#!/usr/bin/env python3
# ======================================================================
# power_ratios.py : standard-cell power of the three workloads
# ======================================================================
"""Read the sign-off reports of the full-load, quarter-rate and idle power
runs, print each run's standard-cell power and the two ratios to full load,
and exit 1 on a miss or a missing figure."""

import argparse
import json
import pathlib
import re
import sys


def standard_cell_power(path):
    """Return (standard-cell mW, total mW, macro mW, run name) or a reason."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        return f"cannot read {path}: {error}"
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        return f"{path}: power check {power.get('status', 'absent')}"
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if not isinstance(figures.get(name), (int, float))]
    if missing:
        return f"{path}: no figure {' '.join(missing)}"
    run = "?"
    for item in power.get("items", []):
        match = re.search(r"on the run (\S+),", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match.group(1)
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    return total - macros, total, macros, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="report.json of the full-load run")
    parser.add_argument("--quarter", required=True, help="report.json of the quarter-rate run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--blocks", type=int, default=0, help="copies of a hardened block to add to each run")
    parser.add_argument("--block-full", help="report.json of the block's full-load run")
    parser.add_argument("--block-quarter", help="report.json of the block's quarter-rate run")
    parser.add_argument("--block-idle", help="report.json of the block's idle run")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle over full load, percent")
    parser.add_argument("--quarter-limit", type=float, default=40.0, help="quarter rate over full load, percent")
    arguments = parser.parse_args()

    faults = 0
    cells = {}
    for name, path in (("full", arguments.full), ("quarter", arguments.quarter), ("idle", arguments.idle)):
        found = standard_cell_power(path)
        if isinstance(found, str):
            print(f"power ratios: {name:8s} {found} FAIL")
            faults += 1
            continue
        cells[name], total, macros, run = found
        print(f"power ratios: {name:8s} {cells[name]:8.3f} mW standard cells ({total:.3f} mW total, "
              f"{macros:.3f} mW macros), run {run}, {path}")
        if arguments.blocks:
            # A hardened block counts among the macros of its level, so its
            # own standard cells are added from its own run of the workload.
            block_path = getattr(arguments, f"block_{name}")
            block = standard_cell_power(block_path) if block_path else f"no block report for {name}"
            if isinstance(block, str):
                print(f"power ratios: {name:8s} {block} FAIL")
                faults += 1
                del cells[name]
                continue
            cells[name] += arguments.blocks * block[0]
            print(f"power ratios: {name:8s} {cells[name]:8.3f} mW standard cells with {arguments.blocks} blocks "
                  f"of {block[0]:.3f} mW, {block_path}")

    if cells.get("full", 0) <= 0:
        print("power ratios: no standard-cell power at full load FAIL")
        faults += 1
    else:
        for name, limit in (("idle", arguments.idle_limit), ("quarter", arguments.quarter_limit)):
            if name not in cells:
                continue
            ratio = 100 * cells[name] / cells["full"]
            verdict = "pass" if ratio <= limit else "FAIL"
            faults += verdict == "FAIL"
            print(f"power ratios: {name} / full {ratio:.1f}% (limit {limit:g}%) {verdict}")

    verdict = "FAIL" if faults else "pass"
    print(f"power ratio check: {len(cells)} of 3 runs read, {faults} faults {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
