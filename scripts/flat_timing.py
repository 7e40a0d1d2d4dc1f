#!/usr/bin/env python3
# ======================================================================
# flat_timing.py : flat timing sessions and their verdict
# ======================================================================
"""Run scripts/flat_timing.tcl once for each mode and corner, then judge
the figures that the sessions print. With --logs the given session logs
are judged without running anything."""

import argparse
import hashlib
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"

# Setup is judged at SS only, hold at SS and FF.
CORNER_CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
MODES = ("func", "shift")
PARTITIONS = 4
# Lockup latches of the last scan chain, whose hops between the clocks are
# timed in shift
LOCKUPS = 2
SESSION_SECONDS = 20 * 60

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
WORST = re.compile(rf"^flat_timing (\w+) (\w+) (setup|hold) worst {NUMBER} tns {NUMBER}\s*$")
BOUNDARY = re.compile(rf"^flat_timing (\w+) (\w+) (setup|hold) boundary (?:{NUMBER}|none)\s*$")
DONE = re.compile(r"^flat_timing (\w+) (\w+) done\s*$")
LINKED = re.compile(r"^flat_timing (\w+) (\w+) partitions ([0-9]+)\b")
LOCKUP_COUNT = re.compile(r"^flat_timing (\w+) (\w+) lockups ([0-9]+)\s*$")
LOCKUP = re.compile(rf"^flat_timing (\w+) (\w+) (setup|hold) lockup (\S+) "
                    rf"(?:none|{NUMBER} (\S+) (\S+) -> (\S+))\s*$")


# ----------------------------------------------------------------------
# Parsing and verdict
# ----------------------------------------------------------------------
def parse(text):
    """Collect the figures of every session found in the text."""
    figures = {}
    finished = set()
    for line in text.splitlines():
        match = LINKED.match(line)
        if match:
            mode, corner, count = match.groups()
            figures[(mode, corner, "partitions")] = int(count)
            continue
        match = WORST.match(line)
        if match:
            mode, corner, check, worst, total = match.groups()
            entry = figures.setdefault((mode, corner, check), {})
            entry["worst"] = float(worst)
            entry["tns"] = float(total)
            continue
        match = BOUNDARY.match(line)
        if match:
            mode, corner, check, slack = match.groups()
            entry = figures.setdefault((mode, corner, check), {})
            entry["boundary"] = None if slack is None else float(slack)
            continue
        match = LOCKUP_COUNT.match(line)
        if match:
            mode, corner, count = match.groups()
            figures[(mode, corner, "lockups")] = int(count)
            continue
        match = LOCKUP.match(line)
        if match:
            mode, corner, check, name, slack, start, end, endpoint = match.groups()
            hops = figures.setdefault((mode, corner, check, "lockup"), {})
            hops[name] = None if slack is None else (float(slack), start, end, endpoint)
            continue
        if line.startswith("flat_timing ") and " lockup" in line:
            figures.setdefault("unparsed", []).append(line)
            continue
        match = DONE.match(line)
        if match:
            finished.add(match.groups())
    return figures, finished


def judge_lockups(figures, mode, corner, checks):
    """Hops of the lockup latches in shift: each is timed between two
    clocks with no negative slack. Returns the summary parts and faults."""
    parts = []
    faults = []
    count = figures.get((mode, corner, "lockups"))
    if count != LOCKUPS:
        faults.append(f"{count if count is not None else 'no'} lockup count, {LOCKUPS} expected")
    for check in checks:
        hops = figures.get((mode, corner, check, "lockup"), {})
        if len(hops) != LOCKUPS:
            faults.append(f"{len(hops)} of {LOCKUPS} lockup hops reported for {check}")
        worst = None
        for name, hop in sorted(hops.items()):
            if hop is None:
                faults.append(f"{check} of {name} not timed")
                continue
            slack, start, end, _ = hop
            if start == end:
                faults.append(f"{check} of {name} within {start}, not between the clocks")
            if slack < 0:
                faults.append(f"negative {check} slack on {name}")
            worst = slack if worst is None else min(worst, slack)
        parts.append(f"lockup {check} " + ("none" if worst is None else f"{worst:.1f} ps"))
    return parts, faults


def judge(figures, finished, modes=MODES):
    """Return the summary lines and whether every session passed."""
    lines = []
    passed = True
    for mode in modes:
        for corner, checks in CORNER_CHECKS.items():
            parts = []
            faults = []
            if (mode, corner) not in finished:
                faults.append("session did not finish")
            linked = figures.get((mode, corner, "partitions"), 0)
            if linked != PARTITIONS:
                faults.append(f"{linked} of {PARTITIONS} partitions linked")
            for check in checks:
                entry = figures.get((mode, corner, check), {})
                if "worst" not in entry:
                    parts.append(f"{check} no figure")
                    faults.append(f"no {check} figure")
                    continue
                boundary = entry.get("boundary")
                boundary_text = "none" if boundary is None else f"{boundary:.1f}"
                parts.append(f"{check} WNS {entry['worst']:7.1f} TNS {entry['tns']:8.1f} "
                             f"boundary {boundary_text:>6} ps")
                if entry["worst"] < 0 or entry["tns"] < 0:
                    faults.append(f"negative {check} slack")
                if "boundary" not in entry:
                    faults.append(f"no {check} boundary figure")
            if mode == "shift":
                hop_parts, hop_faults = judge_lockups(figures, mode, corner, checks)
                parts += hop_parts
                faults += hop_faults
            verdict = "pass" if not faults else "FAIL (" + ", ".join(faults) + ")"
            passed = passed and not faults
            lines.append(f"{mode:<6} {corner:<3} " + " | ".join(parts) + f"  {verdict}")
    for line in figures.get("unparsed", []):
        lines.append(f"unparsed: {line}")
        passed = False
    lines.append("flat timing " + ("PASS" if passed else "FAIL"))
    return lines, passed


# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------
def run_session(args, mode, corner, sdc):
    folder = args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_CHECKS=" ".join(CORNER_CHECKS[corner]),
                       FLAT_OUT=str(folder.resolve()),
                       FLAT_SDC=str(sdc.resolve()),
                       FLAT_TOP_NETLIST=str(args.top_netlist.resolve()),
                       FLAT_PART_NETLIST=str(args.part_netlist.resolve()),
                       FLAT_TOP_SPEF=str((args.top_spef / f"{corner}.spef").resolve()),
                       FLAT_PART_SPEF=str((args.part_spef / f"{corner}.spef").resolve()),
                       PLATFORM_DIR=str(args.platform))
    command = shlex.split(args.router) + [str(SCRIPT)]
    log = folder / "session.log"
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True,
                                text=True, timeout=SESSION_SECONDS)
        text = result.stdout + result.stderr
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        text = f"session error: {error}\n"
        status = 1
    log.write_text(text)
    if status != 0:
        print(f"{mode} {corner}: session exited with {status}, see {log}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", nargs="+", type=pathlib.Path,
                        help="judge these session logs and run nothing")
    parser.add_argument("--router", help="command line of the router, without the script")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "flat")
    parser.add_argument("--platform", type=pathlib.Path)
    parser.add_argument("--top-netlist", type=pathlib.Path)
    parser.add_argument("--part-netlist", type=pathlib.Path)
    parser.add_argument("--top-spef", type=pathlib.Path, help="folder with SS.spef and FF.spef")
    parser.add_argument("--part-spef", type=pathlib.Path, help="folder with SS.spef and FF.spef")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    args = parser.parse_args()

    if args.logs:
        text = "\n".join(path.read_text() for path in args.logs)
    else:
        needed = ("router", "platform", "top_netlist", "part_netlist", "top_spef", "part_spef")
        missing = [name for name in needed if getattr(args, name) is None]
        constraints = dict(item.split("=", 1) for item in args.sdc)
        if missing or set(constraints) != set(MODES):
            print("flat timing FAIL (missing inputs: "
                  + ", ".join(missing + [m for m in MODES if m not in constraints]) + ")")
            return 1
        inputs = [args.top_netlist, args.part_netlist]
        inputs += [args.top_spef / f"{corner}.spef" for corner in CORNER_CHECKS]
        inputs += [args.part_spef / f"{corner}.spef" for corner in CORNER_CHECKS]
        inputs += [pathlib.Path(path) for path in constraints.values()]
        absent = [str(path) for path in inputs if not path.is_file()]
        if absent:
            print("flat timing FAIL (cannot read: " + ", ".join(absent) + ")")
            return 1
        for path in inputs:
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            print(f"input {path} sha256 {digest[:16]}")
        text = ""
        for mode in MODES:
            for corner in CORNER_CHECKS:
                text += run_session(args, mode, corner, pathlib.Path(constraints[mode]))

    # The three worst boundary paths of each check. The session logs and
    # the boundary reports hold the rest.
    shown = {}
    for line in text.splitlines():
        if line.startswith("boundary_path "):
            group = tuple(line.split()[1:4])
            shown[group] = shown.get(group, 0) + 1
            if shown[group] <= 3:
                print(line)
    lines, passed = judge(*parse(text))
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
