#!/usr/bin/env python3
"""Compare the next-state functions of two flat gate-level netlists register by register.

Each register input is simulated over the cut of primary inputs, register outputs and
macro outputs, matched by name across the two netlists.
"""
import argparse
import glob
import gzip
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

VECTORS = 4096
SEED = 1
EXHAUSTIVE_LIMIT = 20
SHOWN = 40

# the kit marks no scan pins, so flop and latch test enables are taken by name
SCAN_ENABLE_PINS = {"SE"}

# the synthesizer appends the register type to each register name
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_$")


class CheckError(Exception):
    pass


def default_liberty():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    return [os.path.join(folder, "*_TT_*.lib*"), os.path.join(folder, "fake*.lib")]


# liberty expressions

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot read the liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read the liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise CheckError(f"cannot read the liberty function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def python_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1], names)} {operator} {python_code(tree[2], names)})"


def compile_function(tree, arguments, constants=None):
    names = {name: f"v{index}" for index, name in enumerate(arguments)}
    for name, value in (constants or {}).items():
        names[name] = "M" if value else "0"
    missing = variables(tree) - set(names)
    if missing:
        raise CheckError(f"function reads {', '.join(sorted(missing))}, which is not an input")
    parameters = "".join(f", {names[name]}" for name in arguments)
    return eval(f"lambda M{parameters}: {python_code(tree, names)}", {})


def essential_inputs(tree, candidates, constants):
    function = compile_function(tree, candidates, constants)
    count = len(candidates)
    table = [function(1, *((row >> bit) & 1 for bit in range(count))) for row in range(1 << count)]
    kept = []
    for bit, name in enumerate(candidates):
        if any(table[row] != table[row | (1 << bit)] for row in range(1 << count) if not row >> bit & 1):
            kept.append(name)
    return kept


# liberty cells

LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"\n]*?)\s*;', re.S)
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')


def liberty_tree(text):
    root = {"type": "root", "name": "", "attrs": {}, "children": []}
    stack = [root]
    for match in LIBERTY_ITEM.finditer(re.sub(r"/\*.*?\*/", " ", text, flags=re.S)):
        group, arguments, close, attribute, value = match.groups()
        if group:
            node = {"type": group, "name": arguments.strip().strip('"'), "attrs": {}, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        elif close:
            if len(stack) > 1:
                stack.pop()
        else:
            stack[-1]["attrs"][attribute] = value.strip().strip('"')
    return root


class Cell:
    def __init__(self, node, types):
        self.name = node["name"]
        self.inputs, self.outputs, self.clocks = [], [], set()
        self.functions, self.buses, self.pins, self.compiled = {}, {}, {}, {}
        types = dict(types)
        for child in node["children"]:
            if child["type"] == "type":
                types[child["name"]] = child["attrs"]
        for child in node["children"]:
            if child["type"] == "pin":
                self.add_pin(child["name"], child["attrs"])
            elif child["type"] == "bus":
                bits = self.bus_bits(child, types)
                self.buses[child["name"]] = bits
                for bit in bits:
                    self.add_pin(bit, child["attrs"])
        groups = {child["type"]: child for child in node["children"]}
        self.state = None
        if "ff" in groups or "latch" in groups:
            self.kind = "flop" if "ff" in groups else "latch"
            group = groups.get("ff") or groups["latch"]
            self.state = [name.strip() for name in group["name"].split(",")]
            self.clear = any(key in group["attrs"] for key in ("clear", "preset"))
            self.next_state = group["attrs"].get("next_state") or group["attrs"].get("data_in")
        elif "clock_gating_integrated_cell" in node["attrs"]:
            self.kind = "clock gate"
        elif "statetable" in groups or "memory" in groups or any(
                self.functions.get(pin) is None for pin in self.outputs):
            self.kind = "macro"
        else:
            self.kind = "logic"

    def add_pin(self, name, attrs):
        direction = attrs.get("direction")
        self.pins[name] = attrs
        if direction == "input":
            self.inputs.append(name)
            if attrs.get("clock") == "true" or attrs.get("clock_gate_clock_pin") == "true":
                self.clocks.add(name)
        elif direction in ("output", "inout"):
            self.outputs.append(name)
            self.functions[name] = attrs.get("function")

    @staticmethod
    def bus_bits(node, types):
        kind = types.get(node["attrs"].get("bus_type", ""))
        if not kind:
            raise CheckError(f"bus {node['name']} has no type")
        first, last = int(kind["bit_from"]), int(kind["bit_to"])
        step = -1 if first >= last else 1
        return [f"{node['name']}[{bit}]" for bit in range(first, last + step, step)]


def read_liberty(patterns, needed):
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)}, key=os.path.getsize)
    if not paths:
        raise CheckError(f"no liberty file matches {' '.join(patterns)}")
    cells = {}
    for path in paths:
        if needed <= set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            continue
        types = {}
        for child in liberty_tree(text[:starts[0].start()] + "}")["children"]:
            for group in child["children"] if child["type"] == "library" else [child]:
                if group["type"] == "type":
                    types[group["name"]] = group["attrs"]
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in needed or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            tree = liberty_tree(text[start.start():end])
            cells[name] = Cell(tree["children"][0], types)
    missing = needed - set(cells)
    if missing:
        raise CheckError(f"no liberty cell for {', '.join(sorted(missing))}")
    return cells


# verilog netlists

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


class Instance:
    def __init__(self, name, cell, pins):
        self.name, self.cell, self.pins = name, cell, pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs, self.outputs, self.instances, self.assigns = [], [], {}, []
        self.nets = set()
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = []
        for escaped, size, base, digits, word, number, other in VERILOG_TOKEN.findall(text):
            if escaped:
                self.tokens.append(("name", escaped))
            elif base:
                self.tokens.append(("bits", constant_bits(size, base, digits)))
            elif word:
                self.tokens.append(("name", word))
            elif number:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("mark", other))
        self.position = 0
        self.widths = {}
        self.parse()
        del self.tokens

    def fail(self, message):
        raise CheckError(f"{self.path}: {message} near token {self.position}")

    def take(self, kind=None, value=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def parse(self):
        while self.peek() not in ("module", None):
            self.position += 1
        self.take("name", "module")
        self.take("name")
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.take("mark", "=")
                source = self.expression()
                self.take("mark", ";")
                if len(target) != len(source):
                    self.fail("assign widths differ")
                self.assigns.extend(zip(target, source))
                self.nets.update(target + source)
            else:
                self.instance(word)

    def declaration(self, kind):
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take("name")
            bits = [name] if span is None else [f"{name}[{bit}]" for bit in span]
            if span is not None:
                self.widths[name] = bits
            if kind == "input":
                self.inputs.extend(bits)
            elif kind in ("output", "inout"):
                self.outputs.extend(bits)
            self.nets.update(bits)
            if self.take("mark") == ";":
                return

    def range(self):
        self.take("mark", "[")
        first = int(self.take("number"))
        if self.peek() == ":":
            self.take()
            last = int(self.take("number"))
        else:
            last = first
        self.take("mark", "]")
        step = -1 if first >= last else 1
        return list(range(first, last + step, step))

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take()
            if self.tokens[self.position][0] == "number":
                count = int(self.take())
                self.take("mark", "{")
                bits = self.expression()
                self.take("mark", "}")
                self.take("mark", "}")
                return bits * count
            bits = []
            while True:
                bits += self.expression()
                if self.take("mark") == "}":
                    return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "bits":
            return list(value)
        if kind != "name":
            self.fail(f"unexpected {value!r}")
        if self.peek() == "[":
            return [f"{value}[{bit}]" for bit in self.range()]
        return list(self.widths.get(value, [value]))

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        name = self.take("name")
        self.take("mark", "(")
        pins = {}
        while self.peek() != ")":
            if self.take("mark") != ".":
                self.fail(f"{name}: connections must be by name")
            pin = self.take("name")
            self.take("mark", "(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take("mark", ")")
            if bits:
                pins[pin] = bits
                self.nets.update(bits)
            if self.peek() == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = Instance(name, cell, pins)

    def skip_parentheses(self):
        depth = 0
        while True:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)
            if depth == 0:
                return


def constant_bits(size, base, digits):
    digits = digits.replace("_", "").lower()
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    width = int(size) if size else 32
    if re.search(r"[xz?]", digits):
        return ["$x"] * width
    value = int(digits, radix)
    return ["$1" if value >> bit & 1 else "$0" for bit in range(width - 1, -1, -1)]


# edit lists

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def apply_edits(netlist, path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    rows = [line.split("\t") for line in lines if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:4] != ["instance", "pin", "from", "to"]:
        raise CheckError(f"{path}: the first row must be the header instance, pin, from, to")
    created, edits = set(), 0
    for number, row in enumerate(rows[1:], start=2):
        if len(row) < 4:
            raise CheckError(f"{path}: row {number} has {len(row)} fields")
        name, pin, old, new = (unescape(field.strip()) for field in row[:4])
        instance = netlist.instances.get(name)
        if instance is None:
            raise CheckError(f"{path}: row {number}: no instance {name}")
        present = instance.pins.get(pin, ["-"])
        if len(present) != 1 or present[0] != old:
            raise CheckError(f"{path}: row {number}: {name}/{pin} is on {' '.join(present)}, not {old}")
        if new == "-":
            instance.pins.pop(pin, None)
        else:
            if new not in netlist.nets:
                created.add(new)
                netlist.nets.add(new)
            instance.pins[pin] = [new]
        edits += 1
    return edits, sorted(created)


# designs for simulation

def register_name(instance_name):
    return REGISTER_SUFFIX.sub("", instance_name)


class Register:
    def __init__(self, name, instance, kind):
        self.name, self.instance, self.kind = name, instance, kind
        self.points = {}


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.net_ids, self.net_names = {}, []
        self.gates, self.driver, self.variables = [], {}, {}
        self.registers, self.undriven = {}, set()
        self.constants = {self.net("$0"): 0, self.net("$1"): 1}
        self.logic_cells = 0
        for bit in netlist.inputs:
            self.add_variable(bit, self.net(bit))
        for target, source in netlist.assigns:
            self.add_gate(self.net(target), lambda M, v0: v0, [self.net(source)], f"assign {target}")
        for instance in netlist.instances.values():
            if instance.pins:
                self.add_instance(instance, cells[instance.cell])
        self.order = self.sort()

    def net(self, name):
        identity = self.net_ids.get(name)
        if identity is None:
            identity = self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return identity

    def add_variable(self, name, net):
        if name in self.variables:
            raise CheckError(f"{self.netlist.path}: cut signal {name} appears twice")
        self.add_driver(net, ("variable", name))
        self.variables[name] = net

    def add_driver(self, net, driver):
        if net in self.driver:
            raise CheckError(f"{self.netlist.path}: net {self.net_names[net]} has more than one driver")
        self.driver[net] = driver

    def add_gate(self, output, function, inputs, owner):
        self.add_driver(output, ("gate", len(self.gates)))
        self.gates.append((output, function, tuple(inputs), owner))

    def input_nets(self, instance, pins):
        nets = []
        for pin in pins:
            bits = instance.pins.get(pin)
            if not bits:
                name = f"unconnected {instance.name}/{pin}"
                net = self.net(name)
                self.undriven.add(net)
            elif len(bits) != 1:
                raise CheckError(f"{self.netlist.path}: {instance.name}/{pin} has {len(bits)} bits")
            else:
                net = self.net(bits[0])
            nets.append(net)
        return nets

    def connect_buses(self, instance, cell):
        for bus, bits in cell.buses.items():
            if bus in instance.pins:
                nets = instance.pins.pop(bus)
                if len(nets) != len(bits):
                    raise CheckError(f"{self.netlist.path}: {instance.name}/{bus} has {len(nets)} bits, "
                                     f"the cell {len(bits)}")
                instance.pins.update({bit: [net] for bit, net in zip(bits, nets)})

    def add_instance(self, instance, cell):
        self.connect_buses(instance, cell)
        unknown = set(instance.pins) - set(cell.pins)
        if unknown:
            raise CheckError(f"{self.netlist.path}: {instance.name} ({cell.name}) has no pin "
                             f"{', '.join(sorted(unknown))}")
        outputs = [pin for pin in cell.outputs if instance.pins.get(pin)]
        if cell.kind == "logic":
            for pin in outputs:
                if pin not in cell.compiled:
                    tree = parse_expression(cell.functions[pin])
                    arguments = sorted(variables(tree))
                    cell.compiled[pin] = compile_function(tree, arguments), arguments
                function, arguments = cell.compiled[pin]
                self.add_gate(self.net(instance.pins[pin][0]), function, self.input_nets(instance, arguments),
                              instance.name)
            self.logic_cells += bool(outputs)
            return
        name = register_name(instance.name) if cell.kind in ("flop", "latch") else instance.name
        if name in self.registers:
            raise CheckError(f"{self.netlist.path}: {instance.name} and {self.registers[name].instance.name} "
                             f"share the register name {name}")
        register = self.registers[name] = Register(name, instance, cell.kind)
        if cell.kind in ("flop", "latch"):
            self.add_storage(register, cell, outputs)
        elif cell.kind == "clock gate":
            for pin in cell.inputs:
                if cell.pins[pin].get("clock_gate_enable_pin") == "true":
                    register.points[pin] = (lambda M, v0: v0, self.input_nets(instance, [pin]))
            for pin in outputs:
                self.add_variable(f"{name}/{pin}", self.net(instance.pins[pin][0]))
        else:
            for pin in cell.inputs:
                if pin not in cell.clocks:
                    register.points[pin] = (lambda M, v0: v0, self.input_nets(instance, [pin]))
            for pin in outputs:
                self.add_variable(f"{name}/{pin}", self.net(instance.pins[pin][0]))

    def add_storage(self, register, cell, outputs):
        if cell.clear:
            raise CheckError(f"{cell.name}: flops with asynchronous clear or preset are not handled")
        if not cell.next_state:
            raise CheckError(f"{cell.name}: no next state in the liberty")
        tree = parse_expression(cell.next_state)
        constants = {pin: 0 for pin in variables(tree) & SCAN_ENABLE_PINS}
        candidates = sorted(variables(tree) - set(constants))
        data = essential_inputs(tree, candidates, constants)
        # the cut signal is the value captured from the data pin, so that flops of either
        # output polarity match; flip is set when the state holds its complement
        flip = compile_function(tree, candidates, constants)(1, *([0] * len(candidates)))
        constants.update({pin: 0 for pin in candidates if pin not in data})
        captured = compile_function(("not", tree) if flip else tree, data, constants)
        register.points["+".join(data)] = (captured, self.input_nets(register.instance, data))
        state = self.net(f"$state {register.name}")
        self.add_variable(register.name, state)
        for pin in outputs:
            tree = parse_expression(cell.functions[pin])
            names = {cell.state[0]: "s"}
            if len(cell.state) > 1:
                names[cell.state[1]] = "(M ^ s)"
            if not variables(tree) <= set(names):
                raise CheckError(f"{cell.name}/{pin}: output reads more than the stored state")
            stored = "M ^ v0" if flip else "v0"
            function = eval(f"lambda M, v0: (lambda s: {python_code(tree, names)})({stored})", {})
            self.add_gate(self.net(register.instance.pins[pin][0]), function, [state], register.instance.name)

    def sort(self):
        readers = defaultdict(list)
        waiting = []
        for index, (output, function, inputs, owner) in enumerate(self.gates):
            count = 0
            for net in inputs:
                if net not in self.driver and net not in self.constants:
                    self.undriven.add(net)
                if self.driver.get(net, ("",))[0] == "gate":
                    readers[net].append(index)
                    count += 1
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader in readers.get(self.gates[index][0], ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.gates):
            looped = sorted({self.gates[index][3] for index, count in enumerate(waiting) if count})
            raise CheckError(f"{self.netlist.path}: combinational loop through {', '.join(looped[:5])}")
        for register in self.registers.values():
            for function, nets in register.points.values():
                self.undriven.update(net for net in nets if net not in self.driver and net not in self.constants)
        for net in self.undriven:
            self.add_variable(f"undriven {self.net_names[net]}", net)
        self.position = {index: rank for rank, index in enumerate(order)}
        return order

    def simulate(self, values, mask, gates=None):
        value = {net: mask if constant else 0 for net, constant in self.constants.items()}
        for name, number in values.items():
            if name in self.variables:
                value[self.variables[name]] = number
        for index in self.order if gates is None else gates:
            output, function, inputs, owner = self.gates[index]
            value[output] = function(mask, *[value[net] for net in inputs])
        return value

    def point_value(self, point, value, mask):
        function, nets = point
        return function(mask, *[value[net] for net in nets])

    def cone(self, nets):
        gates, seen, stack, support = set(), set(), list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "variable":
                support.add(driver[1])
                continue
            gates.add(driver[1])
            stack.extend(self.gates[driver[1]][2])
        return sorted(gates, key=self.position.get), support

    def supports(self, limit):
        support = [frozenset()] * len(self.net_names)
        for name, net in self.variables.items():
            support[net] = frozenset([name])
        for index in self.order:
            output, function, inputs, owner = self.gates[index]
            merged = set()
            for net in inputs:
                part = support[net]
                if part is None:
                    merged = None
                    break
                merged |= part
            support[output] = None if merged is None or len(merged) > limit else frozenset(merged)
        return support


# comparison

def random_values(names, width, seed):
    return {name: random.Random(f"{seed}/{name}").getrandbits(width) for name in names}


def exhaustive_values(names):
    width = 1 << len(names)
    values = {}
    for index, name in enumerate(names):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        length = block * 2
        while length < width:
            pattern |= pattern << length
            length *= 2
        values[name] = pattern & ((1 << width) - 1)
    return values, width


def difference(values, support, left, right, labels):
    delta = left ^ right
    bit = (delta & -delta).bit_length() - 1
    ones = " ".join(name for name in sorted(support) if values[name] >> bit & 1)
    return bin(delta).count("1"), (f"e.g. with {ones or 'nothing'} at 1 and the rest of the support at 0, "
                                   f"{labels[0]} gives {left >> bit & 1} and {labels[1]} {right >> bit & 1}")


def plural(count, noun):
    if count == 1:
        return f"{count} {noun}"
    return f"{count} {noun}{'es' if noun.endswith('ch') else 's'}"


def compress(names):
    groups, order = defaultdict(list), []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in groups:
            order.append(base)
        groups[base].append(index)
    parts = []
    for base in order:
        indices = sorted(index for index in groups[base] if index is not None)
        if None in groups[base]:
            parts.append(base)
        if not indices:
            continue
        spans, start = [], indices[0]
        for previous, current in zip(indices, indices[1:] + [None]):
            if current != previous + 1:
                spans.append(str(start) if start == previous else f"{start}..{previous}")
                start = current
        parts.append(f"{base}[{','.join(spans)}]")
    return ", ".join(parts)


def pattern(name):
    return re.sub(r"\d+", "*", name)


def compare(old, new, labels, vectors, seed, limit):
    common = sorted(set(old.registers) & set(new.registers))
    names = sorted(set(old.variables) | set(new.variables))
    values = random_values(names, vectors, seed)
    mask = (1 << vectors) - 1
    old_values, new_values = old.simulate(values, mask), new.simulate(values, mask)
    old_support, new_support = old.supports(limit), new.supports(limit)
    results = []
    for name in common:
        left, right = old.registers[name], new.registers[name]
        result = {"register": name, "kind": right.kind, "old_cell": left.instance.cell,
                  "new_cell": right.instance.cell, "pins": [], "support": set(), "note": ""}
        sampled, found = False, set()
        for pin in sorted(set(left.points) | set(right.points)):
            if pin not in left.points or pin not in right.points:
                result["pins"].append(pin)
                result["note"] = f"pin {pin} is compared in one netlist only"
                found.add("pins")
                continue
            nets = left.points[pin][1], right.points[pin][1]
            parts = [old_support[net] for net in nets[0]] + [new_support[net] for net in nets[1]]
            support = None if None in parts else set().union(*parts)
            if support is not None and len(support) <= limit:
                note = exhaustive_point(old, new, left.points[pin], right.points[pin], support, labels)
                method = "exhaustive"
            else:
                method = "random"
                sampled = True
                left_value = old.point_value(left.points[pin], old_values, mask)
                right_value = new.point_value(right.points[pin], new_values, mask)
                note = ""
                if left_value != right_value:
                    support = old.cone(nets[0])[1] | new.cone(nets[1])[1]
                    count, instance = difference(values, support, left_value, right_value, labels)
                    note = f"differs on {count} of {vectors} random vectors, {instance}"
            if note:
                result["pins"].append(pin)
                result["support"] |= support
                result["note"] = note
                found.add(method)
        if found:
            result["status"] = f"differs ({', '.join(sorted(found))})"
        else:
            result["status"] = f"same by {vectors} random vectors" if sampled else "same (exhaustive)"
        results.append(result)
    for side, design, other in ((labels[0], old, new), (labels[1], new, old)):
        for name in sorted(set(design.registers) - set(other.registers)):
            register = design.registers[name]
            cells = {"old_cell": register.instance.cell if design is old else "",
                     "new_cell": register.instance.cell if design is new else ""}
            results.append({"register": name, "kind": register.kind, "status": f"{side} only", "pins": [],
                            "support": set(), "note": "", **cells})
    return results


def exhaustive_point(old, new, left, right, support, labels):
    names = sorted(support)
    values, width = exhaustive_values(names)
    mask = (1 << width) - 1
    old_gates, _ = old.cone(left[1])
    new_gates, _ = new.cone(right[1])
    left_value = old.point_value(left, old.simulate(values, mask, old_gates), mask)
    right_value = new.point_value(right, new.simulate(values, mask, new_gates), mask)
    if left_value == right_value:
        return ""
    count, instance = difference(values, support, left_value, right_value, labels)
    return f"differs on {count} of {width} assignments, {instance}"


def write_report(path, results):
    with open(path, "w") as handle:
        handle.write("register\tkind\tstatus\tpins\told_cell\tnew_cell\tsupport_size\tsupport\tnote\n")
        for result in results:
            support = sorted(result["support"])
            handle.write("\t".join([result["register"], result["kind"], result["status"],
                                    ",".join(result["pins"]), result["old_cell"], result["new_cell"],
                                    str(len(support)) if support else "", " ".join(support),
                                    result["note"]]) + "\n")


def describe(label, design):
    kinds = Counter(register.kind for register in design.registers.values())
    parts = ", ".join(plural(count, kind) for kind, count in sorted(kinds.items()))
    print(f"eco_cones: {label} {design.netlist.path}: {len(design.registers)} registers ({parts}), "
          f"{design.logic_cells} logic cells")
    if design.undriven:
        print(f"eco_cones: {label}: {len(design.undriven)} undriven nets are read and taken as free inputs")


def summarize(results, labels, vectors):
    common = [result for result in results if not result["status"].endswith(" only")]
    different = [result for result in common if result["status"].startswith("differs")]
    exact = sum(result["status"] == "same (exhaustive)" for result in common)
    sampled = sum(result["status"].startswith("same by") for result in common)
    kinds = Counter(result["kind"] for result in common)
    print(f"eco_cones: same: {exact} proved by exhaustive simulation, {sampled} by {vectors} random "
          f"vectors only, which is not a proof")
    for result in different[:SHOWN]:
        support = sorted(result["support"])
        shown = " ".join(support[:12]) + (f" ... ({len(support)} in all)" if len(support) > 12 else "")
        print(f"  {result['status']:22} {result['register']} {'+'.join(result['pins'])}: "
              f"support {len(support)}: {shown}")
        if result["note"]:
            print(f"  {'':22} {result['note'][:300]}")
    if len(different) > SHOWN:
        print(f"  ... {len(different) - SHOWN} more in the report")
    for label in labels:
        alone = [result for result in results if result["status"] == f"{label} only"]
        if len(alone) > 20:
            groups = Counter((result["kind"], pattern(result["register"])) for result in alone)
            listed = ", ".join(f"{count} {kind} {name}" for (kind, name), count in sorted(groups.items()))
        else:
            listed = compress([result["register"] for result in alone])
        if alone:
            print(f"eco_cones: {len(alone)} registers in the {label} netlist only: {listed}")
    breakdown = ", ".join(plural(count, kind) for kind, count in sorted(kinds.items()))
    names = compress([result["register"] for result in different])
    print(f"eco_cones: {len(different)} of {len(common)} registers differ ({breakdown})"
          + (f": {names}" if names else ""))
    return different


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", help="liberty file or pattern (repeatable)")
    parser.add_argument("--report", help="TSV report with one row per register")
    parser.add_argument("--vectors", type=int, default=VECTORS)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--exhaustive-limit", type=int, default=EXHAUSTIVE_LIMIT,
                        help="largest support that is simulated exhaustively")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("compare", help="registers whose next state changed")
    compare_command.add_argument("old")
    compare_command.add_argument("new")
    compare_command.add_argument("--expect", action="append", default=[],
                                 help="a register that must differ; with it, any other difference fails")
    patch_command = commands.add_parser("patch", help="apply an edit list, then compare")
    patch_command.add_argument("edits", help="edit list, or - for none")
    patch_command.add_argument("routed")
    patch_command.add_argument("synthesized")
    arguments = parser.parse_args()
    start = time.time()
    try:
        code = run(arguments)
    except CheckError as error:
        print(f"eco_cones: ERROR {error}")
        code = 2
    print(f"eco_cones: run time {time.time() - start:.1f} s")
    return code


def run(arguments):
    if arguments.command == "compare":
        paths, labels = (arguments.old, arguments.new), ("old", "new")
    else:
        paths, labels = (arguments.routed, arguments.synthesized), ("routed", "synthesized")
    netlists = [Netlist(path) for path in paths]
    if arguments.command == "patch":
        if arguments.edits == "-":
            print("eco_cones: no edit list, the routed netlist is compared as it is")
        else:
            edits, created = apply_edits(netlists[0], arguments.edits)
            print(f"eco_cones: {edits} edits from {arguments.edits}, new nets: {' '.join(created) or 'none'}")
    needed = {instance.cell for netlist in netlists for instance in netlist.instances.values() if instance.pins}
    cells = read_liberty(arguments.liberty or default_liberty(), needed)
    designs = [Design(netlist, cells) for netlist in netlists]
    for label, design in zip(labels, designs):
        describe(label, design)
    print(f"eco_cones: {arguments.vectors} random vectors, seed {arguments.seed}, exhaustive up to "
          f"{arguments.exhaustive_limit} cut signals, scan enables at 0")
    results = compare(*designs, labels, arguments.vectors, arguments.seed, arguments.exhaustive_limit)
    if arguments.report:
        write_report(arguments.report, results)
    different = summarize(results, labels, arguments.vectors)
    names = {result["register"] for result in different}
    if arguments.command == "compare":
        if not arguments.expect:
            return 0
        expected = {unescape(name) for name in arguments.expect}
        if names == expected:
            print("eco_cones: PASS the registers that differ are exactly those expected")
            return 0
        print(f"eco_cones: FAIL unexpected: {compress(sorted(names - expected)) or 'none'}; "
              f"missing: {compress(sorted(expected - names)) or 'none'}")
        return 1
    missing = [result["register"] for result in results if result["status"] == "synthesized only"]
    if different or missing:
        print(f"eco_cones: FAIL {len(different)} differing, {len(missing)} missing from the routed netlist")
        return 1
    print("eco_cones: PASS the routed netlist matches the synthesized netlist on every common register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
