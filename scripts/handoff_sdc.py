#!/usr/bin/env python3
# ======================================================================
# handoff_sdc.py : hand-off constraints with literal reference pins
# ======================================================================
"""Write the constraints of one level for the hand-off set. Each port
budget gets the register clock pin that the routed layout gives it, so
that a plain timer reads the file with nothing else beside it."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "handoff_sdc.tcl"
SESSION_SECONDS = 30 * 60
CORNERS = ("SS", "TT", "FF")

KIT_LIBRARIES = (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                 ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"))
FLAVOURS = (("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM"))

HELPER_SOURCE = re.compile(r"^source\s+\S*/opt/signoff/sdc\.tcl\s*$")
HELPER_CALL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
TREE_CONDITION = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
                            r"\s*set_propagated_clock \[all_clocks\]\n\}\n", re.M)
CLOCK_LINE = re.compile(r"^clock (\S+) pin (\S+)((?: \w+ -?[0-9.]+ -?[0-9.]+)+)\s*$")


# ----------------------------------------------------------------------
# Liberty as the sign-off timer reads it
# ----------------------------------------------------------------------
def flavours(designs):
    text = " ".join(pathlib.Path(path).read_text() for path in designs)
    return ["RVT"] + [name for suffix, name in FLAVOURS if re.search(rf"_ASAP7_75t_{suffix}\b", text)]


def mend_clock_gate(text):
    """Drop the condition of the clock gate's conditional falling arc."""
    return re.subn(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;',
                   r"\1", text)


def corner_libraries(platform, corner, designs, work):
    """Kit Liberty of the corner and the SRAM's, with the clock gates mended in copies under work.

    The kit's clock gate has a falling-only arc whose condition holds
    while scan_en is 1. The timer then drops the gate's default arc, and
    with it the rising clock edge, so in shift mode every gated flop
    would be unclocked. The sign-off timer reads a copy without that
    condition, and so does every session here."""
    folder = pathlib.Path(platform) / "lib" / "NLDM"
    found = []
    for vt in flavours(designs):
        for part, end in KIT_LIBRARIES:
            path = folder / f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{end}"
            if path.suffix == ".lib" and path.is_file():
                text, count = mend_clock_gate(path.read_text())
                if count:
                    path = pathlib.Path(work) / "liberty" / path.name
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(text)
            found.append(path)
    found.append(folder / "fakeram_256x128.lib")
    return found


def kit_abstracts(platform, designs):
    folder = pathlib.Path(platform) / "lef"
    found = [folder / "asap7_tech_1x_201209.lef"]
    for vt in flavours(designs):
        suffix = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}[vt]
        found.append(folder / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef")
    return found + [folder / "fakeram_256x128.lef"]


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            raise ValueError(f"{what} {item}: expected CORNER=FILE")
        corner, path = item.split("=", 1)
        found[corner.upper()] = pathlib.Path(path)
    return found


def per_corner(given, corner):
    """The file of the corner, or the one file given for every corner."""
    if corner in given:
        return given[corner]
    if set(given) == {"ALL"}:
        return given["ALL"]
    raise ValueError(f"no file for corner {corner}")


# ----------------------------------------------------------------------
# Reference pins from the routed layout
# ----------------------------------------------------------------------
def environment(args, corners, libraries, sdc, out):
    values = dict(os.environ,
                  HANDOFF_SDC_CORNERS=" ".join(corners),
                  HANDOFF_SDC_LEFS=" ".join(str(path.resolve()) for path in args.lefs),
                  HANDOFF_SDC_DEF=str(args.layout.resolve()),
                  HANDOFF_SDC_SOURCE=str(sdc.resolve()),
                  HANDOFF_SDC_OUT=str(out.resolve()))
    for corner in corners:
        values[f"HANDOFF_SDC_LIBS_{corner}"] = " ".join(str(path.resolve()) for path in libraries[corner])
        values[f"HANDOFF_SDC_SPEF_{corner}"] = str(per_corner(args.spef, corner).resolve())
    return values


def read_pins(path, corners):
    """{clock: (pin, {corner: (mean, arrival)})} of a finished session."""
    pins = {}
    finished = False
    for line in path.read_text().splitlines():
        match = CLOCK_LINE.match(line)
        if match:
            figures = match.group(3).split()
            times = {figures[index]: (float(figures[index + 1]), float(figures[index + 2]))
                     for index in range(0, len(figures), 3)}
            if set(times) != set(corners):
                raise ValueError(f"{path}: {match.group(1)} measured at {', '.join(times)}")
            pins[match.group(1)] = (match.group(2), times)
        elif line.strip() == "done":
            finished = True
        elif line.strip():
            raise ValueError(f"{path}: unparsed line: {line}")
    if not finished:
        raise ValueError(f"{path}: the session did not finish")
    return pins


def measure(args, sdc, libraries, folder):
    mode = sdc.name.split(".")[-2]
    out = folder / f"{args.level}.{mode}.pins.txt"
    log = folder / f"{args.level}.{mode}.pins.log"
    out.unlink(missing_ok=True)
    command = shlex.split(args.timer) + [str(SCRIPT)]
    result = subprocess.run(command, env=environment(args, args.corner, libraries, sdc, out), cwd=ROOT,
                            capture_output=True, text=True, timeout=SESSION_SECONDS)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"{mode}: timing session exited with {result.returncode}, see {log}")
    if re.search(r"^Error", result.stdout + result.stderr, re.M):
        raise RuntimeError(f"{mode}: the timing session reported an error, see {log}")
    return read_pins(out, args.corner)


# ----------------------------------------------------------------------
# Constraints without the helper
# ----------------------------------------------------------------------
def rewrite(text, name, source, pins):
    lines = text.split("\n")
    if not (lines[0].startswith("# ===") and lines[2].startswith("# ===")):
        raise ValueError(f"{source}: no ruled banner on the first three lines")
    banner = [lines[0], f"# {name} : hand-off constraints, generated by scripts/handoff_sdc.py", lines[2],
              f"# Written from {source} and the routed layout. Edit that file instead."]
    text = "\n".join(banner + lines[3:])

    # The hand-off set is for the routed layout, so its clocks are always propagated.
    text, count = TREE_CONDITION.subn("set_propagated_clock [all_clocks]\n", text)
    if count != 1:
        raise ValueError(f"{source}: expected one conditional set_propagated_clock, found {count}")

    text, count = re.subn(r"^(set_timing_derate -early 0\.95 -cell_delay)$",
                          r"set_operating_conditions -analysis_type on_chip_variation\n\1", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"{source}: no global cell derate found")

    kept = []
    names = {}
    for line in text.split("\n"):
        if HELPER_SOURCE.match(line):
            continue
        match = HELPER_CALL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in pins:
                raise ValueError(f"{source}: the layout gave {clock} no reference pin")
            pin, times = pins[clock]
            spread = max(abs(arrival - mean) for mean, arrival in times.values())
            kept.append(f"# Register nearest the mean arrival of {clock} at {', '.join(times)}, "
                        f"{spread:.3f} ps from it")
            kept.append(f"set {variable}_pin [get_pins {{{pin}}}]")
            names[variable] = clock
            continue
        kept.append(line)
    text = "\n".join(kept)
    if not names:
        raise ValueError(f"{source}: no port budget against the mean clock arrival")
    for variable, clock in names.items():
        text = text.replace("{*}$" + variable + " ", f"-clock {clock} -reference_pin ${variable}_pin ")
    left = re.findall(r"source|at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}", text)
    if left:
        raise ValueError(f"{source}: left after rewriting: {', '.join(sorted(set(left)))}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module of the layout")
    parser.add_argument("--layout", required=True, type=pathlib.Path, help="routed layout as DEF")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="abstract of a hardened block, beside the kit's")
    parser.add_argument("--spef", action="append", default=[], required=True, metavar="CORNER=FILE",
                        help="parasitics of a corner, or ALL=FILE for every corner")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="Liberty view of a hardened block at a corner")
    parser.add_argument("--sdc", action="append", default=[], required=True, type=pathlib.Path,
                        help="project constraints of one mode, NAME.MODE.sdc")
    parser.add_argument("--corner", action="append", default=[], choices=CORNERS,
                        help="corner at which the reference pin is picked (default SS)")
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--timer", required=True, help="command line of the timer, without the script")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.corner = args.corner or ["SS"]
    try:
        args.spef = pairs(args.spef, "--spef")
        views = {}
        for corner, path in pairs(args.view, "--view").items():
            views.setdefault(corner, []).append(path)
        inputs = [args.layout, *args.sdc, *args.lef, *args.spef.values(), *[path for group in views.values() for path in group]]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise ValueError("cannot read: " + ", ".join(missing))
        if views and not set(args.corner) <= set(views):
            raise ValueError(f"views given for {', '.join(sorted(views))}, not for {', '.join(args.corner)}")
        work = args.out / "work"
        work.mkdir(parents=True, exist_ok=True)
        libraries = {corner: corner_libraries(args.platform, corner, [args.layout], work) + views.get(corner, [])
                     for corner in args.corner}
        args.lefs = kit_abstracts(args.platform, [args.layout]) + args.lef
        missing = [str(path) for group in libraries.values() for path in group if not path.is_file()]
        missing += [str(path) for path in args.lefs if not path.is_file()]
        if missing:
            raise ValueError("cannot read: " + ", ".join(missing))
        for sdc in args.sdc:
            pins = measure(args, sdc, libraries, work)
            name = sdc.name
            source = os.path.relpath(sdc.resolve(), ROOT)
            (args.out / name).write_text(rewrite(sdc.read_text(), name, source, pins))
            for clock, (pin, times) in pins.items():
                offsets = ", ".join(f"{corner} {arrival - mean:+.2f}" for corner, (mean, arrival) in times.items())
                print(f"{name}: {clock} against {pin} (ps from the mean: {offsets})")
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"hand-off constraints of {args.level} FAIL ({error})")
        return 1
    print(f"hand-off constraints of {args.level}: {len(args.sdc)} files in {args.out} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
