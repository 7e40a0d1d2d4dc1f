#!/usr/bin/env python3
# ======================================================================
# mbist_netlist.py : memory test runs on final netlists
# ======================================================================
"""Run the bench's memory test runs with the given netlists in place of
their modules' RTL, and exit 1 unless each run ends with BENCH PASS."""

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
STUCK_MODEL = "tb/models/fakeram_256x128_stuck.sv"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)

# plusargs and SRAM model of each run
RUNS = [
    ("+test=bist", sim_files.SRAM_MODEL),
    ("+test=bist_fault", STUCK_MODEL),
]


def modules_of(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", pathlib.Path(path).read_text(errors="replace"), flags=re.S)
    return set(MODULE.findall(text))


def file_list(path, rtl, netlists, model, cells, bench):
    path.write_text("\n".join([*rtl, str(ROOT / model), str(cells), *netlists, *bench]) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlists, each replacing the RTL of its modules")
    parser.add_argument("--simulator", required=True, help="command taking FILE_LIST TOP [+PLUSARG ..]")
    parser.add_argument("--out", required=True, help="folder of the file lists and logs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--stuck-model", action="store_true",
                        help="give every run the stuck SRAM model, so the bist run must fail")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a run may take")
    arguments = parser.parse_args()

    absent = [path for path in arguments.netlists if not pathlib.Path(path).is_file()]
    if absent:
        print(f"memory test on netlists: {' '.join(absent)} not found FAIL")
        return 1
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()

    # netlist modules replace their RTL
    netlists = [str(pathlib.Path(path).resolve()) for path in arguments.netlists]
    replaced = set().union(*(modules_of(path) for path in netlists))
    spec = json.load(open(ROOT / arguments.design))
    rtl = [str(ROOT / name) for name in spec["files"] if not modules_of(ROOT / name) & replaced]
    dropped = [name for name in spec["files"] if modules_of(ROOT / name) & replaced]
    if not dropped:
        print(f"memory test on netlists: no module of {arguments.design} is in {' '.join(netlists)} FAIL")
        return 1
    cells = sim_files.kit_cells(out.parent / "cells" / "asap7_cells.v")
    bench = [str(ROOT / name) for name in spec["bench"]["files"]]
    period = spec["clocks"][0]["period_ns"]
    print(f"memory test on netlists: {' '.join(netlists)} in place of {' '.join(dropped)}")

    faults = 0
    for plusargs, model in RUNS:
        if arguments.stuck_model:
            model = STUCK_MODEL
        name = plusargs.lstrip("+").replace("test=", "")
        files = file_list(out / f"{name}.f", rtl, netlists, model, cells, bench)
        log = out / f"{name}.log"
        command = [str(ROOT / arguments.simulator), str(files), spec["bench"]["top"], plusargs, f"+period_ns={period}"]
        start = time.time()
        with open(log, "w") as stream:
            try:
                code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        text = log.read_text(errors="replace")
        lines = [line for line in text.splitlines() if line.strip()]
        passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        if not passed:
            faults += 1
        failed = [line.strip() for line in lines if line.startswith(("MISMATCH", "%Error")) or "FAILED" in line]
        verdict = "BENCH PASS" if passed else "no BENCH PASS"
        print(f"  {plusargs:18s} {pathlib.Path(model).name:28s} {verdict:14s} exit {code}, "
              f"{time.time() - start:.0f} s, {log}")
        for line in failed[:5]:
            print(f"    {line}")

    verdict = "FAIL" if faults else "pass"
    print(f"memory test on netlists: {len(RUNS) - faults} of {len(RUNS)} runs pass {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
