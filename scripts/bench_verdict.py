#!/usr/bin/env python3
# ======================================================================
# bench_verdict.py : verdict of each bench run from its log
# ======================================================================
"""Judge bench runs from their logs, as written by run_bench.py. A run
passes only with a BENCH PASS line, no BENCH FAIL line, no error line and
an end line that records exit status 0. Print one line per run and exit 1
if any run failed, other than a run listed as a known miss."""

import argparse
import pathlib
import re
import sys

END = re.compile(r"^RUN_END (?:exit (-?\d+)|timeout (\d+) s)\s*$", re.M)
PASS = re.compile(r"^BENCH PASS\s*$", re.M)
FAIL = re.compile(r"^BENCH FAIL", re.M)
ERROR = re.compile(r"^(?:ERROR|%Error|Error)", re.M)


def end_line(code, timeout=None):
    """Line that run_bench.py appends once the simulator has stopped."""
    if timeout is not None:
        return f"RUN_END timeout {timeout} s\n"
    return f"RUN_END exit {code}\n"


def run_name(log):
    return pathlib.Path(log).stem


def faults(text):
    """Reasons why the run in this log failed, none when it passed."""
    reasons = []
    ends = END.findall(text)
    if not ends:
        reasons.append("no end of run recorded")
    else:
        code, timeout = ends[-1]
        if timeout:
            reasons.append(f"timed out after {timeout} s")
        elif int(code) != 0:
            reasons.append(f"exit {code}")
    if FAIL.search(text):
        reasons.append("BENCH FAIL")
    elif not PASS.search(text):
        reasons.append("no BENCH PASS")
    errors = len(ERROR.findall(text))
    if errors:
        reasons.append(f"{errors} error lines")
    return reasons


def read(log):
    """Text and fault reasons of one log, a missing log being a failed run."""
    path = pathlib.Path(log)
    if not path.is_file():
        return "", ["log not found"]
    text = path.read_text(errors="replace")
    return text, faults(text)


def failed_runs(judged):
    """Summary of the failed runs among (log, reasons) pairs, or an empty string."""
    failed = [f"{run_name(log)} ({', '.join(reasons)})" for log, reasons in judged if reasons]
    if not failed:
        return ""
    return f"{len(failed)} of {len(judged)} runs failed: {'; '.join(failed)}"


def run_verdict(reasons, missed=False):
    if not reasons:
        return "BENCH PASS"
    return "FAIL, " + ", ".join(reasons) + (", listed miss" if missed else "")


def add_listed_option(parser):
    parser.add_argument("--listed-miss", action="append", default=[], metavar="RUN",
                        help="failing run carried in signoff/pending, left out of the figures (repeatable)")


class Runs:
    """Bench runs judged from their logs, with the failed runs that are
    listed misses set apart from the runs that the figures count."""

    def __init__(self, judged, listed):
        self.listed = list(dict.fromkeys(listed))
        found = {run_name(log): reasons for log, reasons in judged if pathlib.Path(log).is_file()}
        self.missed = [(log, reasons) for log, reasons in judged
                       if reasons and run_name(log) in self.listed and pathlib.Path(log).is_file()]
        self.counted = [(log, reasons) for log, reasons in judged if (log, reasons) not in self.missed]

        # A listing that no longer holds fails, so the row gets removed.
        self.listing = []
        for name in self.listed:
            if name not in found:
                self.listing.append(f"listed miss {name} matches no log")
            elif not found[name]:
                self.listing.append(f"listed miss {name} now passes")

    def left_out(self, log):
        return any(log == missed for missed, _ in self.missed)

    def summary(self, faults=False):
        """Tail of a result line: the failed runs among those counted, the
        listed misses left out, any fault of the listing, and the verdict."""
        parts = []
        failed = failed_runs(self.counted)
        if failed:
            parts.append(failed)
        parts += [f"{run_name(log)} failed ({', '.join(reasons)}), listed miss, left out"
                  for log, reasons in self.missed]
        parts += self.listing
        if faults or failed or self.listing or not self.counted:
            verdict = "FAIL"
        elif self.missed:
            verdict = "pass with listed miss"
        else:
            verdict = "pass"
        tail = ", " + "; ".join(parts) if parts else ""
        return f"{tail} {verdict}", verdict != "FAIL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the bench runs")
    add_listed_option(parser)
    arguments = parser.parse_args()

    judged = [(log, read(log)[1]) for log in arguments.logs]
    runs = Runs(judged, arguments.listed_miss)
    for log, reasons in judged:
        print(f"bench run: {run_name(log):24s} {run_verdict(reasons, runs.left_out(log))}")

    passed = sum(1 for _, reasons in runs.counted if not reasons)
    summary, good = runs.summary()
    print(f"bench runs check: {passed} of {len(runs.counted)} runs pass{summary}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
