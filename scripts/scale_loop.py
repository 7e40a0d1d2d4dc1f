#!/usr/bin/env python3
# ======================================================================
# scale_loop.py : scale loop length over the bench runs
# ======================================================================
"""Read the logs of the bench runs made with the scale loop monitor bound
into the top, print the longest loop in cycles from the last partition's
max_valid to recip_valid registered in all four partitions, and exit 1 above
the limit or when no token was measured."""

import argparse
import pathlib
import re
import sys

REPORT = re.compile(r"^SCALE_LOOP (\S+) tokens (\d+) longest (\d+) shortest (\d+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the bench runs")
    parser.add_argument("--limit", type=int, default=9, help="most cycles")
    arguments = parser.parse_args()

    faults = 0
    tokens = 0
    longest = 0
    for log in arguments.logs:
        reports = REPORT.findall(pathlib.Path(log).read_text(errors="replace"))
        if len(reports) != 1:
            print(f"scale loop: {log}: {len(reports)} monitor reports, expected 1, FAIL")
            faults += 1
            continue
        _, count, high, low = reports[0]
        count, high, low = int(count), int(high), int(low)
        tokens += count
        if count:
            longest = max(longest, high)
            print(f"scale loop: {log}: {count} tokens, {low} to {high} cycles")
        else:
            print(f"scale loop: {log}: no token")

    if tokens == 0:
        faults += 1
    verdict = "FAIL" if faults or longest > arguments.limit else "pass"
    print(f"scale loop check: longest {longest} cycles over {tokens} tokens in {len(arguments.logs)} runs "
          f"(limit {arguments.limit}) {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
