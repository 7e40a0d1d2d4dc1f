#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py  Changed registers and their fan-in cones
# ----------------------------------------------------------------------
"""Compares a new synthesized netlist with a routed base netlist.

Both are simulated from the same random values on ports, registers and
macro outputs. A register of the new netlist is new when the base has
no register of its name, and changed when its next state differs. Its
fan-in cone is traced back until a net whose values the base already
has, in either polarity; those nets are the cone's inputs. The cone is
written as RTL assigns for mapping onto spare cells, and as JSON.
"""

import argparse
import fnmatch
import glob
import json
import os
import pickle
import re
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402

WORDS = 4096
MIN_ONES = 16

# ----------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------


def library(extra, cache):
    if cache and os.path.exists(cache):
        with open(cache, "rb") as handle:
            cells = pickle.load(handle)
    else:
        root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        paths = sorted(path for path in glob.glob(os.path.join(root, "asap7sc7p5t_*_SS_nldm_2*.lib*"))
                       if "SRAM" not in path)
        cells = nl.read_liberty_functions(paths)
        if cache:
            with open(cache, "wb") as handle:
                pickle.dump(cells, handle)
    cells.update(nl.read_liberty_functions(extra))
    return cells


# ----------------------------------------------------------------------
# Simulation of both netlists
# ----------------------------------------------------------------------


class Values:
    """One random word array per source key.

    Each word draws every bus (a port or register vector without its
    index) in one of three ways: bits with the bus's own probability of
    a 1, small integers (so that decodes of a few values and all-zero
    buses are reached), or bits with a probability of their own.
    Registers are keyed by their inverting output.
    """

    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.table = {}
        self.groups = {}

    def bias(self):
        return self.random.choice([0.03, 0.1, 0.3, 0.5, 0.7, 0.9, 0.97], size=WORDS)

    def group(self, name):
        if name not in self.groups:
            mode = self.random.integers(0, 3, size=WORDS)
            width = self.random.integers(1, 7, size=WORDS)
            small = self.random.integers(0, 1 << 62, size=(WORDS, 64)) & ((1 << width[:, None]) - 1)
            self.groups[name] = (mode, self.bias(), small)
        return self.groups[name]

    def __call__(self, key):
        if key not in self.table:
            label = str(key[1] if key[0] == "port" else key[0]).split("$")[0].replace("\\", "")
            index = re.search(r"\[(\d+)\]$", label)
            index = int(index.group(1)) if index else 0
            mode, shared, small = self.group(re.sub(r"\[\d+\]", "", label))
            bias = np.where(mode == 0, shared, self.bias())
            bits = self.random.random((WORDS, 64)) < bias[:, None]
            integer = ((small >> index) & 1).astype(bool)
            if key[0] != "port" and len(key) == 3 and key[1] == "QN":
                integer = ~integer
            bits = np.where((mode == 1)[:, None], integer, bits)
            words = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
            self.table[key] = words
        return self.table[key]


def register_key(name, cell, pin, index):
    return (name, pin, index)


def sinks(circuit):
    """Name -> net of every flop D, clock-gate enable, macro input and output port."""
    result = {}
    for name, (cell, pins) in circuit.netlist.instances.items():
        info = circuit.library[cell]
        if info["kind"] == "ff":
            result[f"{name}/D"] = circuit.resolve(pins["D"][0])
        elif info["kind"] == "icg":
            result[f"{name}/ENA"] = circuit.resolve(pins["ENA"][0])
        elif info["kind"] == "macro":
            for pin, bits in pins.items():
                if pin in info["outputs"] or pin == "clk":
                    continue
                for index, bit in enumerate(reversed(bits)):
                    result[f"{name}/{pin}[{index}]"] = circuit.resolve(bit)
    for bit, direction in circuit.netlist.ports.items():
        if direction == "output":
            result[f"port/{bit}"] = circuit.resolve(bit)
    return result


def clock_path(circuit, instance):
    """The clock root of a flop and the enables of the gates on its way."""
    enables = []
    net = circuit.pin_net(instance, "CLK")
    for _ in range(200):
        driver = circuit.driver.get(net)
        if driver is None:
            return net, enables
        cell, pins = circuit.netlist.instances[driver[0]]
        info = circuit.library[cell]
        if info["kind"] == "icg":
            enables.append(circuit.resolve(pins["ENA"][0]))
            net = circuit.resolve(pins["CLK"][0])
        elif info["kind"] == "comb" and len([pin for pin in info["inputs"] if pin in pins]) == 1:
            net = circuit.resolve(pins[[pin for pin in info["inputs"] if pin in pins][0]][0])
        else:
            return net, enables
    raise RuntimeError(f"clock of {instance} does not end")


def next_state(circuit, values, instance):
    """Next state of a flop: its D where its clock gates are open."""
    cell, pins = circuit.netlist.instances[instance]
    data = values[circuit.resolve(pins["D"][0])]
    state = ~values[circuit.resolve(pins["QN"][0])]
    root, enables = clock_path(circuit, instance)
    enable = ~np.zeros_like(data)
    for net in enables:
        enable = enable & values[net]
    return (enable & data) | (~enable & state), root


def signature(array):
    return array.tobytes()


def ones(array):
    return int(sum(bin(int(word)).count("1") for word in array[:64]))


# ----------------------------------------------------------------------
# Rectification by one or two terms
# ----------------------------------------------------------------------
SCREEN = 256


def literal_pool(base_values, new_values, new, new_registers, usable):
    """Base nets and new registers' outputs that a term may use."""
    names, arrays = [], []
    for net, array in base_values.items():
        if net in ("1'b0", "1'b1") or net.startswith("spare_") or not usable(array):
            continue
        names.append((net, None))
        arrays.append(array)
    for net, (instance, pin) in new.driver.items():
        if instance in new_registers:
            names.append((net, instance))
            arrays.append(new_values[net])
    matrix = np.stack(arrays)
    return names, matrix


def rectify(new, old, pool, care=None):
    """('or'|'and'|'xor', terms) with new = old OP term, or None.

    A term is one literal or the AND of two. Each literal is a base net
    or a new register's output, either polarity. Where care is 0, the
    result may take either value.
    """
    names, matrix = pool
    if care is None:
        care = ~np.zeros_like(new)
    on, off = new & ~old & care, old & ~new & care
    if not on.any() and not off.any():
        return None
    if on.any() and off.any():
        target, operation = new ^ old, "xor"
        single = np.flatnonzero((((matrix[:, :SCREEN] ^ target[:SCREEN]) & care[:SCREEN]) == 0).all(axis=1))
        for index in single:
            if (((matrix[index] ^ target) & care) == 0).all():
                return operation, [(names[index][0], False, names[index][1])]
        return None
    # new = old | T with T covering 'on' and inside 'new', or
    # new = old & ~T with T covering 'off' and outside 'new'
    if on.any():
        operation, must, allowed = "or", on, new | ~care
    else:
        operation, must, allowed = "and", off, ~new | ~care
    for inverted in (False, True):
        candidates = ~matrix if inverted else matrix
        covering = np.flatnonzero(((must[:SCREEN] & ~candidates[:, :SCREEN]) == 0).all(axis=1))
        covering = [index for index in covering if not (must & ~candidates[index]).any()]
        for index in covering:
            if not (candidates[index] & ~allowed).any():
                return operation, [(names[index][0], inverted, names[index][1])]
        for first_position, first in enumerate(covering[:400]):
            for second in covering[first_position + 1:400]:
                term = candidates[first] & candidates[second]
                if not (term & ~allowed).any():
                    return operation, [(names[first][0], inverted, names[first][1]),
                                       (names[second][0], inverted, names[second][1])]
    # two literals of mixed polarity
    both = [(index, False) for index in np.flatnonzero(((must[:SCREEN] & ~matrix[:, :SCREEN]) == 0).all(axis=1))]
    both += [(index, True) for index in np.flatnonzero(((must[:SCREEN] & matrix[:, :SCREEN]) == 0).all(axis=1))]
    both = [(index, inverted) for index, inverted in both
            if not (must & ~(~matrix[index] if inverted else matrix[index])).any()][:600]
    for first_position, (first, first_inverted) in enumerate(both):
        first_value = ~matrix[first] if first_inverted else matrix[first]
        for second, second_inverted in both[first_position + 1:]:
            if second_inverted == first_inverted:
                continue
            term = first_value & (~matrix[second] if second_inverted else matrix[second])
            if not (term & ~allowed).any():
                return operation, [(names[first][0], first_inverted, names[first][1]),
                                   (names[second][0], second_inverted, names[second][1])]
    # up to four literals, each taken where it removes most wrong ones
    values = [(index, inverted, ~matrix[index] if inverted else matrix[index]) for index, inverted in both]
    term, chosen = ~np.zeros_like(new), []
    for _ in range(4):
        wrong = [(int(np.unpackbits((term & value & ~allowed).view(np.uint8)).sum()), index, inverted)
                 for index, inverted, value in values]
        count, index, inverted = min(wrong)
        term = term & (~matrix[index] if inverted else matrix[index])
        chosen.append((names[index][0], inverted, names[index][1]))
        if count == 0:
            return operation, chosen
    return None


def rectify_net(base, cells, values, sink_net, new, pool, depth=4):
    """(net, loads, operation, terms) with a term on a net of the sink's
    fan-in that gives the new value at the sink, or None.

    The net's loads must reach no other sink, so that all of them can move
    to the patched net. The sink is simulated with the net forced to 0 and
    to 1, and the net's new value matters only where the two differ.
    """
    functions = {}

    def gate(instance, pin):
        cell, pins = base.netlist.instances[instance]
        key = (cell, pin)
        if key not in functions:
            functions[key] = eval("lambda v, ZERO: " + nl.compile_function(cells[cell]["outputs"][pin]))
        return cell, pins, functions[key]

    # Comb cone of the sink, and each net's loads
    cone, level = {sink_net}, [sink_net]
    for _ in range(depth):
        following = []
        for net in level:
            driver = base.driver.get(net)
            if driver is None or cells[base.netlist.instances[driver[0]][0]]["kind"] != "comb":
                continue
            cell, pins, _ = gate(*driver)
            for pin in cells[cell]["inputs"]:
                if pin in pins:
                    source = base.resolve(pins[pin][0])
                    if source not in cone and source not in ("1'b0", "1'b1"):
                        cone.add(source)
                        following.append(source)
        level = following
    zero = np.zeros_like(new)

    for net in sorted(cone - {sink_net}):
        loads = base.loads.get(net, [])
        if not loads or net not in values:
            continue

        # Nets that depend on this one, each with loads only inside them
        dependent, order, closed = {net}, [], True
        frontier = [net]
        while frontier and closed:
            current = frontier.pop()
            if current == sink_net:
                continue
            if base.netlist.ports.get(current) == "output":
                closed = False
                break
            for instance, pin in base.loads.get(current, []):
                cell, pins = base.netlist.instances[instance]
                if cells[cell]["kind"] != "comb":
                    closed = False
                    break
                for output in cells[cell]["outputs"]:
                    if output not in pins:
                        continue
                    target = base.pin_net(instance, output)
                    if target not in cone:
                        closed = False
                        break
                    if target not in dependent:
                        dependent.add(target)
                        order.append((target, instance, output))
                        frontier.append(target)
        if not closed or sink_net not in dependent:
            continue

        def sink_value(forced):
            local = {net: forced}
            pending = list(order)
            while pending:
                left = []
                for target, instance, output in pending:
                    cell, pins, function = gate(instance, output)
                    inputs = {pin: base.resolve(pins[pin][0]) for pin in cells[cell]["inputs"] if pin in pins}
                    if any(source in dependent and source not in local for source in inputs.values()):
                        left.append((target, instance, output))
                        continue
                    local[target] = function({pin: local.get(source, values.get(source))
                                              for pin, source in inputs.items()}, zero)
                if len(left) == len(pending):
                    return None
                pending = left
            return local[sink_net]

        low, high = sink_value(zero), sink_value(~zero)
        if low is None or high is None:
            continue
        if ((low ^ new) & (high ^ new)).any():
            continue
        care = low ^ high
        wanted = (high & ~low & new) | (low & ~high & ~new)
        found = rectify(wanted, values[net], pool, care)
        if found is not None:
            return net, [list(load) for load in sorted(loads)], found[0], found[1]
    return None


# ----------------------------------------------------------------------
# Proofs of the matches
# ----------------------------------------------------------------------


def prove(checks, base, new, held, folder):
    """Names of the checks that do not hold, proved by SAT over the cones.

    A check is (name, new net or None, base net or None, expression over
    the two netlists' nets). Every leaf is a port, register or macro
    output, which both netlists share by name.
    """
    lines, leaves = [], set()
    done_new, done_base = {}, {}
    outputs = []
    for index, check in enumerate(checks):
        name, expression = check[0], check[1]
        text = expression
        # {cut:NET} is the base's NET with one net of its cone replaced
        # by the patched expression that the check carries
        done_cut = {}
        if len(check) > 2:
            cut_net, cut_expression = check[2]
            for kind, net in re.findall(r"\{(new|base):([^}]*)\}", cut_expression):
                value = nl.cone_verilog(base, net, "b_", held, lines, leaves, done_base)
                cut_expression = cut_expression.replace("{" + kind + ":" + net + "}", value)
            done_cut[cut_net] = f"({cut_expression})"
        for kind, net in re.findall(r"\{(new|base|cut):([^}]*)\}", expression):
            if kind == "new":
                value = nl.cone_verilog(new, net, "n_", held, lines, leaves, done_new)
            elif kind == "base":
                value = nl.cone_verilog(base, net, "b_", held, lines, leaves, done_base)
            else:
                value = nl.cone_verilog(base, net, f"c{index}_", held, lines, leaves, done_cut)
            text = text.replace("{" + kind + ":" + net + "}", value)
        lines.append(f"  assign ok_{index} = {text};")
        outputs.append(f"ok_{index}")
    ports = [f"input {leaf}" for leaf in sorted(leaves)] + [f"output {name}" for name in outputs]
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "miter.v")
    with open(path, "w") as handle:
        handle.write("module miter (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(lines) + "\nendmodule\n")
    script = ["read_verilog " + path, "hierarchy -top miter", "opt_clean"]
    script += [f"sat -prove {name} 1" for name in outputs]
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "miter.log"), "-s",
                             os.path.join(folder, "miter.ys")], capture_output=True, text=True)
    with open(os.path.join(folder, "miter.log")) as handle:
        log = handle.read()
    verdicts = re.findall(r"(SUCCESS!|FAIL!)", log)
    if result.returncode != 0 or len(verdicts) != len(outputs):
        raise SystemExit(f"eco_cones: the proof of the matches did not run (see {folder}/miter.log)")
    return [checks[index][0] for index, verdict in enumerate(verdicts) if verdict != "SUCCESS!"]


# ----------------------------------------------------------------------
# Cone extraction
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of macros")
    parser.add_argument("--cache", help="pickle of the kit's cell functions")
    parser.add_argument("--hold", action="append", default=["scan_en"], help="input held at 0 in the base")
    parser.add_argument("--out", required=True, help="JSON of the patch")
    parser.add_argument("--rtl", required=True, help="RTL of the cones, for mapping")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ignore", action="append", default=["port/scan_out*", "spare_*"],
                        help="sinks that the comparison leaves out (inserted after synthesis, spares)")
    parser.add_argument("--scan", action="store_true", help="give each new register a scan mux")
    parser.add_argument("--cones", action="store_true",
                        help="patch every changed register by its whole new cone")
    args = parser.parse_args()

    cells = library(args.lib, args.cache)
    base = nl.Circuit(nl.Netlist(args.base), cells)
    new = nl.Circuit(nl.Netlist(args.new), cells)
    values = Values(args.seed)
    base_values = base.simulate(values, WORDS, register_key, zero_inputs=args.hold)
    new_values = new.simulate(values, WORDS, register_key, zero_inputs=args.hold)

    # Base nets by their values, either polarity
    known = {}
    for net, array in base_values.items():
        if net in ("1'b0", "1'b1") or net.startswith("spare_"):
            continue
        known.setdefault(signature(array), []).append((net, False))
        known.setdefault(signature(~array), []).append((net, True))

    def kept(table):
        return {sink: net for sink, net in table.items()
                if not any(fnmatch.fnmatch(sink, pattern) for pattern in args.ignore)}

    base_sinks = kept(sinks(base))
    new_sinks = kept(sinks(new))
    base_registers = {name for name, (cell, pins) in base.netlist.instances.items()
                      if cells[cell]["kind"] == "ff"}
    changed, added, missing = [], [], []
    roots = {}
    for sink, net in sorted(new_sinks.items()):
        instance = sink.split("/")[0]
        if sink not in base_sinks:
            if instance in base_registers or sink.startswith("port/"):
                missing.append(sink)
            added.append(sink)
            continue
        if sink.endswith("/D"):
            new_next, new_root = next_state(new, new_values, instance)
            base_next, base_root = next_state(base, base_values, instance)
            roots[instance] = (new_root, base_root)
            if signature(new_next) != signature(base_next):
                changed.append(sink)
        elif signature(new_values[net]) != signature(base_values[base_sinks[sink]]):
            changed.append(sink)
    dropped = sorted(set(base_sinks) - set(new_sinks))

    # Cones, cut at nets that the base has
    def usable(array):
        count = ones(array)
        return MIN_ONES <= count <= 64 * 64 - MIN_ONES

    new_registers = {sink.split("/")[0] for sink in added
                     if cells[new.netlist.instances[sink.split("/")[0]][0]]["kind"] == "ff"}
    literals = literal_pool(base_values, new_values, new, new_registers, usable)
    refuted_nets, refuted_sinks, refuted_candidates = set(), set(), set()

    # Each round traces the cones, then proves every match that they
    # rest on. A match that does not hold is dropped and the cones are
    # traced again, deeper.
    for attempt in range(8):
        gates, inputs, outputs, rectified = {}, {}, {}, {}

        def trace(net):
            if net in ("1'b0", "1'b1"):
                return
            driver = new.driver.get(net)
            if driver is not None and driver[0] in new_registers:
                inputs[net] = {"register": driver[0], "pin": driver[1]}
                return
            if net in new_values and usable(new_values[net]) and net not in refuted_nets:
                match = [candidate for candidate in known.get(signature(new_values[net]), [])
                         if (net, candidate[0]) not in refuted_candidates][:12]
                if match:
                    inputs[net] = {"base_net": match[0][0], "inverted": match[0][1], "candidates": match}
                    return
            if driver is None:
                raise SystemExit(f"cone reaches {net}, which the base lacks and nothing drives")
            instance, pin = driver
            cell, pins = new.netlist.instances[instance]
            info = cells[cell]
            if info["kind"] != "comb":
                raise SystemExit(f"cone reaches {instance} ({cell}), which the base lacks")
            if instance in gates:
                return
            gates[instance] = {"cell": cell, "function": info["outputs"][pin], "output": net,
                               "inputs": {name: new.resolve(pins[name][0]) for name in info["inputs"] if name in pins}}
            for name in info["inputs"]:
                if name in pins:
                    trace(new.resolve(pins[name][0]))

        # A changed register whose new input is its old input with one
        # term set, cleared or flipped keeps its base cone, and the
        # patch adds that term in front of its D pin.
        for sink in changed:
            if args.cones or not sink.endswith("/D") or sink in refuted_sinks:
                continue
            found = rectify(new_values[new_sinks[sink]], base_values[base_sinks[sink]], literals)
            if found is not None:
                operation, terms = found
                rectified[sink] = {"old": base_sinks[sink], "operation": operation, "terms": terms}
            else:
                # The term may also stand on a net inside the D pin's cone
                # whose loads reach that pin alone
                found = rectify_net(base, cells, base_values, base_sinks[sink], new_values[new_sinks[sink]], literals)
                if found is None:
                    continue
                net, loads, operation, terms = found
                rectified[sink] = {"old": net, "loads": loads, "operation": operation, "terms": terms}
            for net, inverted, register in terms:
                if register:
                    inputs[net] = {"register": register, "pin": "QN"}
                else:
                    inputs[f"base:{net}"] = {"base_net": net, "inverted": False, "candidates": [(net, False)]}

        for sink in changed + [sink for sink in added if sink.split("/")[0] in new_registers]:
            if sink in rectified:
                continue
            outputs[sink] = new_sinks[sink]
            trace(new_sinks[sink])

        checks = []
        for net, source in sorted(inputs.items()):
            if "base_net" not in source or net.startswith("base:"):
                continue
            for candidate, inverted in source["candidates"]:
                sign = "~" if inverted else ""
                checks.append((("match", net, candidate), f"{{new:{net}}} == {sign}{{base:{candidate}}}"))
        for sink, fix in sorted(rectified.items()):
            factors = []
            for net, inverted, register in fix["terms"]:
                factors.append(("~" if inverted else "") + ("{new:%s}" % net if register else "{base:%s}" % net))
            term = " & ".join(factors)
            patched = {"or": f"{{base:{fix['old']}}} | ({term})", "and": f"{{base:{fix['old']}}} & ~({term})",
                       "xor": f"{{base:{fix['old']}}} ^ ({term})"}[fix["operation"]]
            if "loads" in fix:
                checks.append((("rectify", sink), f"{{new:{new_sinks[sink]}}} == {{cut:{base_sinks[sink]}}}",
                               (fix["old"], patched)))
            else:
                checks.append((("rectify", sink), f"{{new:{new_sinks[sink]}}} == ({patched})"))
        failed = prove(checks, base, new, set(args.hold), os.path.join(os.path.dirname(os.path.abspath(args.out)), "proof"))
        print(f"round {attempt + 1}: {len(gates)} cone gates, {len(rectified)} registers patched by a term, "
              f"{len(checks)} matches proved, {len(failed)} refuted")
        if not failed:
            break
        for item in failed:
            if item[0] == "rectify":
                refuted_sinks.add(item[1])
            else:
                refuted_candidates.add((item[1], item[2]))
        for net, source in inputs.items():
            if "candidates" in source and not net.startswith("base:"):
                source["candidates"] = [candidate for candidate in source["candidates"]
                                        if (net, candidate[0]) not in refuted_candidates]
                if not source["candidates"]:
                    refuted_nets.add(net)
    else:
        raise SystemExit("eco_cones: matches still refuted after eight rounds")

    for net, source in inputs.items():
        if "candidates" in source:
            source["candidates"] = [candidate for candidate in source["candidates"]
                                    if (net, candidate[0]) not in refuted_candidates]
            source["base_net"], source["inverted"] = source["candidates"][0]

    report = {"changed": changed, "added": added, "dropped": dropped, "missing": missing,
              "new_registers": sorted(new_registers), "outputs": outputs,
              "inputs": inputs, "gates": gates, "rectified": rectified,
              "register_clocks": {name: new.resolve(new.netlist.instances[name][1]["CLK"][0])
                                  for name in sorted(new_registers)}}
    write_rtl(args.rtl, report, args.scan)
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    print(f"changed sinks {len(changed)}, added {len(added)}, dropped {len(dropped)}, "
          f"new registers {len(new_registers)}, cone gates {len(gates)}, cone inputs {len(inputs)}")
    for sink in changed:
        how = rectified.get(sink)
        where = f" on net {how['old']} of its cone" if how and "loads" in how else ""
        print(f"  changed {sink}" + (f": {how['operation']} {how['terms']}{where}" if how else ": whole cone"))
    for sink in dropped:
        print(f"  dropped {sink}")


def identifier(net):
    return "n_" + "".join(char if char.isalnum() else "_" for char in net)


def write_rtl(path, report, scan):
    """The cones as one module of assigns, each gate from its function.

    Inputs are named by the base's nets (b_), the new registers' outputs
    (r_) and, with scan, the scan enable and each new register's scan
    input. Outputs are named by the sinks (o_).
    """
    names, inputs, body = {}, {}, []
    for net, source in sorted(report["inputs"].items()):
        if net.startswith("base:"):
            port = "b_" + identifier(source["base_net"])[2:]
            inputs[port] = {"base_net": source["base_net"], "candidates": source["candidates"]}
            continue
        if "base_net" in source:
            port = "b_" + identifier(source["base_net"])[2:]
            inputs[port] = {"base_net": source["base_net"],
                            "candidates": [(candidate, inverted != source["inverted"])
                                           for candidate, inverted in source["candidates"]]}
            names[net] = f"(~{port})" if source["inverted"] else port
        else:
            port = "r_" + identifier(source["register"])[2:]
            inputs[port] = {"register": source["register"]}
            names[net] = port

    def name(net):
        return names.setdefault(net, identifier(net))

    for instance, gate in sorted(report["gates"].items()):
        expression = nl.compile_function(gate["function"])
        for pin, net in gate["inputs"].items():
            expression = expression.replace(f"v['{pin}']", name(net))
        expression = expression.replace("ZERO", "1'b0")
        body.append(f"  wire {name(gate['output'])};")
        body.append(f"  assign {name(gate['output'])} = {expression};")
    outputs = []
    for sink, fix in sorted(report["rectified"].items()):
        port = "o_" + identifier(sink)[2:]
        present = "b_" + identifier(fix["old"])[2:]
        inputs.setdefault(present, {"base_net": fix["old"], "candidates": [(fix["old"], False)]})
        factors = []
        for net, inverted, register in fix["terms"]:
            if register:
                value = "r_" + identifier(register)[2:]
            else:
                value = "b_" + identifier(net)[2:]
            factors.append(f"~{value}" if inverted else value)
        term = " & ".join(factors)
        expression = {"or": f"{present} | ({term})", "and": f"{present} & ~({term})",
                      "xor": f"{present} ^ ({term})"}[fix["operation"]]
        body.append(f"  assign {port} = {expression};")
        outputs.append(port)
    for sink, net in sorted(report["outputs"].items()):
        port = "o_" + identifier(sink)[2:]
        instance = sink.split("/")[0]
        if scan and instance in report["new_registers"]:
            select = "r_" + identifier(instance)[2:]
            scan_in = "s_" + identifier(instance)[2:]
            inputs[scan_in] = {"scan_in": instance}
            body.append(f"  assign {port} = scan_enable ? {scan_in} : {name(net)};")
        else:
            body.append(f"  assign {port} = {name(net)};")
        outputs.append(port)
    if scan:
        inputs["scan_enable"] = {"scan_enable": True}
    declarations = [f"  input  wire {port}" for port in sorted(inputs)] + [f"  output wire {port}" for port in outputs]
    with open(path, "w") as handle:
        handle.write("module eco_cones (\n" + ",\n".join(declarations) + "\n);\n")
        handle.write("\n".join(body) + "\nendmodule\n")
    report["rtl_inputs"] = inputs


if __name__ == "__main__":
    main()
