#!/usr/bin/env python3
# ======================================================================
# lane_droop.py : supply droop estimate of the MAC-lane region
# ======================================================================
"""Estimate the supply droop of the MAC-lane region in the worst cycle
of the full-load workload, from the routed layout, its parasitics, the
typical Liberty, the per-instance power of the sign-off power run and
the pin voltages of its static drop analysis.

The worst-cycle charge of the region is drawn as one pulse of the given
window. The region's own capacitance (decap cells, and half the input
capacitance of the cells that do not switch) holds the supply up, and
the grid refills it through the resistance that the static analysis
gives the region. Exit 1 if the droop exceeds the target share of VDD,
or if an input is missing or does not match.
"""

import argparse
import fnmatch
import glob
import gzip
import math
import os
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

# Decap cells at 0.643 fF for each transistor pair, as flow/common/decaps.tcl
DECAP_FF = {
    "DECAPx10": 6.43,
    "DECAPx6": 3.86,
    "DECAPx4": 2.57,
    "DECAPx2": 1.29,
    "DECAPx1": 0.64,
}
FILLING = re.compile(r"^(TAPCELL|FILLER)")
WORD_BITS = 64

# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    return opener(path, "rt")


def read_pin_caps(paths):
    """Cell -> {input pin: capacitance in fF}."""
    caps = {}
    cell_re = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    pin_re = re.compile(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for cell in cell_re.finditer(text):
            if cell.group(1) in caps:
                continue
            body = text[cell.end():block_end(text, cell.end())]
            pins = {}
            for pin in pin_re.finditer(body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                if re.search(r"direction\s*:\s*\"?output", pin_body):
                    continue
                value = re.search(r"(?<![a-z_])capacitance\s*:\s*([0-9.eE+-]+)", pin_body)
                if value:
                    pins[pin.group(1)] = float(value.group(1))
            caps[cell.group(1)] = pins
    return caps


def block_end(text, start):
    depth, index = 1, start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, flags=re.S):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Instance -> (master, x, y) in um, lower-left corner, placed ones only."""
    components = {}
    units = 1000.0
    section = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.lstrip().startswith("- "):
                words = line.split()
                place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place:
                    components[plain(words[1])] = (words[2], int(place.group(1)) / units,
                                            int(place.group(2)) / units)
    if not components:
        raise ValueError(f"{path}: no placed components")
    return components


def read_spef_caps(path):
    """Net -> wire capacitance in fF."""
    names = {}
    caps = {}
    scale = 1000.0
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                caps[plain(names.get(name, name))] = float(total) * scale
            elif re.match(r"\*\d+\s", line):
                index, name = line.split()[:2]
                names[index] = name
    return caps


def read_power(path):
    """Instance -> dynamic power in W (internal and switching)."""
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in ("instance", "internal_w", "switching_w") if column not in header]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        name = header.index("instance")
        internal = header.index("internal_w")
        switching = header.index("switching_w")
        power = {}
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == len(header):
                power[plain(fields[name])] = float(fields[internal]) + float(fields[switching])
    if not power:
        raise ValueError(f"{path}: no instance rows")
    return power


def read_pin_voltages(path):
    """Instance -> the pin voltages of one supply net, from the drop analysis."""
    voltages = {}
    with open_text(path) as handle:
        header = handle.readline().strip().split(",")
        if "Instance" not in header or "Voltage" not in header:
            raise ValueError(f"{path}: no Instance and Voltage columns")
        name = header.index("Instance")
        value = header.index("Voltage")
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) == len(header):
                voltages.setdefault(plain(fields[name]), []).append(float(fields[value]))
    if not voltages:
        raise ValueError(f"{path}: no pin rows")
    return voltages


def expand(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            raise FileNotFoundError(pattern)
        paths.extend(found)
    return paths


# ----------------------------------------------------------------------
# Lane cells and region
# ----------------------------------------------------------------------


def lane_cells(circuit, pattern):
    """Registers matching pattern and the logic cone in front of them."""
    seeds = [name for name, (cell, _) in circuit.netlist.instances.items()
             if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)
             and circuit.library[cell]["kind"] == "ff"]
    cells = set(seeds)
    stack = []
    for name in seeds:
        cell, pins = circuit.netlist.instances[name]
        for pin in ("D",):
            if pin in pins:
                stack.append(circuit.resolve(pins[pin][0]))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = circuit.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        cell, pins = circuit.netlist.instances[name]
        if circuit.library[cell]["kind"] != "comb":
            continue
        cells.add(name)
        for pin in circuit.library[cell]["inputs"]:
            if pin in pins:
                stack.append(circuit.resolve(pins[pin][0]))
    return seeds, cells


def centre(placement, sizes, name):
    master, x, y = placement[name]
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def near(points, others, radius):
    """Boolean mask of points within radius of any of others, by bins."""
    bins = {}
    for x, y in others:
        bins.setdefault((int(x // radius), int(y // radius)), []).append((x, y))
    mask = []
    for x, y in points:
        bin_x, bin_y = int(x // radius), int(y // radius)
        hit = False
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other_x, other_y in bins.get((bin_x + dx, bin_y + dy), ()):
                    if math.hypot(x - other_x, y - other_y) <= radius:
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        mask.append(hit)
    return mask


# ----------------------------------------------------------------------
# Worst cycle of the lane logic
# ----------------------------------------------------------------------


class Sources:
    """Random register and port values for two successive cycles.

    Registers that match the pass pattern load once per pass, so they
    keep their value between the two cycles unless the pass ends.
    """

    def __init__(self, seed, words, pass_pattern, pass_end):
        self.random = np.random.default_rng(seed)
        self.words = words
        self.pass_pattern = pass_pattern
        self.pass_end = pass_end
        self.first = {}
        self.second = {}

    def draw(self):
        return self.random.integers(0, 2 ** 64, size=self.words, dtype=np.uint64, endpoint=False)

    def held(self, key):
        name = key[1] if key[0] == "port" else key[0]
        if key[0] == "port":
            return name.startswith("scan") or name.startswith("config") or name.startswith("bist")
        return not self.pass_end and fnmatch.fnmatchcase(name.replace("\\", ""), self.pass_pattern)

    def cycle(self, which):
        table = self.first if which == 0 else self.second

        def value(key):
            if key not in self.first:
                self.first[key] = self.draw()
                self.second[key] = self.first[key] if self.held(key) else self.draw()
            return table[key]
        return value


def rising_charge(circuit, caps, sources, words, vdd):
    """Charge in pC drawn from VDD by the rising nets, for each sample."""
    key = lambda name, cell, pin, index: (name, pin, index)  # noqa: E731
    hold = [port for port in circuit.netlist.ports if port.startswith("scan_en")]
    before = circuit.simulate(sources.cycle(0), words, key, zero_inputs=hold)
    after = circuit.simulate(sources.cycle(1), words, key, zero_inputs=hold)
    charge = np.zeros(words * WORD_BITS)
    for net in caps:
        if net not in before or net not in after:
            continue
        rising = ~before[net] & after[net]
        bits = np.unpackbits(rising.view(np.uint8), bitorder="little")
        charge += bits * (caps[net] * vdd * 1e-3)
    return charge


# ----------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--spef", required=True, help="parasitics of the routed layout")
    parser.add_argument("--power", required=True, help="instances.tsv of the full-load power run")
    parser.add_argument("--vdd-voltage", required=True, help="VDD pin voltages of the static drop analysis")
    parser.add_argument("--vss-voltage", required=True, help="VSS pin voltages of the static drop analysis")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty files or patterns")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files or patterns")
    parser.add_argument("--lanes", default="u_lane*", help="lane registers")
    parser.add_argument("--pass-registers", default="u_lane*sum_hold*",
                        help="lane registers that load once per pass")
    parser.add_argument("--pass-cycles", type=int, default=32)
    parser.add_argument("--radius", type=float, default=3.0, help="um around a lane cell")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--window-ps", type=float, default=100.0, help="pulse that carries the charge")
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--quiet-uw", type=float, default=0.001,
                        help="dynamic power below which a cell counts as not switching")
    parser.add_argument("--words", type=int, default=64, help="64 samples each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target-pct", type=float, default=10.0)
    args = parser.parse_args(argv)

    try:
        liberty = expand(args.liberty)
        lefs = expand(args.lef)
        placement = read_def(args.layout)
        sizes = read_lef_sizes(lefs)
        pin_caps = read_pin_caps(liberty)
        functions = nl.read_liberty_functions(liberty)
        circuit = nl.Circuit(nl.Netlist(args.netlist), functions)
        wire_caps = read_spef_caps(args.spef)
        power = read_power(args.power)
        vdd_pins = read_pin_voltages(args.vdd_voltage)
        vss_pins = read_pin_voltages(args.vss_voltage)
    except (OSError, ValueError, KeyError) as error:
        print(f"lane droop: cannot read the inputs ({error}) FAIL")
        return 1

    # Lane cells and region
    seeds, lanes = lane_cells(circuit, args.lanes)
    if not seeds:
        print(f"lane droop: no register matches {args.lanes} FAIL")
        return 1
    lane_names = {plain(name) for name in lanes}
    for label, table in (("placed in the DEF", placement), ("in the power table", power),
                         ("in the VDD analysis", vdd_pins), ("in the VSS analysis", vss_pins)):
        missing = sorted(name for name in lane_names if name not in table)
        if missing:
            print(f"lane droop: {len(missing)} of {len(lane_names)} lane cells not {label}, "
                  f"e.g. {missing[0]} FAIL")
            return 1

    lane_points = [centre(placement, sizes, name) for name in sorted(lane_names)]
    names = sorted(name for name in placement if not FILLING.match(placement[name][0]))
    inside = near([centre(placement, sizes, name) for name in names], lane_points, args.radius)
    region = [name for name, hit in zip(names, inside) if hit]

    # Capacitance of the region, its mean current and static drop
    cycle_s = args.period_ns * 1e-9
    decap_ff = 0.0
    decap_cells = 0
    quiet_ff = 0.0
    quiet_cells = 0
    logic_cells = 0
    other_pc = 0.0
    mean_amps = 0.0
    vdd_drop = 0.0
    vss_drop = 0.0
    for name in region:
        master = placement[name][0]
        if master.startswith("DECAP"):
            decap_ff += DECAP_FF[master.split("_")[0]]
            decap_cells += 1
            continue
        if master not in pin_caps:
            continue
        logic_cells += 1
        watts = power.get(name)
        mean_amps += (watts or 0.0) / args.vdd
        vdd_drop = max([vdd_drop] + [args.vdd - volts for volts in vdd_pins.get(name, ())])
        vss_drop = max([vss_drop] + list(vss_pins.get(name, ())))
        if watts is not None and watts * 1e6 < args.quiet_uw:
            quiet_ff += 0.5 * sum(pin_caps[master].values())
            quiet_cells += 1
        elif name not in lane_names:
            other_pc += (watts or 0.0) * cycle_s / args.vdd * 1e12

    # Mean lane charge from the power run
    lane_pc = sum(power[name] for name in lane_names) * cycle_s / args.vdd * 1e12

    # Net capacitance of the lane outputs
    caps = {}
    for name in lanes:
        cell, pins = circuit.netlist.instances[name]
        for pin in circuit.library[cell]["outputs"]:
            if pin not in pins:
                continue
            net = circuit.resolve(pins[pin][0])
            load = wire_caps.get(plain(net), 0.0)
            for load_name, load_pin in circuit.loads.get(net, ()):
                load += pin_caps.get(circuit.netlist.instances[load_name][0], {}).get(load_pin, 0.0)
            caps[net] = load

    # Worst cycle against the mean, by random operands
    mean_sources = Sources(args.seed, args.words, args.pass_registers, pass_end=False)
    end_sources = Sources(args.seed, args.words, args.pass_registers, pass_end=True)
    steady = rising_charge(circuit, caps, mean_sources, args.words, args.vdd)
    ending = rising_charge(circuit, caps, end_sources, args.words, args.vdd)
    mean_model = ((args.pass_cycles - 1) * steady.mean() + ending.mean()) / args.pass_cycles
    if mean_model <= 0:
        print("lane droop: the lane logic never switches in the model FAIL")
        return 1
    factor = max(steady.max(), ending.max()) / mean_model
    worst_pc = lane_pc * factor + other_pc

    # One pole: the region's capacitance, refilled through the region's
    # resistance to the supply pins. That resistance charges the whole
    # static drop to the region's own current, which overstates it.
    support_pf = (decap_ff + quiet_ff) / 1000.0
    if support_pf <= 0 or mean_amps <= 0:
        print("lane droop: the region has no capacitance or no current FAIL")
        return 1
    ohms = (vdd_drop + vss_drop) / mean_amps
    window_s = args.window_ps * 1e-12
    peak_amps = worst_pc * 1e-12 / window_s
    tau_s = ohms * support_pf * 1e-12
    droop_v = peak_amps * ohms * (1.0 - math.exp(-window_s / tau_s)) if tau_s > 0 else 0.0
    local_v = worst_pc / support_pf
    share = 100.0 * droop_v / args.vdd

    rows = [
        ("lane registers", f"{len(seeds)}"),
        ("lane cells (registers and their logic)", f"{len(lanes)}"),
        ("region within the radius of a lane cell", f"{args.radius:.1f} um, {logic_cells} logic cells"),
        ("mean lane charge per cycle", f"{lane_pc:.2f} pC"),
        ("worst cycle over mean, lane logic", f"{factor:.2f} ({2 * args.words * WORD_BITS} samples)"),
        ("other cells of the region per cycle", f"{other_pc:.2f} pC"),
        ("worst-cycle charge of the region", f"{worst_pc:.2f} pC"),
        ("decap in the region", f"{decap_ff / 1000:.2f} pF in {decap_cells} cells"),
        ("quiet cells, half their input capacitance", f"{quiet_ff / 1000:.2f} pF of {quiet_cells} cells"),
        ("static drop in the region, VDD and VSS", f"{vdd_drop * 1e3:.2f} mV, {vss_drop * 1e3:.2f} mV "
                                                   f"at {mean_amps * 1e3:.2f} mA"),
        ("grid resistance of the region", f"{ohms:.3f} ohm"),
        ("peak current over the window", f"{peak_amps * 1e3:.1f} mA in {args.window_ps:.0f} ps"),
        ("time constant", f"{tau_s * 1e12:.2f} ps"),
        ("droop without the grid (bound)", f"{local_v * 1e3:.0f} mV, "
                                            f"{100.0 * local_v / args.vdd:.1f}% of VDD"),
        ("droop (estimate)", f"{droop_v * 1e3:.1f} mV, {share:.2f}% of {args.vdd:.2f} V"),
    ]
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value}")
    verdict = "PASS" if share <= args.target_pct else "FAIL"
    print(f"lane droop: {share:.2f}% of VDD against {args.target_pct:.0f}% {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
