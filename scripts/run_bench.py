#!/usr/bin/env python3
# ======================================================================
# run_bench.py : bench runs with the bound checkers
# ======================================================================
"""Run every bench run of design.json once in the simulator, with the
checker modules of tb/checkers bound into the design, and keep one log per
run. The checks themselves read the logs."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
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
        print(f"bench runs: none of {' '.join(arguments.runs)} in {arguments.design}")
        return 1

    print(f"bench runs of {arguments.design} with {files}")
    for plusargs in runs:
        name = run_name(plusargs)
        log = out / f"{re.sub(r'[^A-Za-z0-9=,_-]', '_', name)}.log"
        command = [str(ROOT / arguments.simulator), str(files), spec["bench"]["top"],
                   *plusargs.split(), f"+period_ns={period}"]
        start = time.time()
        with open(log, "w") as stream:
            try:
                code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        text = log.read_text(errors="replace")
        passed = re.search(r"^BENCH PASS\s*$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
        verdict = "BENCH PASS" if passed else "no BENCH PASS"
        errors = len(re.findall(r"^(?:ERROR|%Error|Error)", text, re.M))
        print(f"  {name:24s} {verdict:14s} exit {code}, {errors} error lines, {time.time() - start:.1f} s, {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
