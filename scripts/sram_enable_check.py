#!/usr/bin/env python3
# ======================================================================
# sram_enable_check.py : SRAM enables without an access
# ======================================================================
"""Read the logs of the bench runs made with the SRAM enable checker bound
into every SRAM wrapper, print the enabled cycles and the cycles enabled
without a functional or test request, and exit 1 on any such cycle or on a
run whose checkers did not report."""

import argparse
import pathlib
import re
import sys

REPORT = re.compile(r"^SRAM_ENABLE (\S+) enabled (\d+) unrequested (\d+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the bench runs")
    parser.add_argument("--macros", type=int, default=18, help="SRAM wrappers in the design")
    arguments = parser.parse_args()

    faults = 0
    total_enabled = 0
    total_unrequested = 0
    for log in arguments.logs:
        reports = REPORT.findall(pathlib.Path(log).read_text(errors="replace"))
        enabled = sum(int(count) for _, count, _ in reports)
        unrequested = sum(int(count) for _, _, count in reports)
        total_enabled += enabled
        total_unrequested += unrequested
        verdict = "pass"
        if len(reports) != arguments.macros:
            verdict = f"FAIL, {len(reports)} of {arguments.macros} wrappers reported"
            faults += 1
        elif unrequested:
            verdict = "FAIL"
            faults += 1
        print(f"sram enable: {log}: {enabled} enabled cycles, {unrequested} without a request, {verdict}")
        for path, _, count in reports:
            if int(count):
                print(f"  {path.rsplit('.', 1)[0]}: {count} cycles enabled without a request")

    verdict = "FAIL" if faults else "pass"
    print(f"sram enable check: {total_unrequested} of {total_enabled} enabled cycles without a request "
          f"over {len(arguments.logs)} runs (limit 0) {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
