#!/usr/bin/env python3
# ======================================================================
# reset_x_check.py : unknown control outputs of the top after reset
# ======================================================================
"""Simulate the top RTL in four states from its minimum reset, with a few
register accesses, and print for every control output (each ready and
valid, out_last, pready, pslverr, scan_out) how many samples after reset
were unknown. Exit 1 if any was, or if the simulation did not report."""

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sim_files  # noqa: E402

ROOT = sim_files.ROOT
BENCH = "tb/checkers/rqp_reset_x_tb.sv"
OUTPUTS = ["act_ready", "coef_ready", "out_valid", "out_last", "scale_valid", "pready", "pslverr", "scan_out"]
REPORT = re.compile(r"^RESET_X (\w+) unknown (\d+) of (\d+)(?: first ([\d.]+) ns)?", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command taking FILE_LIST TOP [+PLUSARG ..]")
    parser.add_argument("--out", required=True, help="folder of the file list and log")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", action="append", default=[], help="patch applied to a copy of the RTL")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    files = sim_files.file_list(out, arguments.design, extra=[BENCH], patches=arguments.patch)
    log = out / "reset_x.log"
    with open(log, "w") as stream:
        subprocess.run([str(ROOT / arguments.simulator), str(files), "rqp_reset_x_tb"], cwd=ROOT,
                       stdout=stream, stderr=subprocess.STDOUT, timeout=600)

    reports = {name: (int(count), int(samples), first) for name, count, samples, first
               in REPORT.findall(log.read_text(errors="replace"))}
    faults = 0
    for name in OUTPUTS:
        if name not in reports:
            print(f"reset x: {name} not reported")
            faults += 1
            continue
        count, samples, first = reports[name]
        if count:
            faults += 1
            print(f"reset x: {name} unknown in {count} of {samples} samples, first at {first} ns")
        else:
            print(f"reset x: {name} known in all {samples} samples")

    patched = f" patched by {' '.join(arguments.patch)}" if arguments.patch else ""
    verdict = "FAIL" if faults else "pass"
    print(f"reset x check: {faults} of {len(OUTPUTS)} control outputs unknown after reset, "
          f"top RTL of {arguments.design}{patched}, log {log} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
