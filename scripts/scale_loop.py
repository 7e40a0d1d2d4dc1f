#!/usr/bin/env python3
# ======================================================================
# scale_loop.py : scale loop length over the bench runs
# ======================================================================
"""Read the logs of the bench runs made with the scale loop monitor bound
into the top, print the longest loop in cycles from the last partition's
max_valid to recip_valid registered in all four partitions, and exit 1
above the limit, when no token was measured or when a run failed. A failed
run listed as a known miss is left out of the figures."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bench_verdict  # noqa: E402

REPORT = re.compile(r"^SCALE_LOOP (\S+) tokens (\d+) longest (\d+) shortest (\d+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the bench runs")
    parser.add_argument("--limit", type=int, default=9, help="most cycles")
    bench_verdict.add_listed_option(parser)
    arguments = parser.parse_args()

    texts = {}
    judged = []
    for log in arguments.logs:
        texts[log], reasons = bench_verdict.read(log)
        judged.append((log, reasons))
    runs = bench_verdict.Runs(judged, arguments.listed_miss)

    faults = 0
    tokens = 0
    longest = 0
    for log, reasons in judged:
        reports = REPORT.findall(texts[log])
        if runs.left_out(log):
            measured = ", ".join(f"{count} tokens, {low} to {high} cycles" for _, count, high, low in reports)
            print(f"scale loop: {log}: {measured or 'no monitor report'}, "
                  f"run failed ({', '.join(reasons)}), listed miss, left out")
            continue
        failed = f", FAIL, run failed ({', '.join(reasons)})" if reasons else ""
        if reasons:
            faults += 1
        if len(reports) != 1:
            print(f"scale loop: {log}: {len(reports)} monitor reports, expected 1{failed or ', FAIL'}")
            faults += 1
            continue
        _, count, high, low = reports[0]
        count, high, low = int(count), int(high), int(low)
        tokens += count
        if count:
            longest = max(longest, high)
            print(f"scale loop: {log}: {count} tokens, {low} to {high} cycles{failed}")
        else:
            print(f"scale loop: {log}: no token{failed}")

    if tokens == 0:
        faults += 1
    summary, good = runs.summary(faults or longest > arguments.limit)
    print(f"scale loop check: longest {longest} cycles over {tokens} tokens in {len(runs.counted)} runs "
          f"(limit {arguments.limit}){summary}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
