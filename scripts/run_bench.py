#!/usr/bin/env python3
# ======================================================================
# run_bench.py : bench runs with the bound checkers
# ======================================================================
"""Run every bench run of design.json once in the simulator, with the
checker modules of tb/checkers bound into the design, and keep one log per
run, ended by a line with the simulator's exit status or time-out. Print
each run's verdict and exit 1 if any run failed, other than a run listed
as a known miss. The checks that read the logs judge every run again from
its log."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bench_verdict  # noqa: E402
import sim_files  # noqa: E402

ROOT = sim_files.ROOT
CHECKERS = [
    "tb/checkers/rqp_sram_enable_checker.sv",
    "tb/checkers/rqp_scale_loop_monitor.sv",
    "tb/checkers/rqp_checkers_bind.sv",
]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command taking FILE_LIST TOP [+PLUSARG ..]")
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", nargs="*", default=[], help="names of the runs to keep, default all")
    parser.add_argument("--patch", action="append", default=[], help="patch applied to a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    bench_verdict.add_listed_option(parser)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()

    spec = json.load(open(ROOT / arguments.design))
    files = sim_files.file_list(out, arguments.design, bench=True, extra=CHECKERS, patches=arguments.patch)
    period = spec["clocks"][0]["period_ns"]
    runs = spec["bench"]["plusargs"]
    if arguments.runs:
        runs = [plusargs for plusargs in runs if run_name(plusargs) in arguments.runs]
    if not runs:
        print(f"bench runs: none of {' '.join(arguments.runs)} in {arguments.design} FAIL")
        return 1

    # An empty log stands for every run until it ends, so a runner that
    # stops early leaves failed runs behind rather than fewer runs.
    logs = [out / f"{re.sub(r'[^A-Za-z0-9=,_-]', '_', run_name(plusargs))}.log" for plusargs in runs]
    for log in logs:
        log.write_text("")

    print(f"bench runs of {arguments.design} with {files}")
    judged = []
    for plusargs, log in zip(runs, logs):
        command = [str(ROOT / arguments.simulator), str(files), spec["bench"]["top"],
                   *plusargs.split(), f"+period_ns={period}"]
        start = time.time()
        with open(log, "w") as stream:
            try:
                code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout).returncode
                end = bench_verdict.end_line(code)
            except subprocess.TimeoutExpired:
                end = bench_verdict.end_line(None, arguments.timeout)
        text = log.read_text(errors="replace")
        if text and not text.endswith("\n"):
            end = "\n" + end
        with open(log, "a") as stream:
            stream.write(end)
        reasons = bench_verdict.faults(text + end)
        judged.append((log, reasons))
        verdict = bench_verdict.run_verdict(reasons, log.stem in arguments.listed_miss)
        print(f"  {run_name(plusargs):24s} {verdict}, {time.time() - start:.1f} s, {log}")

    runs = bench_verdict.Runs(judged, arguments.listed_miss)
    passed = sum(1 for _, reasons in runs.counted if not reasons)
    summary, good = runs.summary()
    print(f"bench runs: {passed} of {len(runs.counted)} runs pass{summary}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
