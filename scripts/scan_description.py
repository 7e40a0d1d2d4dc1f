#!/usr/bin/env python3
# ======================================================================
# scan_description.py : scan chains traced through a final netlist
# ======================================================================
"""Trace every scan chain of a final netlist from its scan-in port to its
scan-out port, and write the chains with their lengths, clocks, lockup
latches and flop order. The counts are held against the chain stitch's
own report or log.

Spare flops are scan flops in the chains, used by a metal change or not,
and no chain may end on one, since it has no reset and its D is tied. A
chain is followed through any gate whose output, with the scan enable at 1
and the tie cells' constants, is its input or the input's inverse."""

import argparse
import collections
import hashlib
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE_PREFIX = "spare_"

# Combinational cells that a chain may pass in shift mode, output pin Y
GATES = [
    (BUFFER, ("A",), lambda v: v["A"]),
    (INVERTER, ("A",), lambda v: 1 - v["A"]),
    (re.compile(r"^NAND2x"), ("A", "B"), lambda v: 1 - (v["A"] & v["B"])),
    (re.compile(r"^NOR2x"), ("A", "B"), lambda v: 1 - (v["A"] | v["B"])),
    (re.compile(r"^XOR2x"), ("A", "B"), lambda v: v["A"] ^ v["B"]),
    (re.compile(r"^AOI22x"), ("A1", "A2", "B1", "B2"), lambda v: 1 - ((v["A1"] & v["A2"]) | (v["B1"] & v["B2"]))),
    (re.compile(r"^OAI22x"), ("A1", "A2", "B1", "B2"), lambda v: 1 - ((v["A1"] | v["A2"]) & (v["B1"] | v["B2"]))),
]

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*$", re.S)
ASSIGNMENT = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def net_name(text):
    return text.strip().lstrip("\\").replace("\\", "")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.input_bits = set()
        self.output_bits = set()
        self.instances = {}
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        self.aliases = collections.defaultdict(list)
        self.alias_source = {}
        self.constants = {}

    def connect(self, instance, pin, net, output):
        if output:
            self.driver[net] = (instance, pin)
        else:
            self.sinks[net].append((instance, pin))


def expand(expression, module):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(expand(part, module))
        return bits
    name = net_name(expression)
    if name in module.widths and module.widths[name] is not None:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            modules[module.name] = module
            body = match.group(3)
            for statement in body.split(";"):
                if not statement.strip():
                    continue
                declared = DECLARATION.match(statement)
                if declared:
                    kind, high, low, names = declared.groups()
                    for name in names.split(","):
                        name = net_name(name)
                        module.widths[name] = (int(high), int(low)) if high is not None else None
                        if kind in ("input", "output"):
                            getattr(module, kind + "s").append(name)
                            getattr(module, kind + "_bits").update(pin_bits(module, name))
                    continue
                # The router writes an output port that equals an internal
                # net as an assignment, which passes the bit on unchanged.
                assignment = ASSIGNMENT.match(statement)
                if assignment:
                    targets = expand(assignment.group(1), module)
                    sources = expand(assignment.group(2), module)
                    if len(targets) != len(sources):
                        raise ValueError(f"{path}: widths differ in: {statement.strip()[:80]}")
                    for target, source in zip(targets, sources):
                        module.aliases[source].append(target)
                        module.alias_source[target] = source
                    continue
                instance = STATEMENT.match(statement)
                if not instance:
                    raise ValueError(f"{path}: cannot read statement: {statement.strip()[:80]}")
                master, name, connections = instance.groups()
                module.instances[net_name(name)] = (master, {})
                for pin, expression in CONNECTION.findall(connections):
                    module.instances[net_name(name)][1][pin] = expand(expression, module)
    return modules


def pin_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def index_connections(modules):
    for module in modules.values():
        for instance, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    names = pin_bits(child, pin)
                    output = pin in child.outputs
                    for bit_name, net in zip(names, bits):
                        module.connect(instance, bit_name, net, output)
                else:
                    for net in bits:
                        module.connect(instance, pin, net, pin in OUTPUT_PINS)


# ----------------------------------------------------------------------
# Shift-mode constants
# ----------------------------------------------------------------------
def gate_of(master):
    for pattern, inputs, function in GATES:
        if pattern.match(master):
            return inputs, function
    return None


def response(inputs, function, values, chain=()):
    """Output of a gate over every value of its inputs that values leaves
    unknown: 0 or 1 when constant, 'pass' or 'invert' when it follows the
    value on the chain pins, and None otherwise."""
    open_pins = [pin for pin in inputs if values.get(pin) is None and pin not in chain]
    outputs = set()
    follows = inverts = bool(chain)
    for code in range(1 << (len(open_pins) + 1)):
        assigned = dict(values)
        for index, pin in enumerate(open_pins):
            assigned[pin] = (code >> index) & 1
        bit = (code >> len(open_pins)) & 1
        for pin in chain:
            assigned[pin] = bit
        output = function(assigned)
        outputs.add(output)
        follows &= output == bit
        inverts &= output != bit
    if len(outputs) == 1:
        return outputs.pop()
    return "pass" if follows else "invert" if inverts else None


def shift_constants(module, enable):
    """Nets that are constant in shift mode: tie outputs, the scan enable at
    1, and what the gates of GATES make of them."""
    values = {}
    stack = []
    for instance, (master, pins) in module.instances.items():
        if TIE.match(master):
            for net in pins.get("H", []) + pins.get("L", []):
                stack.append((net, 1 if master.startswith("TIEHI") else 0))
    for bit in pin_bits(module, enable) if enable in module.inputs else []:
        stack.append((bit, 1))
    while stack:
        net, value = stack.pop()
        if net in values:
            continue
        values[net] = value
        for alias in module.aliases.get(net, []):
            stack.append((alias, value))
        for instance, _ in module.sinks.get(net, []):
            master, pins = module.instances[instance]
            gate = gate_of(master)
            if gate is None or not pins.get("Y"):
                continue
            inputs, function = gate
            known = {pin: values.get(pins[pin][0]) if pins.get(pin) else None for pin in inputs}
            output = response(inputs, function, known)
            if output in (0, 1):
                stack.append((pins["Y"][0], output))
    module.constants = values


def spare_flop_used(module, instance):
    """A spare flop is in use once its D pin has left the tie nets."""
    pins = module.instances[instance][1]
    net = pins.get("D", [None])[0]
    if not net:
        return False
    driver = module.driver.get(module.alias_source.get(net, net))
    return not (driver and TIE.match(module.instances[driver[0]][0]))


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------
class Chain:
    def __init__(self):
        self.elements = []
        self.inverted = False


def forward(module, net, modules, scan_out):
    """Next chain element behind a net, through gates that pass it in shift mode."""
    found = []
    seen = set()
    stack = [(net, False)]
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in module.output_bits and current.startswith(scan_out + "["):
            found.append(("port", current, inverted))
        for alias in module.aliases.get(current, []):
            stack.append((alias, inverted))
        for instance, pin in module.sinks.get(current, []):
            master, pins = module.instances[instance]
            gate = gate_of(master)
            if master in modules and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", instance, inverted))
            elif gate and pin in gate[0] and pins.get("Y"):
                inputs, function = gate
                chain = [other for other in inputs if pins.get(other) == [current]]
                known = {other: module.constants.get(pins[other][0]) if pins.get(other) else None
                         for other in inputs if other not in chain}
                passed = response(inputs, function, known, chain)
                if passed in ("pass", "invert"):
                    stack.append((pins["Y"][0], inverted ^ (passed == "invert")))
    return found


def clock_root(module, instance, pin="CLK"):
    """Port that a clock pin reaches back through buffers, inverters and gates."""
    net = module.instances[instance][1][pin][0]
    for _ in range(200):
        if net in module.input_bits:
            return net
        if net in module.alias_source:
            net = module.alias_source[net]
            continue
        source = module.driver.get(net)
        if source is None:
            return "none"
        driver, driver_pin = source
        master, pins = module.instances[driver]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins["A"][0]
        elif CLOCK_GATE.match(master):
            net = pins["CLK"][0]
        else:
            return f"{driver}/{driver_pin}"
    return "loop"


def trace(module, start, modules, scan_out, context=""):
    """Follow one chain from the net of a scan-in bit to a scan-out port."""
    chain = Chain()
    net = start
    for _ in range(100000):
        found = forward(module, net, modules, scan_out)
        if len(found) != 1:
            names = ", ".join(str(item[1]) for item in found) or "nothing"
            raise ValueError(f"{context}{net} leads to {names}")
        kind, target, inverted = found[0]
        chain.inverted ^= inverted
        if kind == "port":
            return chain, target
        if kind == "flop":
            chain.elements.append(("flop", context + target, clock_root(module, target)))
            chain.inverted ^= True
            net = module.instances[target][1]["QN"][0]
        elif kind == "lockup":
            chain.elements.append(("lockup", context + target, clock_root(module, target)))
            net = module.instances[target][1]["Q"][0]
        else:
            instance, pin = target
            child = modules[module.instances[instance][0]]
            inner, inner_out = trace(child, pin, modules, scan_out, context + instance + "/")
            for element_kind, name, clock in inner.elements:
                if clock in child.input_bits:
                    clock = clock_root(module, instance, clock)
                chain.elements.append((element_kind, name, clock))
            chain.inverted ^= inner.inverted
            net = child_output_net(module, instance, inner_out)
    raise ValueError(f"{context}{start} does not end")


def child_output_net(module, instance, bit_name):
    for net, (driver, pin) in module.driver.items():
        if driver == instance and pin == bit_name:
            return net
    raise ValueError(f"{instance}/{bit_name} drives nothing")


def clock_runs(elements):
    runs = []
    for kind, _, clock in elements:
        if kind != "flop":
            continue
        if runs and runs[-1][0] == clock:
            runs[-1][1] += 1
        else:
            runs.append([clock, 1])
    return ", ".join(f"{clock} {count}" for clock, count in runs)


# ----------------------------------------------------------------------
# Stitch reports
# ----------------------------------------------------------------------
def read_stitch(path):
    """{scan-in index: (flops, last flop)} from the stitch's report or log."""
    stitched = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s*$", line)
        if match:
            stitched[int(match.group(1))] = (int(match.group(2)), net_name(match.group(4)))
            continue
        match = re.match(r"^scan: chain (\d+) has (\d+) flops, ends at (\S+)\s*$", line)
        if match:
            stitched[int(match.group(1))] = (int(match.group(2)), net_name(match.group(3)))
    return stitched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitch", action="append", default=[], type=pathlib.Path,
                        help="chain report or log of the stitch, for the chains it made")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="chain table")
    parser.add_argument("--order", type=pathlib.Path, help="flop order of every chain")
    args = parser.parse_args()

    faults = []
    try:
        modules = read_netlists(args.netlist)
        index_connections(modules)
        for module in modules.values():
            shift_constants(module, args.scan_enable)
        top = modules[args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"scan description FAIL (cannot read the netlists: {error})")
        return 1

    chains = {}
    for bit in pin_bits(top, args.scan_in):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        try:
            chain, end = trace(top, bit, modules, args.scan_out)
        except ValueError as error:
            faults.append(f"chain {index}: {error}")
            continue
        chains[index] = (chain, end)

    # Every scan flop of the design lies on exactly one chain, spare flops
    # included.
    def count_flops(module, context=""):
        counts = {"scan": 0, "plain": 0}
        spares, used = [], []
        for name, (master, _) in module.instances.items():
            if master in modules:
                inner, inner_spares, inner_used = count_flops(modules[master], context + name + "/")
                for key in counts:
                    counts[key] += inner[key]
                spares += inner_spares
                used += inner_used
            elif SCAN_FLOP.match(master) and name.startswith(SPARE_PREFIX):
                spares.append(context + name)
                if spare_flop_used(module, name):
                    used.append(context + name)
            elif SCAN_FLOP.match(master):
                counts["scan"] += 1
            elif PLAIN_FLOP.match(master) and not LOCKUP.match(master):
                counts["plain"] += 1
        return counts, spares, used

    counts, spares, used_spares = count_flops(top)
    scan_flops, plain_flops = counts["scan"], counts["plain"]
    expected = scan_flops + len(spares)
    on_chains = [name for chain, _ in chains.values() for kind, name, _ in chain.elements if kind == "flop"]
    if len(on_chains) != len(set(on_chains)):
        faults.append("a flop lies on two chains")
    if len(on_chains) != expected:
        faults.append(f"{len(on_chains)} flops on chains against {scan_flops} scan flops "
                      f"and {len(spares)} spare flops")
    for name in sorted(set(spares) - set(on_chains)):
        faults.append(f"spare flop {name} is on no chain")
    for index, (chain, _) in sorted(chains.items()):
        flops = [name for kind, name, _ in chain.elements if kind == "flop"]
        if flops and flops[-1].split("/")[-1].startswith(SPARE_PREFIX):
            faults.append(f"chain {index} ends on spare flop {flops[-1]}, which is unknown after reset")
    if plain_flops:
        faults.append(f"{plain_flops} flops without scan")

    for path in args.stitch:
        stitched = read_stitch(path) if path.is_file() else {}
        if not stitched:
            faults.append(f"no chain found in the stitch output {path}")
        for index, (flops, last) in sorted(stitched.items()):
            if index not in chains:
                faults.append(f"chain {index} of {path} not traced")
                continue
            elements = [element for element in chains[index][0].elements if element[0] == "flop"]
            if len(elements) != flops or elements[-1][1].split("/")[-1] != last:
                faults.append(f"chain {index}: {len(elements)} flops ending at {elements[-1][1]}, "
                              f"the stitch gave {flops} ending at {last}")

    # Chain table
    digests = [f"{path} sha256 {hashlib.sha256(path.read_bytes()).hexdigest()}" for path in args.netlist]
    lines = [f"scan chains of {args.top}", *digests,
             f"scan enable {args.scan_enable}, 1 while shifting",
             "Every scan flop inverts from SI to QN. The column inverted tells whether",
             "scan_out carries scan_in inverted after the chain's length in shift cycles.",
             "Spare flops (spare_*) have no reset and stay unknown until shifted.",
             "",
             f"{'chain':>5}  {'scan-in':<12} {'scan-out':<12} {'flops':>5}  {'lockups':>7}  "
             f"{'inverted':<8}  {'clocks in shift order':<28} first flop / last flop"]
    for index in sorted(chains):
        chain, end = chains[index]
        flops = [element for element in chain.elements if element[0] == "flop"]
        lockups = [element for element in chain.elements if element[0] == "lockup"]
        lines.append(f"{index:>5}  {args.scan_in + f'[{index}]':<12} {end:<12} {len(flops):>5}  "
                     f"{len(lockups):>7}  {'yes' if chain.inverted else 'no':<8}  "
                     f"{clock_runs(chain.elements):<28} {flops[0][1]} / {flops[-1][1]}")
        for _, name, clock in lockups:
            lines.append(f"{'':>7}lockup {name} on {clock}")
    lines.append("")
    lines.append(f"{len(chains)} chains, {len(on_chains)} flops of which {len(spares)} spare flops "
                 f"({len(used_spares)} in use), {plain_flops} flops without scan")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    if args.order:
        with args.order.open("w") as order:
            for index in sorted(chains):
                chain, end = chains[index]
                order.write(f"chain {index} {args.scan_in}[{index}] {end}\n")
                for kind, name, clock in chain.elements:
                    order.write(f"  {kind:<6} {clock:<6} {name}\n")

    if used_spares:
        print(f"scan description: {len(used_spares)} spare flops in use: " + " ".join(used_spares))
    for fault in faults:
        print(f"scan description: {fault} FAIL")
    print(f"scan description: {len(chains)} chains, {len(on_chains)} of {expected} flops "
          f"({scan_flops} scan flops, {len(spares)} spare flops), "
          f"{len(faults)} faults, {args.out} " + ("PASS" if not faults else "FAIL"))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
