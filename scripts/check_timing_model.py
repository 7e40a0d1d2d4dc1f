#!/usr/bin/env python3
# ======================================================================
# check_timing_model.py : top timing model against flat port timing
# ======================================================================
"""Compare the port arcs of the top's Liberty model, corner by corner,
with the flat timing of the routed top and its partitions. With --figures
the given flat figures are judged without running a timing session."""

import argparse
import bisect
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_timing_model.tcl"
SESSION_SECONDS = 30 * 60

HEADER = re.compile(r"^corner (\w+) partitions ([0-9]+) load ([0-9.]+)\s*$")
CLOCK = re.compile(r"^clock (\S+) port (\S+) period ([0-9.]+)\s*$")
NONE = re.compile(r"^(input|output) (\S+) none\s*$")
TIMES = re.compile(r"^(input|output) (\S+) \((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)\s*$")
PARTITIONS = 4


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE]-?[0-9]+)?", text)]


def groups(text, keyword):
    """Yield (argument, body) of every group `keyword(...) { ... }` in text."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def own_attributes(body):
    """The body of a group without its nested groups."""
    depth = 0
    kept = []
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


class Table:
    def __init__(self, template, body, templates):
        variables, indices = templates.get(template, ([], []))
        indices = list(indices)
        for position in (1, 2):
            inline = re.search(rf"index_{position}\s*\(\s*\"([^\"]*)\"", body)
            if inline:
                while len(indices) < position:
                    indices.append([])
                indices[position - 1] = numbers(inline.group(1))
        rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", rows.group(1))]
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        """Value at the given variables, linear between and beyond the table's points."""
        if not self.indices:
            return self.values[0][0]
        first = interpolation_weights(self.indices[0], point[self.variables[0]])
        if len(self.indices) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return sum(weight * row[index] for index, weight in first)
        second = interpolation_weights(self.indices[1], point[self.variables[1]])
        return sum(weight_1 * weight_2 * self.values[index_1][index_2]
                   for index_1, weight_1 in first for index_2, weight_2 in second)


def interpolation_weights(index, value):
    if len(index) == 1:
        return [(0, 1.0)]
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    fraction = (value - low) / (high - low)
    return [(position, 1.0 - fraction), (position + 1, fraction)]


def read_model(path):
    """Return {(direction, port, edge, check): (value table, related pin)} and the templates."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = [attribute(body, f"variable_{position}") for position in (1, 2, 3)]
        variables = [variable for variable in variables if variable]
        indices = [numbers(match) for match in re.findall(r"index_[123]\s*\(\s*\"([^\"]*)\"", body)]
        templates[name] = (variables, indices)
    cells = list(groups(text, r"\bcell"))
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    clock_tree = {}
    for port, body in groups(cells[0][1], r"\bpin"):
        direction = attribute(own_attributes(body), "direction")
        for _, timing in groups(body, r"\btiming"):
            own = own_attributes(timing)
            kind = attribute(own, "timing_type")
            related = attribute(own, "related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                check = "hold" if attribute(own, "sdf_cond") else "setup"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                for template, table in groups(timing, "cell_rise"):
                    clock_tree[(port, kind)] = Table(template, table, templates)
                continue
            else:
                continue
            for edge, name in names.items():
                for template, table in groups(timing, rf"\b{name}"):
                    arcs[(direction, port, edge, check)] = (Table(template, table, templates), related)
    return arcs, clock_tree


# ----------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------
def read_figures(path):
    """Figures of a flat session as {(direction, port, edge, check): (ps, clock port) or None}."""
    header = None
    clocks = {}
    figures = {}
    finished = False

    def time(text):
        return None if text.startswith("-") and not text[1:2].isdigit() else float(text)

    for line in pathlib.Path(path).read_text().splitlines():
        match = HEADER.match(line)
        if match:
            header = (match.group(1), int(match.group(2)), float(match.group(3)))
            continue
        match = CLOCK.match(line)
        if match:
            clocks[match.group(1)] = (match.group(2), float(match.group(3)))
            continue
        match = NONE.match(line)
        if match:
            for edge in ("rise", "fall"):
                for check in ("setup", "hold"):
                    figures[(match.group(1), match.group(2), edge, check)] = None
            continue
        match = TIMES.match(line)
        if match:
            direction, port, clock, rise_min, rise_max, fall_min, fall_max = match.groups()
            if (direction, port, "rise", "setup") in figures:
                raise ValueError(f"{path}: {port} is timed against two clocks")
            clock_port, period = clocks[clock]
            for edge, early, late in (("rise", rise_min, rise_max), ("fall", fall_min, fall_max)):
                early, late = time(early), time(late)
                if direction == "input":
                    setup = None if late is None else period - late
                    hold = early
                else:
                    setup, hold = late, early
                for check, value in (("setup", setup), ("hold", hold)):
                    figures[(direction, port, edge, check)] = None if value is None else (value, clock_port)
            continue
        if line.strip() == "done":
            finished = True
            continue
        raise ValueError(f"{path}: unparsed line: {line}")
    return header, figures, finished


def run_session(args, corner, sdc, folder):
    folder.mkdir(parents=True, exist_ok=True)
    figures = folder / f"flat_{corner}.txt"
    spef = {}
    for level, given in (("top", args.top_spef), ("part", args.part_spef)):
        spef[level] = given / f"{corner}.spef" if given.is_dir() else given
    environment = dict(os.environ,
                       MODEL_CHECK_CORNER=corner,
                       MODEL_CHECK_OUT=str(figures.resolve()),
                       MODEL_CHECK_SDC=str(sdc.resolve()),
                       MODEL_CHECK_LOAD=str(args.load),
                       MODEL_CHECK_TOP_NETLIST=str(args.top_netlist.resolve()),
                       MODEL_CHECK_PART_NETLIST=str(args.part_netlist.resolve()),
                       MODEL_CHECK_TOP_SPEF=str(spef["top"].resolve()),
                       MODEL_CHECK_PART_SPEF=str(spef["part"].resolve()),
                       PLATFORM_DIR=str(args.platform))
    log = folder / f"flat_{corner}.log"
    command = shlex.split(args.timer) + [str(SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True,
                                text=True, timeout=SESSION_SECONDS)
        log.write_text(result.stdout + result.stderr)
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(f"session error: {error}\n")
        status = 1
    if status != 0:
        print(f"{corner}: timing session exited with {status}, see {log}")
    return figures


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
# A model arc is pessimistic where it asks more of the integrator than flat
# timing does: a larger setup or hold requirement at an input, a later
# maximum or an earlier minimum arrival at an output.
PESSIMISTIC_SIGN = {("input", "setup"): 1, ("input", "hold"): 1,
                    ("output", "setup"): 1, ("output", "hold"): -1}


def compare(corner, model_path, figures_path, tolerance, load, excepted=(), pessimism=None):
    if pessimism is None:
        pessimism = tolerance
    faults = []
    arcs, clock_tree = read_model(model_path)
    header, figures, finished = read_figures(figures_path)
    if header is None or not finished:
        faults.append("flat session did not finish")
    elif header[0] != corner or header[1] != PARTITIONS or abs(header[2] - load) > 1e-6:
        faults.append(f"flat session was corner {header[0]}, {header[1]} partitions, load {header[2]} fF")

    compared = 0
    worst = {}
    for key in sorted(set(arcs) | set(figures)):
        direction, port, edge, check = key
        if port in excepted:
            continue
        flat = figures.get(key)
        arc = arcs.get(key)
        if key not in figures:
            faults.append(f"{port} {edge} {check}: in the model, not timed flat")
            continue
        if flat is None and arc is None:
            continue
        if flat is None:
            faults.append(f"{port} {edge} {check}: arc in the model, no flat path")
            continue
        if arc is None:
            faults.append(f"{port} {edge} {check}: flat path, no arc in the model")
            continue
        table, related = arc
        flat_value, clock = flat
        if related != clock:
            faults.append(f"{port} {edge} {check}: model related to {related}, flat to {clock}")
            continue
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load}
        model_value = table.at(point)
        difference = model_value - flat_value
        compared += 1
        group = (direction, check)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, edge, model_value, flat_value)
        toward_pessimism = difference * PESSIMISTIC_SIGN[(direction, check)]
        if toward_pessimism < -tolerance:
            faults.append(f"{port} {edge} {check}: model {model_value:.1f} ps, flat {flat_value:.1f} ps, "
                          f"optimistic by {abs(difference):.1f}")
        elif toward_pessimism > pessimism:
            faults.append(f"{port} {edge} {check}: model {model_value:.1f} ps, flat {flat_value:.1f} ps, "
                          f"pessimistic by {abs(difference):.1f}")

    lines = [f"timing model {corner}: {model_path} against {figures_path}"]
    names = {("input", "setup"): "input setup", ("input", "hold"): "input hold",
             ("output", "setup"): "output max delay", ("output", "hold"): "output min delay"}
    for group, label in names.items():
        if group in worst:
            difference, port, edge, model_value, flat_value = worst[group]
            lines.append(f"  {label:<17} worst {difference:+6.1f} ps at {port} {edge} "
                         f"(model {model_value:.1f}, flat {flat_value:.1f})")
        else:
            lines.append(f"  {label:<17} no arc compared")
            faults.append(f"no {label} arc compared")
    for (port, kind), table in sorted(clock_tree.items()):
        lines.append(f"  {kind} {port} {table.at({'input_net_transition': 0.0}):.1f} ps")
    for port in excepted:
        lines.append(f"  {port} not compared, as asked")
    for fault in faults[:20]:
        lines.append(f"  FAIL {fault}")
    if len(faults) > 20:
        lines.append(f"  ... {len(faults) - 20} more faults")
    verdict = "pass" if not faults else "FAIL"
    lines.append(f"timing model {corner}: {compared} arcs checked, at most {tolerance:g} ps optimistic "
                 f"and {pessimism:g} ps pessimistic against flat timing, {len(faults)} faults {verdict}")
    return lines, not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB", required=True)
    parser.add_argument("--figures", action="append", default=[], metavar="CORNER=FILE",
                        help="judge these flat figures and run no session")
    parser.add_argument("--timer", help="command line of the timer, without the script")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "model_check")
    parser.add_argument("--platform", type=pathlib.Path)
    parser.add_argument("--top-netlist", type=pathlib.Path)
    parser.add_argument("--part-netlist", type=pathlib.Path)
    parser.add_argument("--top-spef", type=pathlib.Path, help="SPEF, or a folder of CORNER.spef")
    parser.add_argument("--part-spef", type=pathlib.Path, help="SPEF, or a folder of CORNER.spef")
    parser.add_argument("--sdc", type=pathlib.Path, help="functional SDC of the top")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps an arc may be optimistic")
    parser.add_argument("--pessimism", type=float, help="ps an arc may be pessimistic (default: --tolerance)")
    parser.add_argument("--load", type=float, default=10.0, help="fF on every output")
    parser.add_argument("--except", dest="excepted", action="append", default=[], metavar="PORT",
                        help="port left out of the comparison")
    args = parser.parse_args()

    models = dict(item.split("=", 1) for item in args.model)
    given = dict(item.split("=", 1) for item in args.figures)
    absent = [path for path in list(models.values()) + list(given.values())
              if not pathlib.Path(path).is_file()]

    if not given:
        needed = ("timer", "platform", "top_netlist", "part_netlist", "top_spef", "part_spef", "sdc")
        missing = [name for name in needed if getattr(args, name) is None]
        if missing:
            print("timing model check FAIL (missing inputs: " + ", ".join(missing) + ")")
            return 1
        inputs = [args.top_netlist, args.part_netlist, args.sdc]
        for corner in models:
            for spef in (args.top_spef, args.part_spef):
                inputs.append(spef / f"{corner}.spef" if spef.is_dir() else spef)
        absent += [str(path) for path in inputs if not path.is_file()]
    if absent:
        print("timing model check FAIL (cannot read: " + ", ".join(absent) + ")")
        return 1

    # The model is written from the constraints without driving cells,
    # which would count into every arc, and the flat side takes the same.
    if not given:
        args.out.mkdir(parents=True, exist_ok=True)
        sdc = args.out / "model.sdc"
        sdc.write_text("".join(line for line in args.sdc.read_text().splitlines(keepends=True)
                               if "set_driving_cell" not in line))
        for corner in models:
            given[corner] = str(run_session(args, corner, sdc, args.out))

    passed = True
    for corner, model in models.items():
        if corner not in given:
            print(f"timing model {corner}: no flat figures FAIL")
            passed = False
            continue
        try:
            lines, corner_passed = compare(corner, model, given[corner], args.tolerance, args.load,
                                            args.excepted, args.pessimism)
        except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
            lines, corner_passed = [f"timing model {corner}: cannot read ({error}) FAIL"], False
        print("\n".join(lines))
        passed = passed and corner_passed
    print("timing model check " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
