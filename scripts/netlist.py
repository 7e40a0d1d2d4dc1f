# ----------------------------------------------------------------------
# netlist.py  Gate-level netlist reader and bit-parallel simulator
# ----------------------------------------------------------------------
"""Flat gate-level Verilog as the synthesis and the router write it.

Every net is resolved to single bits. Cell functions come from the
kit's Liberty files, so that a netlist can be simulated without the
cell models.
"""

import gzip
import re
from collections import defaultdict

import numpy as np

# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------


def _liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty_functions(paths):
    """Cell name -> {'inputs', 'outputs': {pin: function}, 'kind'}."""
    cells = {}
    cell_re = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    for path in paths:
        text = _liberty_text(path)
        for match in cell_re.finditer(text):
            name = match.group(1)
            if name in cells:
                continue
            depth, index = 1, match.end()
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[match.end():index]
            cells[name] = _parse_cell(body)
    return cells


def _parse_cell(body):
    kind = "comb"
    if re.search(r"\bclock_gating_integrated_cell\b", body):
        kind = "icg"
    elif re.search(r"\bff\s*\(", body):
        kind = "ff"
    elif re.search(r"\blatch\s*\(", body):
        kind = "latch"
    inputs, outputs = [], {}
    for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
        depth, index = 1, pin.end()
        while depth and index < len(body):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
            index += 1
        pin_body = body[pin.end():index]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        direction = direction.group(1) if direction else "input"
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
        if direction == "output":
            outputs[pin.group(1)] = function.group(1) if function else None
        else:
            inputs.append(pin.group(1))
    if kind == "comb" and any(function is None for function in outputs.values()):
        kind = "macro"
    return {"kind": kind, "inputs": inputs, "outputs": outputs}


_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!()&*|+^']|1|0)")


def compile_function(text):
    """A Liberty function as a Python expression over a dict of arrays."""
    tokens = [token for token in _TOKEN.findall(text) if token]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expr_or()
            take()
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "ZERO" if token == "0" else "(~ZERO)"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def expr_and():
        left = primary()
        while peek() not in (None, "|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {primary()})"
        return left

    def expr_xor():
        left = expr_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {expr_and()})"
        return left

    def expr_or():
        left = expr_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {expr_xor()})"
        return left

    return expr_or()


# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

_ID = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class Netlist:
    """One flat module: ports, instances and assigns, all by bit."""

    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}          # bit -> 'input' | 'output'
        self.widths = {}         # name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bits]})
        self.assigns = []        # (lhs bit, rhs bit or constant)
        self._read(path, top)

    # -- names --------------------------------------------------------
    @staticmethod
    def clean(name):
        """Escaped names keep their brackets escaped, as the database has them."""
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].replace("[", "\\[").replace("]", "\\]")
        return name

    def _bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:-1]
            bits = []
            for part in _split_top(inner):
                bits.extend(self._bits(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2)]
            digits = constant.group(3).replace("_", "")
            value = int(digits.replace("x", "0").replace("X", "0").replace("z", "0").replace("Z", "0"), base)
            return ["1'b1" if (value >> index) & 1 else "1'b0" for index in reversed(range(width))]
        select = re.fullmatch(r"(" + _ID + r")\s*\[(\d+)(?::(\d+))?\]", expression)
        if select:
            name = self.clean(select.group(1))
            high = int(select.group(2))
            if select.group(3) is None:
                return [f"{name}[{high}]"]
            low = int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        name = self.clean(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(" + _ID + r")(.*?)\bendmodule", text, flags=re.S)
        if top is not None:
            modules = [module for module in modules if self.clean(module[0]) == top]
        if not modules:
            raise ValueError(f"{path}: no module")
        self.name, body = self.clean(modules[-1][0]), modules[-1][1]
        header_end = body.index(";")
        statements = _statements(body[header_end + 1:])
        for statement in statements:
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                names = [self.clean(name) for name in re.split(r"\s*,\s*", declaration.group(5).strip()) if name]
                for name in names:
                    if declaration.group(2):
                        self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) in ("input", "output"):
                        for bit in self._bits(name):
                            self.ports[bit] = declaration.group(1)
                continue
        for statement in statements:
            if re.match(r"(input|output|inout|wire)\b", statement):
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assign:
                for left, right in zip(self._bits(assign.group(1)), self._bits(assign.group(2))):
                    self.assigns.append((left, right))
                continue
            instance = re.match(r"(" + _ID + r")\s+(" + _ID + r")\s*\((.*)\)\s*$", statement, flags=re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            cell, name = self.clean(instance.group(1)), self.clean(instance.group(2))
            pins = {}
            for pin in re.finditer(r"\.(" + _ID + r")\s*\(", instance.group(3)):
                start = pin.end()
                depth, index = 1, start
                body_text = instance.group(3)
                while depth:
                    if body_text[index] == "(":
                        depth += 1
                    elif body_text[index] == ")":
                        depth -= 1
                    index += 1
                pins[self.clean(pin.group(1))] = self._bits(body_text[start:index - 1])
            self.instances[name] = (cell, pins)


def _statements(body):
    statements, current, depth = [], [], 0
    for char in body:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == ";" and depth == 0:
            statement = "".join(current).strip()
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(char)
    return statements


def _split_top(text):
    parts, current, depth = [], [], 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# ----------------------------------------------------------------------
# Connectivity and simulation
# ----------------------------------------------------------------------


class Circuit:
    """Drivers, loads and a combinational simulation of a Netlist.

    Sources are the input ports, every sequential output and every
    output of a cell without a function (macros). Each source gets a
    random value, keyed by a name that two netlists of one design share.
    """

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.driver = {}          # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.sources = {}         # net -> source key
        for name, (cell, pins) in netlist.instances.items():
            info = library.get(cell)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if info is None:
                        raise KeyError(f"no Liberty view of cell {cell}")
                    if pin in info["outputs"]:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.sources[bit] = ("port", bit)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def pin_net(self, instance, pin, index=0):
        return self.resolve(self.netlist.instances[instance][1][pin][index])

    def simulate(self, keys_value, words, register_key, zero_inputs=()):
        """Every net's value (uint64 array of length words)."""
        zero = np.zeros(words, dtype=np.uint64)
        values = {"1'b0": zero, "1'b1": ~zero}
        for port in zero_inputs:
            values[self.resolve(port)] = zero
        order = []
        pending = {}
        for name, (cell, pins) in self.netlist.instances.items():
            info = self.library.get(cell)
            if info["kind"] in ("ff", "latch", "icg", "macro"):
                for pin, bits in pins.items():
                    if pin not in info["outputs"]:
                        continue
                    for index, bit in enumerate(bits):
                        key = register_key(name, cell, pin, index)
                        values[self.resolve(bit)] = keys_value(key)
                continue
            pending[name] = sum(1 for pin in info["inputs"] if pin in pins)
            order.append(name)
        for bit, direction in self.netlist.ports.items():
            if direction == "input" and bit not in values:
                values[bit] = keys_value(("port", bit))
        compiled = {}
        # Cells are taken in the netlist's order, so that every run fills
        # the table of values in the same order.
        remaining = list(order)
        progress = True
        while remaining and progress:
            progress = False
            left = []
            for name in remaining:
                cell, pins = self.netlist.instances[name]
                info = self.library[cell]
                inputs = {}
                missing = False
                for pin in info["inputs"]:
                    if pin not in pins:
                        inputs[pin] = zero
                        continue
                    bit = self.resolve(pins[pin][0])
                    if bit not in values:
                        if bit not in self.driver:
                            values[bit] = zero
                        else:
                            missing = True
                            break
                    inputs[pin] = values[bit]
                if missing:
                    left.append(name)
                    continue
                for pin, function in info["outputs"].items():
                    if pin not in pins or function is None:
                        continue
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = eval("lambda v, ZERO: " + compile_function(function))
                    values[self.resolve(pins[pin][0])] = compiled[key](inputs, zero)
                progress = True
            remaining = left
        if remaining:
            raise RuntimeError(f"{len(remaining)} cells in a combinational loop, e.g. {sorted(remaining)[:3]}")
        return values


# ----------------------------------------------------------------------
# Cones as Verilog, for proofs
# ----------------------------------------------------------------------


def source_name(circuit, net, held=()):
    """A name for a cone's leaf that two netlists of one design share."""
    if net in ("1'b0", "1'b1"):
        return net
    if net in held:
        return "1'b0"
    driver = circuit.driver.get(net)
    if driver is None:
        if circuit.netlist.ports.get(net) == "input":
            return "p_" + _plain(net)
        return "1'b0"
    instance, pin = driver
    cell = circuit.netlist.instances[instance][0]
    if circuit.library[cell]["kind"] == "comb":
        return None
    bits = circuit.netlist.instances[instance][1][pin]
    index = [circuit.resolve(bit) for bit in bits].index(net)
    return "s_" + _plain(f"{instance}/{pin}/{len(bits) - 1 - index}")


ZERO_BIT = "1'b0"


def _plain(text):
    return "".join(char if char.isalnum() else "_" for char in text)


def cone_verilog(circuit, net, prefix, held, lines, leaves, done):
    """Assigns of a net's cone; returns the expression of the net."""
    stack = [net]
    order = []
    while stack:
        current = stack.pop()
        if current in done:
            continue
        leaf = source_name(circuit, current, held)
        if leaf is not None:
            done[current] = leaf
            if leaf.startswith(("p_", "s_")):
                leaves.add(leaf)
            continue
        instance, pin = circuit.driver[current]
        cell, pins = circuit.netlist.instances[instance]
        info = circuit.library[cell]
        inputs = [circuit.resolve(pins[name][0]) for name in info["inputs"] if name in pins]
        pending = [item for item in inputs if item not in done]
        if pending:
            stack.append(current)
            stack.extend(pending)
            continue
        expression = compile_function(info["outputs"][pin])
        for name in info["inputs"]:
            if name in pins:
                expression = expression.replace(f"v['{name}']", done[circuit.resolve(pins[name][0])])
        wire = prefix + _plain(current)
        lines.append(f"  wire {wire} = {expression.replace('ZERO', ZERO_BIT)};")
        done[current] = wire
    return done[net]
