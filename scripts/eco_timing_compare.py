#!/usr/bin/env python3
# ======================================================================
# eco_timing_compare.py : flow's final timing against the sign-off run
# ======================================================================
"""Print the worst setup and hold path of every mode and corner as the
flow's final report gives it (REPORTS/6_final_timing.txt) beside the
sign-off run's (report.json of its slack check), and fail where the
endpoints differ or the slacks lie further apart than the tolerance.
Sign-off's worst is the lesser of its register and output items."""

import argparse
import json
import pathlib
import re
import sys

SUMMARY_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(setup|hold)\s+(-?[0-9.]+)\s+ps\s+(\S+)\s*$")
ITEM_NAME = re.compile(r"^(?:output_)?(setup|hold)/([^/]+)/([^/]+)$")
ITEM_TEXT = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least [^)]*\), (.+) to (\S+)$")


def bare(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def flow_paths(path):
    """{(mode, CORNER, side): (slack ps, endpoint)} of the flow's summary."""
    found = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = SUMMARY_LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        mode, corner, side, slack, endpoint = match.groups()
        found[(mode, corner.upper(), side)] = (float(slack), bare(endpoint))
    if not found:
        raise ValueError(f"{path}: no path")
    return found


def signoff_paths(path):
    """{(mode, CORNER, side): (slack ps, endpoint)} of the sign-off run's slack items."""
    report = json.loads(pathlib.Path(path).read_text())
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise ValueError(f"{path}: no slack check")
    found = {}
    for item in items:
        name = ITEM_NAME.match(item.get("name", ""))
        if not name:
            continue
        side, mode, corner = name.groups()
        text = ITEM_TEXT.match(item.get("text", ""))
        if not text:
            raise ValueError(f"{path}: {item['name']}: unparsed text: {item.get('text')}")
        slack = float(text.group(1)) * 1000.0
        key = (mode, corner.upper(), side)
        if key not in found or slack < found[key][0]:
            found[key] = (slack, bare(text.group(3)))
    if not found:
        raise ValueError(f"{path}: no setup or hold item")
    return found


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
def compare(flow, signoff, corners, tolerance):
    """Table rows and the number of rows that disagree."""
    rows = []
    failed = 0
    modes = sorted({key[0] for key in signoff}, key=lambda mode: (mode != "func", mode))
    for mode in modes:
        for corner in corners:
            for side in ("setup", "hold"):
                key = (mode, corner, side)
                ours = flow.get(key)
                theirs = signoff.get(key)
                if ours is None or theirs is None:
                    verdict = "missing in " + ("the flow" if ours is None else "sign-off")
                    difference = None
                else:
                    difference = round(ours[0] - theirs[0], 1) + 0.0
                    if ours[1] != theirs[1]:
                        verdict = "endpoint differs"
                    elif abs(difference) > tolerance:
                        verdict = "slack differs"
                    else:
                        verdict = "agrees"
                failed += verdict != "agrees"
                rows.append((mode, corner, side, ours, theirs, difference, verdict))
    return rows, failed


def print_table(rows):
    def slack(pair):
        return "-" if pair is None else f"{pair[0]:+.1f}"

    def endpoint(pair):
        return "-" if pair is None else pair[1]

    header = ("Mode", "Corner", "Check", "Flow endpoint", "Flow", "Sign-off endpoint", "Sign-off", "Diff", "Verdict")
    lines = [(mode, corner, side, endpoint(ours), slack(ours), endpoint(theirs), slack(theirs),
              "-" if difference is None else f"{difference:+.1f}", verdict)
             for mode, corner, side, ours, theirs, difference, verdict in rows]
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=pathlib.Path,
                        help="the flow's final timing summary, 6_final_timing.txt")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="report.json of the sign-off run")
    parser.add_argument("--corner", action="append", default=[], help="corner to compare (default SS and FF)")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest slack difference in ps (3)")
    args = parser.parse_args()

    corners = [corner.upper() for corner in args.corner] or ["SS", "FF"]
    try:
        flow = flow_paths(args.flow)
        signoff = signoff_paths(args.signoff)
    except (OSError, ValueError) as error:
        print(f"eco timing comparison FAIL ({error})")
        return 1
    rows, failed = compare(flow, signoff, corners, args.tolerance)
    print_table(rows)
    verdict = "FAIL" if failed else "PASS"
    print(f"eco timing comparison: {len(rows) - failed} of {len(rows)} paths agree "
          f"within {args.tolerance:g} ps and on the endpoint {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
