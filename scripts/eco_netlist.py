#!/usr/bin/env python3
# Netlist difference for a functional ECO

import argparse
import random
import re
import sys
import time
from collections import defaultdict

SIM_WIDTH = 2048
SIM_ROUNDS = 4
EXHAUSTIVE_LEAVES = 16
TIE_FANOUT = 8
GENERATED_NET = re.compile(r"^_\d+_$")


class EcoError(Exception):
    pass


def progress(message):
    print(message, flush=True)


# Liberty reading

LIBERTY_OPEN_ATTRIBUTE = re.compile(r'^(\s*\w+\s*:\s*[^;\n{}\\]*?)\s*$', re.M)
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(path):
    """Parse a Liberty file into nested (kind, args, attributes, children) tuples."""
    with open(path) as handle:
        text = handle.read()
    # Some memory views end simple attributes at the line end, without a semicolon
    text = LIBERTY_OPEN_ATTRIBUTE.sub(r"\1;", text)
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    position = 0

    def parse_group(kind, args):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, args, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(v.strip('"') for v in value)
            elif tokens[position] == "(":
                position += 1
                group_args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        group_args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(parse_group(name, group_args))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, group_args)
            else:
                raise EcoError(f"{path}: unexpected Liberty token {tokens[position]!r} after {name!r}")
        return (kind, args, attributes, children)

    root = []
    while position < len(tokens):
        name = tokens[position]
        position += 1
        if tokens[position] != "(":
            raise EcoError(f"{path}: Liberty file does not start with a group")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 2
        root.append(parse_group(name, args))
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.buses = {}
        self.evaluate = {}
        self.constant = None
        self.buffer_input = None


def pin_children(group, bus_types):
    kind, args, attributes, children = group
    for child in children:
        if child[0] == "pin":
            for name in child[1]:
                yield name, child[2], None
        elif child[0] == "bus":
            bus_type = child[2].get("bus_type")
            if bus_type not in bus_types:
                raise EcoError(f"bus {child[1][0]} has unknown bus_type {bus_type}")
            yield child[1][0], child[2], bus_types[bus_type]


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in liberty_groups(path):
            bus_types = {}
            for child in library[3]:
                if child[0] == "type":
                    attributes = child[2]
                    bus_types[child[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = Cell(group[1][0])
                attributes = group[2]
                sequential = [c for c in group[3] if c[0] in ("ff", "latch", "statetable", "memory")]
                for name, pin, bus in pin_children(group, bus_types):
                    direction = pin.get("direction", "").strip('"')
                    if bus is not None:
                        cell.buses[name] = bus
                    if direction == "input":
                        cell.inputs.append(name)
                        if pin.get("clock") == "true":
                            cell.clocks.add(name)
                    elif direction == "output":
                        cell.outputs[name] = pin.get("function")
                if "clock_gating_integrated_cell" in attributes:
                    cell.kind = "clock_gate"
                    cell.clocks.update(p for p in cell.inputs if p == "CLK")
                elif any(c[0] == "memory" for c in sequential) or (cell.outputs and all(f is None for f in cell.outputs.values()) and not sequential):
                    cell.kind = "macro"
                elif any(c[0] in ("ff", "latch") for c in sequential):
                    cell.kind = "register"
                    for c in sequential:
                        for key in ("clocked_on", "enable"):
                            if key in c[2]:
                                cell.clocks.update(re.findall(r"[A-Za-z_]\w*", c[2][key]))
                elif not cell.outputs:
                    cell.kind = "passive"
                else:
                    cell.kind = "logic"
                    for pin, function in cell.outputs.items():
                        if function is None:
                            raise EcoError(f"{path}: output {pin} of {cell.name} has no function")
                        cell.evaluate[pin] = compile_function(function, cell.inputs, cell.name)
                        if function.strip() in ("0", "1"):
                            cell.constant = int(function.strip())
                        elif function.strip() in cell.inputs and len(cell.outputs) == 1:
                            cell.buffer_input = function.strip()
                cells[cell.name] = cell
    return cells


# Liberty functions as Python expressions on bit-parallel integers

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text, inputs, cell_name):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot read function {text!r} of {cell_name}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r} of {cell_name}")
        elif token == "!":
            return f"(M ^ {primary()})"
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        elif token in inputs:
            value = f"v[{token!r}]"
        else:
            raise EcoError(f"function {text!r} of {cell_name} names unknown pin {token}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if index != len(tokens):
        raise EcoError(f"cannot read function {text!r} of {cell_name}")
    return eval(f"lambda v, M: {expression}")


# Verilog reading

VERILOG_TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)


def constant_bits(token):
    size, rest = token.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise EcoError(f"constant {token} holds x or z")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(size) if size else 32
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_verilog(path, cells):
    with open(path) as handle:
        text = handle.read()
    tokens = [t for t in VERILOG_TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    tokens = [t[1:] if t.startswith("\\") else t for t in tokens]
    netlist = Netlist(path)
    ranges = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise EcoError(f"{path}: expected {value!r}, found {tokens[position]!r} near token {position}")
        position += 1

    def bits(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                result.extend(expression())
            position += 1
            return result
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 3
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            position += 1
            return [f"{token}[{high}]"]
        return bits(token)

    while tokens[position] != "module":
        position += 1
    position += 2
    if tokens[position] == "(":
        while tokens[position] != ")":
            position += 1
        position += 1
    expect(";")
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "wire", "inout"):
            position += 1
            declared = None
            if tokens[position] == "[":
                declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position])
                position += 1
            position += 1
            for name in names:
                if declared:
                    ranges[name] = declared
                if keyword == "input":
                    netlist.inputs.extend(bits(name))
                elif keyword == "output":
                    netlist.outputs.extend(bits(name))
                elif keyword == "inout":
                    raise EcoError(f"{path}: inout port {name} is not handled")
        elif keyword == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.instances[f"assign:{target}"] = ("assign", {"A": source, "X": target})
        else:
            cell_name = keyword
            instance = tokens[position + 1]
            position += 2
            if cell_name not in cells:
                raise EcoError(f"{path}: unknown cell {cell_name} (instance {instance})")
            cell = cells[cell_name]
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                connected = [] if tokens[position] == ")" else expression()
                expect(")")
                if not connected:
                    continue
                if pin in cell.buses:
                    high, low = cell.buses[pin]
                    step = -1 if high >= low else 1
                    indexes = list(range(high, low + step, step))
                    if len(indexes) != len(connected):
                        raise EcoError(f"{path}: {instance}/{pin} has {len(connected)} bits, the cell {len(indexes)}")
                    for i, net in zip(indexes, connected):
                        pins[f"{pin}[{i}]"] = net
                else:
                    if len(connected) != 1:
                        raise EcoError(f"{path}: {instance}/{pin} takes one bit, given {len(connected)}")
                    if pin not in cell.inputs and pin not in cell.outputs:
                        raise EcoError(f"{path}: cell {cell_name} has no pin {pin} (instance {instance})")
                    pins[pin] = connected[0]
            expect(")")
            expect(";")
            if instance in netlist.instances:
                raise EcoError(f"{path}: instance {instance} appears twice")
            netlist.instances[instance] = (cell_name, pins)

    # Drivers and loads
    for name in netlist.inputs:
        netlist.driver[name] = ("port", name)
    for instance, (cell_name, pins) in netlist.instances.items():
        outputs = {"X"} if cell_name == "assign" else set(cells[cell_name].outputs)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in outputs:
                if net.startswith("1'b"):
                    raise EcoError(f"{path}: output {instance}/{pin} drives a constant")
                if net in netlist.driver:
                    raise EcoError(f"{path}: net {net} has two drivers")
                netlist.driver[net] = ("cell", instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    for name in netlist.outputs:
        netlist.loads[name].append(("port", name))
    return netlist


# Signals of a netlist in terms of its leaves

class Model:
    """Leaves, evaluation order and endpoints of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.leaf = {}
        self.logic = {}
        self.kept = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            if cell_name == "assign":
                self.logic[instance] = pins
                continue
            kind = cells[cell_name].kind
            if kind == "logic":
                self.logic[instance] = pins
            elif kind in ("register", "clock_gate", "macro"):
                self.kept[instance] = cell_name
        for net, source in netlist.driver.items():
            if source[0] == "port":
                self.leaf[net] = f"port:{source[1]}"
            elif source[1] in self.kept:
                self.leaf[net] = f"out:{source[1]}/{source[2]}"
        self.order = self.sort()
        self.position = {instance: index for index, instance in enumerate(self.order)}
        self.endpoints = {}
        self.clock_endpoints = set()
        for instance, cell_name in self.kept.items():
            cell = cells[cell_name]
            for pin, net in netlist.instances[instance][1].items():
                if pin.split("[")[0] in cell.outputs:
                    continue
                key = f"{instance}/{pin}"
                self.endpoints[key] = net
                if pin in cell.clocks:
                    self.clock_endpoints.add(key)
        for name in netlist.outputs:
            self.endpoints[f"port:{name}"] = name

    def net_source(self, net):
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        if net in self.leaf:
            return ("leaf", self.leaf[net])
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[1] in self.logic:
            return ("cell", source[1], source[2])
        raise EcoError(f"{self.netlist.path}: net {net} is driven by {source[1]}, which is no logic cell")

    def cell_of(self, instance):
        cell_name = self.netlist.instances[instance][0]
        return None if cell_name == "assign" else self.cells[cell_name]

    def sort(self):
        """Logic cells in an order where every input is computed first."""
        waiting = {}
        ready = []
        users = defaultdict(list)
        for instance, pins in self.logic.items():
            cell = self.cell_of(instance)
            inputs = ["A"] if cell is None else cell.inputs
            count = 0
            for pin in inputs:
                net = pins.get(pin)
                if net is None:
                    raise EcoError(f"{self.netlist.path}: input {instance}/{pin} is open")
                source = self.netlist.driver.get(net)
                if source and source[0] == "cell" and source[1] in self.logic:
                    users[source[1]].append(instance)
                    count += 1
            waiting[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users[instance]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            stuck = sorted(i for i, n in waiting.items() if n > 0)[:5]
            raise EcoError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        return order

    def simulate(self, leaf_value, mask, instances=None, leaf_nets=None):
        values = {}
        for net in (self.leaf if leaf_nets is None else leaf_nets):
            values[net] = leaf_value(self.leaf[net])
        values["1'b0"] = 0
        values["1'b1"] = mask
        for instance in (self.order if instances is None else instances):
            pins = self.logic[instance]
            cell = self.cell_of(instance)
            if cell is None:
                values[pins["X"]] = values_of(values, pins["A"], leaf_value)
                continue
            inputs = {pin: values_of(values, pins[pin], leaf_value) for pin in cell.inputs}
            for pin, function in cell.evaluate.items():
                if pin in pins:
                    values[pins[pin]] = function(inputs, mask)
        return values

    def cone(self, nets, limit=None):
        """Logic cells and leaf nets behind the given nets; None past `limit` leaves."""
        cells = set()
        leaves = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.net_source(net)
            if source[0] in ("leaf", "undriven"):
                leaves.add(net)
                if limit is not None and len(leaves) > limit:
                    return None
            elif source[0] == "cell":
                instance = source[1]
                cells.add(instance)
                cell = self.cell_of(instance)
                inputs = ["A"] if cell is None else cell.inputs
                pending.extend(self.logic[instance][pin] for pin in inputs)
        return cells, leaves


def values_of(values, net, leaf_value):
    if net in values:
        return values[net]
    return leaf_value(f"undriven:{net}")


class Structure:
    """Structural numbering shared by both netlists: equal numbers mean equal logic."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, model):
        numbers = {}

        def source_number(net):
            if net in numbers:
                return numbers[net]
            source = model.net_source(net)
            if source[0] == "const":
                return self.number(("const", source[1]))
            if source[0] == "leaf":
                return self.number(("leaf", source[1]))
            if source[0] == "undriven":
                return self.number(("undriven", net))
            raise EcoError(f"{model.netlist.path}: net {net} is used before it is computed")

        for instance in model.order:
            pins = model.logic[instance]
            cell = model.cell_of(instance)
            if cell is None:
                numbers[pins["X"]] = source_number(pins["A"])
                continue
            if cell.constant is not None:
                for pin in cell.outputs:
                    if pin in pins:
                        numbers[pins[pin]] = self.number(("const", cell.constant))
                continue
            if cell.buffer_input:
                for pin in cell.outputs:
                    if pin in pins:
                        numbers[pins[pin]] = source_number(pins[cell.buffer_input])
                continue
            inputs = tuple(source_number(pins[pin]) for pin in cell.inputs)
            for pin in cell.outputs:
                if pin in pins:
                    function = model.cells[cell.name].outputs[pin]
                    numbers[pins[pin]] = self.number((function, tuple(cell.inputs), inputs))
        for net in list(model.leaf) + list(model.netlist.loads):
            if net not in numbers:
                numbers[net] = source_number(net)
        return numbers


# Leaf values for simulation

def leaf_values(seed, round_index, width):
    mask = (1 << width) - 1
    cache = {}

    def value(name):
        if name not in cache:
            generator = random.Random(f"{seed}:{round_index}:{name}")
            word = generator.getrandbits(width)
            if round_index % 2:
                bias = generator.randrange(4)
                for _ in range(bias):
                    if round_index % 4 == 1:
                        word &= generator.getrandbits(width)
                    else:
                        word |= generator.getrandbits(width)
            cache[name] = word & mask
        return cache[name]

    return value, mask


def exhaustive_equal(released, patched, released_net, patched_net):
    released_cone = released.cone([released_net], EXHAUSTIVE_LEAVES)
    patched_cone = patched.cone([patched_net], EXHAUSTIVE_LEAVES)
    if released_cone is None or patched_cone is None:
        return None
    released_cells, released_nets = released_cone
    patched_cells, patched_nets = patched_cone
    released_leaves = {n for n in released_nets if n in released.leaf}
    patched_leaves = {n for n in patched_nets if n in patched.leaf}
    if len(released_leaves) < len(released_nets) or len(patched_leaves) < len(patched_nets):
        return None
    leaves = sorted({released.leaf[n] for n in released_leaves} | {patched.leaf[n] for n in patched_leaves})
    if len(leaves) > EXHAUSTIVE_LEAVES:
        return None
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    patterns = {}
    for index, name in enumerate(leaves):
        block = 1 << index
        word = 0
        for start in range(block, width, 2 * block):
            word |= ((1 << block) - 1) << start
        patterns[name] = word

    def value(name):
        return patterns.get(name, 0)

    released_order = sorted(released_cells, key=released.position.__getitem__)
    patched_order = sorted(patched_cells, key=patched.position.__getitem__)
    released_values = released.simulate(value, mask, released_order, released_leaves)
    patched_values = patched.simulate(value, mask, patched_order, patched_leaves)
    return values_of(released_values, released_net, value) == values_of(patched_values, patched_net, value)


def support(model, net):
    """Names of the leaves that a net depends on."""
    cells, nets = model.cone([net])
    return {model.leaf.get(n, f"undriven:{n}") for n in nets}


# Classification

def unit_of(name):
    return name.split(".")[0].split("/")[0]


def classify(released, patched, cells, seed, gated_clocks=False, replace_registers=False):
    report = []
    released_kept = released.kept
    patched_kept = patched.kept
    new_kept = sorted(set(patched_kept) - set(released_kept))
    gone_kept = sorted(set(released_kept) - set(patched_kept))
    gone_registers = []
    if replace_registers:
        gone_registers = [name for name in gone_kept if cells[released_kept[name]].kind == "register"]
        gone_kept = [name for name in gone_kept if name not in gone_registers]
    if gone_kept:
        raise EcoError(f"{len(gone_kept)} registers or macros of the released netlist are missing from the patched one, "
                       f"such as {', '.join(gone_kept[:5])}; removing registers is not handled")
    for instance in sorted(set(released_kept) & set(patched_kept)):
        old = cells[released_kept[instance]]
        new = cells[patched_kept[instance]]
        if old.kind != new.kind or set(old.inputs) != set(new.inputs):
            raise EcoError(f"{instance} changed from {old.name} to {new.name}, which is not a resize")
    for port in set(released.netlist.inputs) ^ set(patched.netlist.inputs):
        raise EcoError(f"input port {port} is in one netlist only")
    for port in set(released.netlist.outputs) ^ set(patched.netlist.outputs):
        raise EcoError(f"output port {port} is in one netlist only")

    # Simulate both netlists with leaves matched by name
    progress(f"simulating both netlists, {SIM_ROUNDS} rounds of {SIM_WIDTH} patterns")
    started = time.time()
    signatures = {"released": defaultdict(list), "patched": defaultdict(list)}
    for round_index in range(SIM_ROUNDS):
        value, mask = leaf_values(seed, round_index, SIM_WIDTH)
        for label, model in (("released", released), ("patched", patched)):
            values = model.simulate(value, mask)
            for key, net in model.endpoints.items():
                signatures[label][key].append(values_of(values, net, value))

    progress(f"simulated in {time.time() - started:.0f} s")

    # Number both netlists by structure
    structure = Structure()
    released_numbers = structure.of(released)
    patched_numbers = structure.of(patched)

    new_leaves = {name for name in patched.leaf.values() if name.startswith("out:") and name[4:].rsplit("/", 1)[0] in new_kept}
    changed = []
    decided = defaultdict(int)
    simulated_only = []
    common = [k for k in patched.endpoints if k in released.endpoints]
    for key in sorted(common):
        released_net = released.endpoints[key]
        patched_net = patched.endpoints[key]
        if signatures["released"][key] != signatures["patched"][key]:
            changed.append((key, "simulation"))
            continue
        if released_numbers.get(released_net) == patched_numbers.get(patched_net):
            decided["structure"] += 1
            continue
        verdict = exhaustive_equal(released, patched, released_net, patched_net)
        if verdict is None:
            # Random patterns miss rare conditions, such as a compare of a wide
            # count, so a cone that reads a new register counts as changed. Other
            # differences of the leaves come from synthesis, which drops terms
            # that it proves unreachable, and differently in each run.
            patched_support = support(patched, patched_net)
            if patched_support & new_leaves:
                changed.append((key, "new leaves"))
            else:
                if patched_support != support(released, released_net):
                    decided["leaves differ"] += 1
                decided["simulation only"] += 1
                simulated_only.append(key)
        elif verdict:
            decided["exhaustive"] += 1
        else:
            changed.append((key, "exhaustive"))
    new_gates = {name for name in new_kept if cells[patched_kept[name]].kind == "clock_gate"}
    for index, (key, how) in enumerate(changed):
        if key.startswith("port:"):
            raise EcoError(f"output port {key[5:]} changed; changes of output ports are not handled")
        instance = key.split("/")[0]
        if (key in released.clock_endpoints or key in patched.clock_endpoints) and cells[patched_kept[instance]].kind != "macro":
            # A register may move behind a new clock gate, whose output then clocks it
            source = patched.net_source(patched.endpoints[key])
            if gated_clocks and source[0] == "leaf" and source[1].startswith("out:") \
                    and source[1][4:].rsplit("/", 1)[0] in new_gates:
                changed[index] = (key, "gated clock")
                continue
            raise EcoError(f"the clock of {key} changed; clock changes of registers are not handled")
    new_endpoints = sorted(k for k in patched.endpoints if k not in released.endpoints)
    unmatched = sorted(k for k in new_endpoints if k.split("/")[0] not in new_kept)
    if unmatched:
        raise EcoError(f"{len(unmatched)} pins of released cells are connected only in the patched netlist, "
                       f"such as {', '.join(unmatched[:5])}")
    by_leaves = sum(1 for c in changed if c[1] == "new leaves")
    report.append(f"endpoints compared {len(common)}: changed {len(changed)} ({by_leaves} of them by their leaves), "
                  f"equal by structure {decided['structure']}, "
                  f"equal by exhaustive simulation {decided['exhaustive']}, equal by simulation only {decided['simulation only']} "
                  f"({decided['leaves differ']} of them with other leaves)")
    if gated_clocks:
        report.append(f"registers moved behind new clock gates {sum(1 for c in changed if c[1] == 'gated clock')}")
    if replace_registers:
        report.append(f"released registers replaced {len(gone_registers)}")
    return new_kept, changed, new_endpoints, simulated_only, structure, patched_numbers, report, gone_registers


# Patch building

def tcl_word(text):
    if any(c in text for c in "{}\\\n") or text == "":
        raise EcoError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


class Patch:
    def __init__(self, released, patched, cells, scan_map, prefix="eco"):
        self.prefix = prefix
        self.released = released
        self.patched = patched
        self.cells = cells
        self.scan_map = scan_map
        self.nets = {}
        self.net_records = []
        self.new_cells = []
        self.registers = []
        self.endpoints = []
        self.unit_counts = defaultdict(lambda: defaultdict(int))
        self.reused = 0
        self.tie_groups = {}
        self.tie_count = 0
        self.cell_count = 0
        self.net_count = 0
        self.reuse = {}
        self.replaced = None
        ties = {}
        for cell in cells.values():
            if cell.constant is not None and len(cell.outputs) == 1 and not cell.inputs:
                ties.setdefault(cell.constant, (cell.name, next(iter(cell.outputs))))
        for instance, (cell_name, pins) in patched.netlist.instances.items():
            cell = patched.cell_of(instance)
            if cell is not None and cell.constant is not None:
                ties[cell.constant] = (cell_name, next(iter(cell.outputs)))
        if set(ties) != {0, 1}:
            raise EcoError("the libraries have no tie cells")
        self.ties = ties

    def reuse_start(self, start, start_numbers):
        """Nets of the start database by structure number, for reuse in the new cones."""
        for net, number in start_numbers.items():
            source = start.net_source(net)
            if source[0] == "cell":
                instance = source[1]
                cell = start.cell_of(instance)
                if cell is None or cell.buffer_input or cell.constant is not None:
                    continue
                self.reuse.setdefault(number, ("iterm", instance, source[2]))

    def leaf_reference(self, leaf, load):
        kind, name = leaf.split(":", 1)
        if kind == "port":
            # A memory's clock pin takes the net of its own functional clock pin, which the
            # clock tree taps ahead of the registers
            instance = load[0] if load else None
            if instance in self.released.kept and self.cells[self.released.kept[instance]].kind == "macro":
                for pin, net in sorted(self.released.netlist.instances[instance][1].items()):
                    if net == name:
                        return ("iterm", instance, pin)
            return ("bterm", name)
        if kind == "out":
            instance, pin = name.rsplit("/", 1)
            if instance in self.released.kept:
                return ("iterm", instance, pin)
            return None
        if kind == "undriven":
            raise EcoError(f"patched net {name} has no driver")
        raise EcoError(f"leaf {leaf} cannot be classified")

    def net_id(self, reference, unit, name=None):
        key = reference
        if key in self.nets:
            return self.nets[key]
        self.net_count += 1
        identifier = f"n{self.net_count}"
        self.nets[key] = identifier
        if reference[0] == "new":
            label = name if name and not GENERATED_NET.match(name) else f"{unit}.{self.prefix}_net_{self.net_count}"
            self.net_records.append((identifier, "new", label))
        else:
            self.net_records.append((identifier,) + reference)
        return identifier

    def tie(self, value, unit, macro_pin):
        """Net of a tie cell for one constant load."""
        group_key = (value, unit)
        if not macro_pin and group_key in self.tie_groups and self.tie_groups[group_key][1] < TIE_FANOUT:
            identifier, count = self.tie_groups[group_key]
            self.tie_groups[group_key] = (identifier, count + 1)
            return identifier
        self.tie_count += 1
        master, pin = self.ties[value]
        name = f"{unit}.{self.prefix}_tie_{self.tie_count}"
        identifier = self.net_id(("new", name), unit, f"{name}_net")
        self.new_cells.append((name, master, unit, [(pin, identifier)]))
        self.unit_counts[unit]["ties"] += 1
        if not macro_pin:
            self.tie_groups[group_key] = (identifier, 1)
        return identifier

    def signal(self, net, unit, load, patched_numbers, macro_pin=False):
        """Net id that carries patched net `net` in the database, building its cone."""
        model = self.patched
        source = model.net_source(net)
        if source[0] == "const":
            return self.tie(source[1], unit, macro_pin)
        if source[0] == "leaf":
            reference = self.leaf_reference(source[1], load)
            if reference is None:
                return self.net_id(("new", net), unit, net)
            return self.net_id(reference, unit)
        if source[0] == "undriven":
            raise EcoError(f"patched net {net} has no driver")
        instance = source[1]
        cell = model.cell_of(instance)
        pins = model.logic[instance]
        if cell is None:
            return self.signal(pins["A"], unit, load, patched_numbers, macro_pin)
        if cell.constant is not None:
            return self.tie(cell.constant, unit, macro_pin)
        reference = self.reuse.get(patched_numbers.get(net))
        if reference is not None:
            if reference not in self.nets:
                self.reused += 1
            return self.net_id(reference, unit)
        # Buffers of the patched netlist are left out; the layout's repair buffers the new nets
        if cell.buffer_input:
            return self.signal(pins[cell.buffer_input], unit, load, patched_numbers, macro_pin)
        if ("new", net) in self.nets:
            return self.nets[("new", net)]
        identifier = self.net_id(("new", net), unit, net)
        connections = []
        for pin in cell.inputs:
            connections.append((pin, self.signal(pins[pin], unit, (instance, pin), patched_numbers)))
        for pin in cell.outputs:
            if pin in pins:
                if pins[pin] == net:
                    connections.append((pin, identifier))
                else:
                    connections.append((pin, self.net_id(("new", pins[pin]), unit, pins[pin])))
        self.cell_count += 1
        self.new_cells.append((f"{unit}.{self.prefix}_{self.cell_count}", cell.name, unit, connections))
        self.unit_counts[unit]["logic"] += 1
        return identifier

    def build(self, new_kept, changed, new_endpoints, patched_numbers):
        model = self.patched
        for instance in new_kept:
            cell_name = model.kept[instance]
            unit = unit_of(instance)
            kind = self.cells[cell_name].kind
            if kind == "register" and cell_name not in self.scan_map:
                raise EcoError(f"new register {instance} is a {cell_name}, which has no scan twin")
            if kind not in ("register", "clock_gate"):
                raise EcoError(f"new {kind} {instance} ({cell_name}) is not handled")
            outputs = []
            for pin, net in model.netlist.instances[instance][1].items():
                if pin.split("[")[0] in self.cells[cell_name].outputs:
                    outputs.append((pin, self.net_id(("new", net), unit, net)))
            self.registers.append([instance, cell_name, unit, outputs, kind])
            self.unit_counts[unit]["registers" if kind == "register" else "clock gates"] += 1
        for key, how in changed:
            self.connect(key, patched_numbers, "clock" if how == "gated clock" else "changed")
        for key in new_endpoints:
            self.connect(key, patched_numbers, "new")

    def connect(self, key, patched_numbers, kind):
        net = self.patched.endpoints[key]
        instance, pin = key.rsplit("/", 1)
        unit = unit_of(instance)
        macro_pin = self.cells[self.patched.kept[instance]].kind == "macro"
        identifier = self.signal(net, unit, (instance, pin), patched_numbers, macro_pin)
        self.endpoints.append((instance, pin, identifier, unit, kind))

    def replace(self, names):
        self.replaced = [(name, unit_of(name)) for name in names]

    def write(self, path, header):
        lines = [f"# Generated by scripts/eco_netlist.py; do not edit"]
        lines += [f"# {line}" for line in header]
        lines.append("")
        lines.append("set eco_nets {")
        for record in self.net_records:
            lines.append("    {" + " ".join(tcl_word(str(part)) for part in record) + "}")
        lines.append("}")
        lines.append("")
        lines.append("set eco_registers {")
        for name, master, unit, outputs, kind in self.registers:
            pairs = " ".join(f"{tcl_word(p)} {n}" for p, n in outputs)
            lines.append(f"    {{{tcl_word(name)} {master} {unit} {kind} {{{pairs}}}}}")
        lines.append("}")
        lines.append("")
        lines.append("set eco_cells {")
        for name, master, unit, connections in self.new_cells:
            pairs = " ".join(f"{tcl_word(p)} {n}" for p, n in connections)
            lines.append(f"    {{{tcl_word(name)} {master} {unit} {{{pairs}}}}}")
        lines.append("}")
        lines.append("")
        lines.append("set eco_endpoints {")
        for instance, pin, identifier, unit, change in self.endpoints:
            lines.append(f"    {{{tcl_word(instance)} {{{pin}}} {identifier} {unit} {change}}}")
        lines.append("}")
        if self.replaced is not None:
            lines.append("")
            lines.append("set eco_replaced_registers {")
            for name, unit in self.replaced:
                lines.append(f"    {{{tcl_word(name)} {unit}}}")
            lines.append("}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Find the changed cones between two synthesized netlists")
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-map", required=True, help="FLOP:SCAN_FLOP pairs, as SCAN_FLOP_MAP")
    parser.add_argument("--start-netlist", help="netlist of the start database, whose logic the new cones may reuse")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gated-clocks", action="store_true",
                        help="let registers move behind new clock gates, whose outputs then clock them")
    parser.add_argument("--prefix", default="eco", help="name prefix of the new cells and nets within their unit")
    parser.add_argument("--replace-registers", action="store_true",
                        help="list released registers that the patched netlist lacks for removal")
    args = parser.parse_args()
    started = time.time()
    # Cones of wide adders are deep, and the cone builder recurses once a cell
    sys.setrecursionlimit(100000)
    try:
        scan_map = dict(pair.split(":") for pair in args.scan_map.split())
        progress(f"reading {len(args.liberty)} Liberty files")
        cells = read_liberty(args.liberty)
        for key in list(scan_map) + list(scan_map.values()):
            if key not in cells:
                raise EcoError(f"scan map names {key}, which no Liberty file holds")
        progress(f"reading {args.released}")
        released = Model(read_verilog(args.released, cells), cells)
        progress(f"reading {args.patched}")
        patched = Model(read_verilog(args.patched, cells), cells)
        for label, model in (("released", released), ("patched", patched)):
            registers = sum(1 for c in model.kept.values() if cells[c].kind == "register")
            progress(f"{label}: {len(model.netlist.instances)} cells, {registers} registers, {len(model.logic)} logic cells, "
                     f"{len(model.endpoints)} endpoints")
        new_kept, changed, new_endpoints, simulated_only, structure, patched_numbers, report, gone_registers = \
            classify(released, patched, cells, args.seed, args.gated_clocks, args.replace_registers)
        patch = Patch(released, patched, cells, scan_map, args.prefix)
        if args.replace_registers:
            patch.replace(gone_registers)
        if args.start_netlist:
            progress(f"reading {args.start_netlist}")
            start = Model(read_verilog(args.start_netlist, cells), cells)
            patch.reuse_start(start, structure.of(start))
        patch.build(new_kept, changed, new_endpoints, patched_numbers)
    except EcoError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    report.append(f"new registers {sum(1 for r in patch.registers if r[4] == 'register')}, "
                  f"new clock gates {sum(1 for r in patch.registers if r[4] == 'clock_gate')}")
    report.append(f"changed endpoints {len(changed)}, new endpoints {len(new_endpoints)}")
    report.append(f"new logic cells {patch.cell_count}, new tie cells {patch.tie_count}, released nets reused {patch.reused}")
    report.append("new cells by unit:")
    for unit in sorted(patch.unit_counts):
        counts = patch.unit_counts[unit]
        report.append(f"  {unit}: " + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))
    print("\n".join(report))
    details = ["changed endpoints:"] + [f"  {key} (by {how})" for key, how in changed]
    details += ["equal by simulation only:"] + [f"  {key}" for key in simulated_only]
    if args.replace_registers:
        details += ["replaced registers:"] + [f"  {name}" for name in gone_registers]
    header = [f"released {args.released}", f"patched {args.patched}"] + report
    patch.write(args.out, header)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report + details) + "\n")
    print(f"wrote {args.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
