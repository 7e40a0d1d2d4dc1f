#!/usr/bin/env python3
# ======================================================================
# sram_enable_check.py : SRAM enables without an access
# ======================================================================
"""Read the logs of the bench runs made with the SRAM enable checker bound
into every SRAM wrapper, print the enabled cycles and the cycles enabled
without a functional or test request, and exit 1 on any such cycle, on a
run whose checkers did not report, or on a run that failed. A failed run
listed as a known miss is left out of the figures."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bench_verdict  # noqa: E402

REPORT = re.compile(r"^SRAM_ENABLE (\S+) enabled (\d+) unrequested (\d+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the bench runs")
    parser.add_argument("--macros", type=int, default=18, help="SRAM wrappers in the design")
    bench_verdict.add_listed_option(parser)
    arguments = parser.parse_args()

    texts = {}
    judged = []
    for log in arguments.logs:
        texts[log], reasons = bench_verdict.read(log)
        judged.append((log, reasons))
    runs = bench_verdict.Runs(judged, arguments.listed_miss)

    faults = 0
    total_enabled = 0
    total_unrequested = 0
    for log, reasons in judged:
        reports = REPORT.findall(texts[log])
        enabled = sum(int(count) for _, count, _ in reports)
        unrequested = sum(int(count) for _, _, count in reports)
        if runs.left_out(log):
            print(f"sram enable: {log}: {enabled} enabled cycles, {unrequested} without a request, "
                  f"run failed ({', '.join(reasons)}), listed miss, left out")
            continue
        total_enabled += enabled
        total_unrequested += unrequested
        verdict = "pass"
        if reasons:
            verdict = f"FAIL, run failed ({', '.join(reasons)})"
            faults += 1
        elif len(reports) != arguments.macros:
            verdict = f"FAIL, {len(reports)} of {arguments.macros} wrappers reported"
            faults += 1
        elif unrequested:
            verdict = "FAIL"
            faults += 1
        print(f"sram enable: {log}: {enabled} enabled cycles, {unrequested} without a request, {verdict}")
        for path, _, count in reports:
            if int(count):
                print(f"  {path.rsplit('.', 1)[0]}: {count} cycles enabled without a request")

    # A failed run fails the check even where its own counts are clean.
    summary, good = runs.summary(faults or total_unrequested)
    print(f"sram enable check: {total_unrequested} of {total_enabled} enabled cycles without a request "
          f"over {len(runs.counted)} runs (limit 0){summary}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
