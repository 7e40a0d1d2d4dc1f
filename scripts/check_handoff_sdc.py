#!/usr/bin/env python3
# ======================================================================
# check_handoff_sdc.py : delivered SDC against the sign-off run
# ======================================================================
"""Check that the delivered constraints of one level stand alone and
reproduce sign-off. Each file is read word by word for anything outside
the hand-off set, and then timed mode by mode and corner by corner in a
fresh plain session, whose worst slack is held to the sign-off run."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import handoff_sdc  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_handoff_sdc.tcl"
SESSION_SECONDS = 30 * 60

# Setup at the slow corner, hold at the slow and the fast one
JUDGED = (("SS", "setup"), ("SS", "hold"), ("FF", "hold"))

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
    "get_ports", "set", "set_case_analysis", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_input_delay", "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_timing_derate", "set_units",
}
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival")
PATH_WORD = re.compile(r"^(/|~|\.\.?/)|\.(tcl|sdc|lib|gz|v|spef|def|odb|json)$")
VARIABLE = re.compile(r"\$\{?(:*[\w:]+)")

RESULT = re.compile(r"^(setup|hold) (-?[0-9.]+) (\S+)\s*$")
NO_RESULT = re.compile(r"^(setup|hold) none\s*$")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------
# Reading the file word by word
# ----------------------------------------------------------------------
class Reader:
    """Tcl commands of a file as (line, words), nested commands included."""

    def __init__(self, text):
        self.text = text
        self.position = 0
        self.commands = []

    def line(self, position=None):
        return self.text.count("\n", 0, self.position if position is None else position) + 1

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else ""

    def script(self, closing=""):
        while True:
            while self.peek() and (self.peek() in " \t\n;" or self.text.startswith("\\\n", self.position)):
                self.position += 2 if self.peek() == "\\" else 1
            character = self.peek()
            if character == closing and closing:
                self.position += 1
                return
            if not character:
                if closing:
                    raise ParseError(f"line {self.line()}: missing '{closing}'")
                return
            if character == "#":
                while self.peek() and self.peek() != "\n":
                    self.position += 2 if self.text.startswith("\\\n", self.position) else 1
                continue
            self.command(closing)

    def command(self, closing):
        start = self.line()
        words = []
        while True:
            while self.peek() in (" ", "\t") or self.text.startswith("\\\n", self.position):
                self.position += 2 if self.peek() == "\\" else 1
            character = self.peek()
            if not character or character in "\n;" or (closing and character == closing):
                break
            words.append(self.word())
        self.commands.append((start, words))

    def word(self):
        begin = self.position
        if self.text.startswith("{*}", begin) and self.text[begin + 3:begin + 4] not in ("", " ", "\t", "\n", ";"):
            self.position += 3
            return "{*}" + self.word()
        if self.peek() == "{":
            depth = 0
            while True:
                character = self.peek()
                if not character:
                    raise ParseError(f"line {self.line(begin)}: unbalanced braces")
                if character == "\\":
                    self.position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(character, 0)
                self.position += 1
                if depth == 0:
                    break
            following = self.peek()
            if following and following not in " \t\n;]":
                raise ParseError(f"line {self.line(begin)}: extra characters after a closing brace")
            return self.text[begin:self.position]
        quoted = self.peek() == '"'
        if quoted:
            self.position += 1
        while True:
            character = self.peek()
            if not character:
                if quoted:
                    raise ParseError(f"line {self.line(begin)}: unbalanced quotes")
                break
            if quoted and character == '"':
                self.position += 1
                break
            if not quoted and character in " \t\n;]":
                break
            if character == "\\":
                self.position += 2
                continue
            if character == "[":
                self.position += 1
                self.script("]")
                continue
            self.position += 1
        return self.text[begin:self.position]


def without_commands(word):
    """The word without its nested commands, which are read on their own."""
    kept = []
    depth = 0
    escaped = False
    for character in word:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "[":
            depth += 1
            continue
        elif character == "]" and depth:
            depth -= 1
            continue
        if not depth:
            kept.append(character)
    return "".join(kept)


def lint(path):
    """Faults of one delivered file, and the commands it calls."""
    faults = []
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        return [f"{path}: cannot read ({error})"], set()
    reader = Reader(text)
    try:
        reader.script()
    except ParseError as error:
        return [f"{path}: cannot parse, {error}"], set()
    if not reader.commands:
        faults.append(f"{path}: holds no command")
    called = set()
    assigned = set()
    # Nested commands are recorded before the command that holds them,
    # so the commands are put back into the order of the file.
    for line, words in sorted(reader.commands, key=lambda item: item[0]):
        if not words:
            continue
        name = words[0]
        called.add(name)
        where = f"{path}:{line}"
        if name == "source":
            faults.append(f"{where}: sources another file")
        elif name not in SDC_COMMANDS:
            faults.append(f"{where}: {name} is no SDC command of the timer")
        for word in words:
            if not word.startswith("{"):
                word = without_commands(word)
            bare = word.strip('{}"')
            if HELPER_WORDS.search(word):
                faults.append(f"{where}: calls the sign-off helper ({HELPER_WORDS.search(word).group(0)})")
            if "clock_tree_built" in word:
                faults.append(f"{where}: depends on the flow variable clock_tree_built")
            if word.startswith("{*}"):
                faults.append(f"{where}: expands a list with {{*}}")
            if PATH_WORD.search(bare):
                faults.append(f"{where}: names a file ({bare})")
            if not word.startswith("{"):
                for variable in VARIABLE.findall(word):
                    if "::" in variable or variable == "env":
                        faults.append(f"{where}: reads the variable {variable} from outside the file")
                    elif variable not in assigned:
                        faults.append(f"{where}: reads {variable}, which the file has not set")
        if name == "set" and len(words) >= 2:
            assigned.add(words[1])
    return faults, called


def reference_pins(path):
    """Literal pin names given to get_pins in the file."""
    return re.findall(r"\[get_pins \{([^{}]+)\}\]", pathlib.Path(path).read_text())


# ----------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------
def read_session(path):
    figures = {"command": {}, "clock": {}, "pin": {}, "unannotated": {}}
    finished = False
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "command" and len(words) == 3:
            figures["command"][words[1]] = words[2] != "0"
        elif words[0] == "clock" and len(words) == 4 and words[2] == "propagated":
            figures["clock"][words[1]] = words[3] == "1"
        elif words[0] == "pin" and len(words) == 6:
            figures["pin"][words[1]] = (int(words[3]), words[5] == "1")
        elif words[0] == "unannotated" and len(words) == 3:
            figures["unannotated"][words[1]] = int(words[2])
        elif RESULT.match(line):
            side, value, end = RESULT.match(line).groups()
            figures[side] = (float(value), end)
        elif NO_RESULT.match(line):
            figures[words[0]] = None
        elif line.strip() == "done":
            finished = True
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if not finished:
        raise ValueError(f"{path}: the session did not finish")
    return figures


def run_session(timer, values, log):
    command = shlex.split(timer) + [str(SCRIPT)]
    try:
        result = subprocess.run(command, env=dict(os.environ, **values), cwd=ROOT, capture_output=True,
                                text=True, timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(f"session error: {error}\n")
        return 1, ""
    text = result.stdout + result.stderr
    log.write_text(text)
    return result.returncode, text


def session_faults(label, status, text, log):
    faults = []
    if status != 0:
        faults.append(f"{label}: session exited with {status}, see {log}")
    if re.search(r"^Error", text, re.M):
        faults.append(f"{label}: the session reported an error, see {log}")
    inside = re.search(r"check_handoff_sdc: sdc begin\n(.*?)check_handoff_sdc: sdc end", text, re.S)
    if inside is None:
        faults.append(f"{label}: the SDC was not read to its end, see {log}")
    else:
        for message in re.findall(r"^(?:Warning|Error).*$", inside.group(1), re.M):
            faults.append(f"{label}: while reading the SDC, {message}")
    return faults


def signoff_figure(report, name):
    """A figure of the sign-off report, in ns."""
    for holder in (report.get("figures", {}), report.get("checks", {}).get("slack", {}).get("figures", {})):
        if name in holder:
            value = holder[name]
            return float(value["value"] if isinstance(value, dict) else value)
    raise KeyError(f"the sign-off report has no figure {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", help="top module of the netlist")
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner, or ALL=FILE for every corner")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="Liberty view of a hardened block at a corner")
    parser.add_argument("--sdc", action="append", default=[], required=True, type=pathlib.Path,
                        help="delivered constraints of one mode, NAME.MODE.sdc")
    parser.add_argument("--signoff", type=pathlib.Path, help="report.json of the level's whole sign-off run")
    parser.add_argument("--platform", type=pathlib.Path)
    parser.add_argument("--timer", required=True, help="command line of the timer, without the script")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps either way against sign-off")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--lint-only", action="store_true", help="read the files, time nothing")
    args = parser.parse_args()

    faults = []
    args.out.mkdir(parents=True, exist_ok=True)

    # Words of every file, then the commands in a plain session
    called = set()
    for sdc in args.sdc:
        found, commands = lint(sdc)
        faults += found
        called |= commands
    listing = args.out / "commands.txt"
    status, text = run_session(args.timer, {"CHECK_SDC_OUT": str(listing.resolve()),
                                            "CHECK_SDC_COMMANDS": " ".join(sorted(called)),
                                            "CHECK_SDC_ONLY_COMMANDS": "1"}, args.out / "commands.log")
    try:
        known = read_session(listing)["command"] if status == 0 else {}
        if status != 0:
            faults.append(f"command lookup: session exited with {status}")
        faults += [f"{name} is not a command of the plain timer" for name in sorted(called) if not known.get(name)]
    except (OSError, ValueError) as error:
        faults.append(f"command lookup: {error}")

    rows = []
    if not args.lint_only:
        try:
            faults += time_level(args, rows)
        except (OSError, ValueError, KeyError) as error:
            faults.append(str(error))

    label = args.level or "lint"
    for row in rows:
        print(row)
    for fault in faults[:40]:
        print(f"  FAIL {fault}")
    if len(faults) > 40:
        print(f"  ... {len(faults) - 40} more faults")
    verdict = "PASS" if not faults else "FAIL"
    scope = "read word by word" if args.lint_only else f"at most {args.tolerance:g} ps from sign-off"
    print(f"hand-off constraints of {label}: {len(args.sdc)} files, {len(faults)} faults, {scope} {verdict}")
    return 0 if not faults else 1


def time_level(args, rows):
    needed = ("level", "netlist", "signoff", "platform")
    missing = [name for name in needed if getattr(args, name) is None]
    if missing or not args.spef:
        raise ValueError("missing inputs: " + ", ".join(missing + ([] if args.spef else ["spef"])))
    spefs = handoff_sdc.pairs(args.spef, "--spef")
    views = {}
    for corner, path in handoff_sdc.pairs(args.view, "--view").items():
        views.setdefault(corner, []).append(path)
    corners = sorted({corner for corner, _ in JUDGED}, reverse=True)
    inputs = [args.netlist, args.signoff, *args.sdc, *[handoff_sdc.per_corner(spefs, corner) for corner in corners]]
    inputs += [path for corner in corners for path in views.get(corner, [])]
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        raise ValueError("cannot read: " + ", ".join(absent))
    report = json.loads(args.signoff.read_text())
    libraries = {corner: handoff_sdc.corner_libraries(args.platform, corner, [args.netlist], args.out)
                 + views.get(corner, []) for corner in corners}
    absent = [str(path) for group in libraries.values() for path in group if not path.is_file()]
    if absent:
        raise ValueError("cannot read: " + ", ".join(absent))

    sessions = []
    for sdc in args.sdc:
        mode = sdc.name.split(".")[-2]
        for corner in corners:
            label = f"{args.level} {mode} {corner}"
            out = args.out / f"{args.level}.{mode}.{corner}.txt"
            out.unlink(missing_ok=True)
            values = {"CHECK_SDC_OUT": str(out.resolve()), "CHECK_SDC_COMMANDS": "",
                      "CHECK_SDC_LIBS": " ".join(str(path.resolve()) for path in libraries[corner]),
                      "CHECK_SDC_NETLIST": str(args.netlist.resolve()), "CHECK_SDC_TOP": args.level,
                      "CHECK_SDC_FILE": str(sdc.resolve()),
                      "CHECK_SDC_SPEF": str(handoff_sdc.per_corner(spefs, corner).resolve()),
                      "CHECK_SDC_PINS": " ".join("{" + pin + "}" for pin in reference_pins(sdc))}
            sessions.append((label, mode, corner, sdc, out, args.out / f"{args.level}.{mode}.{corner}.log", values))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda item: run_session(args.timer, item[6], item[5]), sessions))

    faults = []
    for (label, mode, corner, sdc, out, log, _), (status, text) in zip(sessions, results):
        faults += session_faults(label, status, text, log)
        try:
            figures = read_session(out)
        except (OSError, ValueError) as error:
            faults.append(f"{label}: {error}")
            continue
        if not figures["clock"]:
            faults.append(f"{label}: no clock")
        faults += [f"{label}: {clock} stays ideal" for clock, propagated in figures["clock"].items() if not propagated]
        pins = reference_pins(sdc)
        if not pins:
            faults.append(f"{label}: no reference pin")
        for pin in pins:
            count, register = figures["pin"].get(pin, (0, False))
            if count != 1 or not register:
                faults.append(f"{label}: reference pin {pin} matches {count} pins, register clock pin {register}")
        for kind, count in figures["unannotated"].items():
            if count:
                faults.append(f"{label}: {count} {kind.replace('_', ' ')} drivers")
        if len(figures["unannotated"]) != 2:
            faults.append(f"{label}: no parasitic annotation report")
        for judged_corner, side in JUDGED:
            if judged_corner != corner:
                continue
            if figures.get(side) is None:
                faults.append(f"{label}: no {side} path")
                continue
            slack, end = figures[side]
            try:
                reference = signoff_figure(report, f"{side}_slack_{mode}_{corner}_ns") * 1000
            except (KeyError, TypeError, ValueError) as error:
                faults.append(f"{label}: {error}")
                continue
            difference = slack - reference
            verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
            rows.append(f"  {args.level:<9} {mode:<6} {corner:<3} {side:<6} {slack:10.2f} ps  sign-off "
                        f"{reference:10.2f} ps  {difference:+7.2f}  {verdict}  {end}")
            if verdict != "ok":
                faults.append(f"{label}: worst {side} slack {slack:.2f} ps, sign-off {reference:.2f} ps")
    rows.insert(0, f"  {'level':<9} {'mode':<6} {'cor':<3} {'check':<6} {'delivered':>13}  {'':<8} "
                   f"{'sign-off':>13}  {'diff':>7}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
