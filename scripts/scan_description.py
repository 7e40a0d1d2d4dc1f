#!/usr/bin/env python3
# ======================================================================
# scan_description.py : scan chains traced through a final netlist
# ======================================================================
"""Trace every scan chain of a final netlist from its scan-in port to its
scan-out port, and write the chains with their lengths, clocks, lockup
latches and flop order. The counts are held against the chain stitch's
own report or log."""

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
SPARE_PREFIX = "spare_"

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
# Tracing
# ----------------------------------------------------------------------
class Chain:
    def __init__(self):
        self.elements = []
        self.inverted = False


def forward(module, net, modules, scan_out):
    """Next chain element behind a net, through buffers and inverters only."""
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
            master = module.instances[instance][0]
            if master in modules and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", instance, inverted))
            elif BUFFER.match(master) and pin == "A":
                stack.append((module.instances[instance][1]["Y"][0], inverted))
            elif INVERTER.match(master) and pin == "A":
                stack.append((module.instances[instance][1]["Y"][0], not inverted))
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

    # Every scan flop of the design lies on exactly one chain. Spare flops
    # are tied off and stay off the chains, so they are counted apart.
    def count_flops(module):
        scan, plain, spare = 0, 0, 0
        for name, (master, _) in module.instances.items():
            if master in modules:
                inner_scan, inner_plain, inner_spare = count_flops(modules[master])
                scan += inner_scan
                plain += inner_plain
                spare += inner_spare
            elif name.startswith(SPARE_PREFIX) and PLAIN_FLOP.match(master) and not LOCKUP.match(master):
                spare += 1
            elif SCAN_FLOP.match(master):
                scan += 1
            elif PLAIN_FLOP.match(master) and not LOCKUP.match(master):
                plain += 1
        return scan, plain, spare

    scan_flops, plain_flops, spare_flops = count_flops(top)
    on_chains = [name for chain, _ in chains.values() for kind, name, _ in chain.elements if kind == "flop"]
    if len(on_chains) != len(set(on_chains)):
        faults.append("a flop lies on two chains")
    if len(on_chains) != scan_flops:
        faults.append(f"{len(on_chains)} flops on chains against {scan_flops} scan flops")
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
    lines.append(f"{len(chains)} chains, {len(on_chains)} scan flops, {plain_flops} flops without scan, "
                 f"{spare_flops} spare flops left out")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    if args.order:
        with args.order.open("w") as order:
            for index in sorted(chains):
                chain, end = chains[index]
                order.write(f"chain {index} {args.scan_in}[{index}] {end}\n")
                for kind, name, clock in chain.elements:
                    order.write(f"  {kind:<6} {clock:<6} {name}\n")

    if spare_flops:
        print(f"scan description: {spare_flops} spare flops ({SPARE_PREFIX}*) left out of the chains")
    for fault in faults:
        print(f"scan description: {fault} FAIL")
    print(f"scan description: {len(chains)} chains, {len(on_chains)} of {scan_flops} scan flops, "
          f"{len(faults)} faults, {args.out} " + ("PASS" if not faults else "FAIL"))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
