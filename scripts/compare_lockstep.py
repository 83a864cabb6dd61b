#!/usr/bin/env python3
"""Lockstep comparison bench of two releases of the top.

Copies the reference release's RTL with every module name given a suffix,
checks that each compared register exists in both releases and that their
ports agree, and writes a module that is bound into the testbench. That
module runs the reference beside the bench's design on the same input
nets and stops at the first falling clock edge at which an output port or
a listed register differs.

A held register (--held) is compared only at falling edges of clk_dsp at
which its qualifier, an expression of 1-bit signals of the reference, is
1. It is left out of the registers compared at every edge, and the run's
log gets its number of comparisons. A held register that was never
compared fails the run, unless no register of its list was compared, which
is a run in which that unit's multipliers did not work at all; the run's
log then says so, and compare_verdict.py --totals fails a register that no
run compared. Held registers must still flush during a DSP reset as in
the reference, so they are also compared at every falling edge of clk_dsp
once the reference's reset synchronizer (--flush-reset) has held the
domain in reset for --flush-cycles cycles, long enough for the reset copies
to reach each unit and for the deepest held pipeline to load from exact
inputs.

With --netlist the bench's design is a flat gate-level netlist, and the
candidate RTL only tells which netlist flops are its own registers. Each
compared register is matched bit by bit to the flops whose instance names
it (u_x.count[3]$_DFF_P_), and the Q pin of each flop is compared with that
bit of the reference; the last index of a flop's name is the bit's offset
where the register has several packed ranges. A copy that synthesis or the
layout made (--copy NETLIST_REGISTER=RTL_REGISTER) is compared with the
register that it copies, each copy on its own, and that register is
compared even where the list leaves it out. A listed signal that is a net
in the RTL is compared through the register that drives it (--alias
SIGNAL=REGISTER, or 0 for a constant) or, where it is a function of several
registers, named with --combinational and left out. A listed bit that
synthesis removed is named with --removed BIT=VALUE: a constant 0 or 1,
compared once the reference's bit is known, a netlist flop that holds the
same value, or unloaded, which is reported and fails the run at its end.
A listed signal or bit without any of these, a netlist flop that neither
RTL nor a copy names, a copy whose bits differ from its register's and a
register whose width in the reference differs from its flops fail the
comparison, the last at the start of each run. Output ports named with
--skip-port are not compared.

The netlist's gates and the RTL's statements resolve unknowns apart, so in
netlist mode the comparison starts once the first DSP reset has ended and
the ring domain has been in reset, an unknown bit of the reference matches
any value, and an unknown flop differs from a known reference bit only
once that flop has held a known value. Each edge is compared 1 ps (clk_dsp)
or 2 ps (clk_ring) after it, because gate flops change in the time step
of their clock edge before RTL registers do.

usage: compare_lockstep.py --top TOP --reference FILE... --candidate FILE...
       --registers LIST [--held LIST...] [--flush-reset PATH] [--flush-cycles N]
       --out DIR [--suffix SUFFIX] [--bench-top NAME] [--reference-name TEXT]
       [--design-name TEXT] [--netlist FILE [--copy NET=RTL...] [--alias SIGNAL=SOURCE...]
       [--removed BIT=VALUE...] [--combinational PATH...] [--skip-port NAME...]
       [--ring-reset PATH]]
"""
import argparse
import os
import re
import sys

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"
DATA_TYPES = ("logic", "wire", "reg", "bit", "int", "integer", "byte", "shortint", "longint", "genvar")


def fail(message):
    print(f"compare: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def skip_parentheses(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    fail(f"unbalanced parentheses after position {start}")


class Module:
    def __init__(self, name, header, body):
        self.name = name
        self.header = header
        self.body = body
        self.ports = {}
        self.port_order = []
        self.names = set()
        self.labels = set(re.findall(rf"\bbegin\s*:\s*({IDENTIFIER})", body))
        self.instances = {}
        self.parse_ports()
        self.parse_declarations()

    def parse_ports(self):
        direction = None
        declared_type = ""
        for part in self.header.split(","):
            part = " ".join(part.split())
            match = re.match(rf"(input|output|inout)\b\s*(.*)$", part)
            if match:
                direction = match.group(1)
                rest = match.group(2)
                name_match = re.search(rf"({IDENTIFIER})\s*$", rest)
                if not name_match:
                    fail(f"module {self.name}: cannot read port '{part}'")
                declared_type = rest[:name_match.start()].strip()
                name = name_match.group(1)
            elif direction and re.fullmatch(IDENTIFIER, part):
                name = part
            else:
                continue
            self.ports[name] = (direction, declared_type)
            self.port_order.append(name)
            self.names.add(name)

    def parse_declarations(self):
        typedefs = set(re.findall(rf"\btypedef\b[^;]*?\b({IDENTIFIER})\s*;", self.body))
        type_words = "|".join(DATA_TYPES + tuple(sorted(typedefs)))
        for match in re.finditer(rf"(?:^|[;\n(])\s*(?:{type_words})\b([^;]*);", self.body):
            declaration = re.sub(r"\[[^\]]*\]", " ", match.group(1))
            declaration = re.sub(r"=[^,]*", "", declaration)
            for piece in declaration.split(","):
                words = [w for w in piece.split() if w not in ("signed", "unsigned")]
                if words and re.fullmatch(IDENTIFIER, words[-1]):
                    self.names.add(words[-1] if len(words) == 1 else words[0])

    def find_instances(self, module_names):
        pattern = re.compile(rf"\b({IDENTIFIER})\s*(#\s*\()?")
        position = 0
        while True:
            match = pattern.search(self.body, position)
            if not match:
                break
            position = match.end()
            if match.group(1) not in module_names:
                continue
            after = match.end()
            if match.group(2):
                after = skip_parentheses(self.body, match.end() - 1)
            instance = re.match(rf"\s*({IDENTIFIER})\s*(\[[^\]]*\]\s*)?\(", self.body[after:])
            if instance:
                self.instances[instance.group(1)] = match.group(1)
                position = after + instance.end()


def read_design(files, label):
    modules = {}
    for path in files:
        if not os.path.isfile(path):
            fail(f"{label}: missing file {path}")
        text = strip_comments(open(path).read())
        for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})\b(.*?)\bendmodule\b", text, flags=re.S):
            name, rest = match.group(1), match.group(2)
            after = 0
            parameters = re.match(r"\s*#\s*\(", rest)
            if parameters:
                after = skip_parentheses(rest, parameters.end() - 1)
            port_list = re.match(r"\s*\(", rest[after:])
            if port_list:
                end = skip_parentheses(rest, after + port_list.end() - 1)
                header, body = rest[after + port_list.end():end - 1], rest[end:]
            else:
                header, body = "", rest[after:]
            if name in modules:
                fail(f"{label}: module {name} is defined twice")
            modules[name] = Module(name, header, body)
    for module in modules.values():
        module.find_instances(modules)
    return modules


def resolve(modules, top, path):
    module = modules[top]
    elements = path.split(".")
    for depth, element in enumerate(elements):
        name = re.sub(r"\[[^\]]*\]", "", element)
        last = depth == len(elements) - 1
        if last:
            if name in module.names:
                return None
            return f"no signal {name} in module {module.name}"
        if name in module.instances:
            module = modules[module.instances[name]]
        elif name in module.labels:
            continue
        else:
            return f"no instance or generate block {name} in module {module.name}"
    return None


def expand(path, name, qualifier=None):
    """Expands each brace group of the path in turn. The same group in the
    qualifier takes the same value, and each {} of the name the next value."""
    group = re.search(r"\{([^}]*)\}", path)
    if not group:
        return [(path, name, qualifier)]
    content = group.group(1)
    if ":" in content:
        first, last = (int(value) for value in content.split(":"))
        values = [str(value) for value in range(first, last + 1)]
    else:
        values = [value.strip() for value in content.split(",")]
    expanded = []
    for value in values:
        next_path = path[:group.start()] + value + path[group.end():]
        next_qualifier = qualifier.replace(group.group(0), value, 1) if qualifier is not None else None
        expanded += expand(next_path, name.replace("{}", value, 1), next_qualifier)
    return expanded


def read_registers(list_path):
    entries = []
    source = None
    for number, line in enumerate(open(list_path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("[") and line.endswith("]"):
            source = line[1:-1]
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or source is None:
            fail(f"{list_path}:{number}: cannot read '{line}'")
        for path, name, _ in expand(fields[0], fields[1]):
            entries.append((path, name, source))
    if not entries:
        fail(f"{list_path}: no register listed")
    return entries


QUALIFIER_SIGNAL = re.compile(rf"{IDENTIFIER}(?:\[[0-9]+\])?(?:\.{IDENTIFIER}(?:\[[0-9]+\])?)*")


def qualifier_signals(qualifier):
    """Signals of a qualifier such as a.b|a.c[2]&!d, or None where the text
    holds anything but signals, &, |, ! and parentheses."""
    rest = QUALIFIER_SIGNAL.sub("", qualifier)
    if rest.strip("&|!()"):
        return None
    return QUALIFIER_SIGNAL.findall(qualifier)


def read_held(list_path):
    entries = []
    source = None
    for number, line in enumerate(open(list_path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("[") and line.endswith("]"):
            source = line[1:-1]
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or source is None:
            fail(f"{list_path}:{number}: cannot read '{line}'")
        for path, name, qualifier in expand(fields[0], fields[2], fields[1]):
            if "{" in qualifier or qualifier_signals(qualifier) is None:
                fail(f"{list_path}:{number}: cannot read the qualifier '{qualifier}'")
            entries.append((path, name, source, qualifier, list_path))
    if not entries:
        fail(f"{list_path}: no register listed")
    return entries


def rename(files, names, suffix, out_dir):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    written = []
    for path in files:
        text = pattern.sub(lambda match: match.group(1) + suffix, open(path).read())
        target = os.path.join(out_dir, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)
    return written


def rename_check(files, names):
    for path in files:
        text = open(path).read()
        for name in names:
            if re.search(rf"\b{name}\b", text):
                return name
    return None


def sv_string(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


def reference_expression(qualifier):
    return QUALIFIER_SIGNAL.sub(lambda match: f"reference.{match.group(0)}", qualifier)


NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
NETLIST_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
FLOP_NAME = re.compile(r"(.+?)(\$_[A-Z0-9_]+_)?")
BIT_SUFFIX = re.compile(r"(.*?)((?:\[[0-9]+\])*)")


class Netlist:
    """Ports and flops of a flat netlist. A flop is an instance with a CLK
    and a Q pin, and its name without the synthesis suffix names one bit of
    a register."""

    def __init__(self, path, top):
        if not os.path.isfile(path):
            fail(f"netlist: missing file {path}")
        text = strip_comments(open(path).read())
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            fail(f"netlist: no module {top} in {path}")
        body = match.group(1)
        self.ports = {}
        for port in NETLIST_PORT.finditer(body):
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            self.ports[port.group(4)] = (port.group(1), width)
        self.flops = []
        self.instances = 0
        for instance in NETLIST_INSTANCE.finditer(body):
            cell, name, pins = instance.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            self.instances += 1
            if not (re.search(r"\.CLK\s*\(", pins) and re.search(r"\.Q\s*\(", pins)):
                continue
            name = name[1:] if name.startswith("\\") else name
            bit = FLOP_NAME.fullmatch(name).group(1)
            base, suffix = BIT_SUFFIX.fullmatch(bit).groups()
            self.flops.append((name, base, suffix, cell))
        if not self.flops:
            fail(f"netlist: no flop found in {top} of {path}")
        # Index the flops under each register path and each of its selects
        self.under = {}
        for name, base, suffix, _ in self.flops:
            indices = re.findall(r"\[[0-9]+\]", suffix)
            for depth in range(len(indices) + 1):
                prefix = base + "".join(indices[:depth])
                self.under.setdefault(prefix, []).append((name, "".join(indices[depth:])))

    def bits(self, path):
        return self.under.get(path, [])


def declared_shape(modules, top, path):
    """Unpacked and packed ranges of a register whose declaration gives
    them as numbers, each as (first, last), or None."""
    module = modules[top]
    elements = path.split(".")
    start = 0
    for element in elements[:-1]:
        name = re.sub(r"\[[^\]]*\]", "", element)
        if name in module.instances:
            module = modules[module.instances[name]]
            start = 0
        elif name in module.labels:
            start = re.search(rf"\bbegin\s*:\s*{name}\b", module.body).end()
        else:
            return None
    name = elements[-1]
    if "[" in name:
        return None
    ranges = r"((?:\[\s*\d+\s*:\s*\d+\s*\]\s*)*)"
    if name in module.ports:
        declared = re.fullmatch(rf"(?:logic|reg|wire)?\s*(?:signed\s*|unsigned\s*)?{ranges}", module.ports[name][1].strip())
        declarations = {(declared.group(1), "")} if declared else set()
    else:
        declarations = re.findall(rf"\b(?:logic|reg|bit)\b\s*(?:signed\s*|unsigned\s*)?{ranges}{re.escape(name)}\s*{ranges}[;=]",
                                  module.body[start:])
        declarations = set(declarations[:1] if start else declarations)
    if len(declarations) != 1:
        return None
    packed, unpacked = list(declarations)[0]

    def read(part):
        return [(int(first), int(last)) for first, last in re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", part)]
    return read(unpacked), read(packed)


def declared_bits(shape):
    """Bit selects of a register of known shape as the netlist names them:
    each unpacked index, then the bit's index in a single packed range or
    its offset from the least significant bit in several."""
    unpacked, packed = shape
    suffixes = [""]
    for first, last in unpacked:
        suffixes = [suffix + f"[{index}]" for suffix in suffixes for index in range(min(first, last), max(first, last) + 1)]
    if len(packed) == 1:
        indices = range(min(packed[0]), max(packed[0]) + 1)
    elif packed:
        width = 1
        for first, last in packed:
            width *= abs(first - last) + 1
        indices = range(width)
    else:
        return set(suffixes)
    return {suffix + f"[{index}]" for suffix in suffixes for index in indices}


def bit_ranges(bits):
    """Bits named as register[first:last] where they run on, for reports."""
    indices = {}
    for bit in bits:
        match = re.fullmatch(r"(.*)\[([0-9]+)\]", bit)
        register, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        indices.setdefault(register, []).append(index)
    names = []
    for register, values in indices.items():
        if None in values:
            names.append(register)
            continue
        values.sort()
        runs = [[values[0], values[0]]]
        for value in values[1:]:
            if value == runs[-1][1] + 1:
                runs[-1][1] = value
            else:
                runs.append([value, value])
        names += [f"{register}[{high}:{low}]" if high != low else f"{register}[{low}]" for low, high in runs]
    return names


def expand_pairs(pairs, option):
    """NAME=VALUE pairs with brace groups in NAME, each {} of VALUE taking
    the next value."""
    expanded = []
    for pair in pairs:
        if pair.count("=") != 1:
            fail(f"{option}: cannot read '{pair}'")
        left, right = pair.split("=")
        for path, value, _ in expand(left, right):
            expanded.append((path, value))
    return expanded


def reference_bit(reference_path, suffix, shape, flats):
    """The reference's expression for the bit that a netlist flop names.
    The last index of the flop's name selects a bit of the packed vector,
    which is read through a flat copy, since a name of several packed
    ranges gives the bit's offset."""
    indices = [int(index) for index in re.findall(r"\[([0-9]+)\]", suffix)]
    unpacked = len(shape[0]) if shape else max(len(indices) - 1, 0)
    if len(indices) != unpacked + 1 or (shape and not shape[1]):
        return f"reference.{reference_path}{suffix}"
    element = reference_path + "".join(f"[{index}]" for index in indices[:unpacked])
    offset = indices[-1]
    if shape and len(shape[1]) == 1:
        first, last = shape[1][0]
        offset = offset - last if first >= last else last - offset
    name, width = flats.get(element, (f"flat_{len(flats)}", 0))
    flats[element] = (name, max(width, offset + 1))
    return f"{name}[{offset}]"


def flop_bits(reference_path, bits, shape, flats, known):
    """Comparisons of the flops of one register. A flop that is unknown in
    the netlist differs from a known reference only once it has held a
    known value, because the RTL loads known values from unknown data that
    the gates keep unknown until the first real data arrives. A flop that
    never holds one fails at the end of the run."""
    compared = []
    for name, suffix in bits:
        reference = reference_bit(reference_path, suffix, shape, flats)
        candidate = f"dut.\\{name} .Q"
        test = (f"(!$isunknown({reference}) && {reference} !== {candidate} && "
                f"(flop_known[{len(known)}] || !$isunknown({candidate})))")
        known.append((candidate, reference, name, reference_path))
        compared.append((reference, candidate, f"{reference_path}{suffix} in flop {name}", test))
    return compared


def map_netlist(args, reference, candidate, netlist, compared):
    """Flop groups of each compared path and the width checks of the
    bench's start. Prints every signal and flop left out, and fails on any
    that nothing accounts for."""
    problems = []
    copies = {}
    for copy, original in expand_pairs(args.copy, "--copy"):
        if resolve(reference, args.top, original):
            problems.append(f"copy {copy}: {original} not found in the reference")
        elif not netlist.bits(copy):
            problems.append(f"copy {copy} of {original}: no flop in the netlist")
        copies[copy] = original
    removed = {}
    merged_flops = set()
    for bit, value in expand_pairs(args.removed, "--removed"):
        if value in ("0", "1"):
            removed[bit] = (f"1'b{value}", f"{bit}, no flop, constant {value} once known")
        elif value == "unloaded":
            removed[bit] = (None, f"{bit}, no flop, neither constant nor merged")
        elif len(netlist.bits(value)) == 1 and netlist.bits(value)[0][1] == "":
            flop = netlist.bits(value)[0][0]
            removed[bit] = (f"dut.\\{flop} .Q", f"{bit}, no flop, merged with flop {flop}")
            merged_flops.add(flop)
        else:
            problems.append(f"removed bit {bit}: {value} is neither a constant nor one flop of the netlist")
    used_removed = set()
    aliases = {}
    for signal, source in expand_pairs(args.alias, "--alias"):
        if signal in aliases:
            problems.append(f"alias {signal} given twice")
        aliases[signal] = source

    # Sort the netlist's registers by the RTL that names them
    register_kind = {}
    for _, base, _, _ in netlist.flops:
        if base in register_kind:
            continue
        if base in copies:
            register_kind[base] = "copy"
        elif resolve(reference, args.top, base) is None:
            register_kind[base] = "reference"
        elif resolve(candidate, args.top, base) is None:
            register_kind[base] = "candidate"
        else:
            register_kind[base] = "unknown"
    unknown = sorted(base for base, kind in register_kind.items() if kind == "unknown")
    for base in unknown:
        problems.append(f"netlist register {base} is in neither RTL and is no copy given with --copy")

    # Compare each register that a copy copies, with every copy
    copied = {}
    for copy, original in copies.items():
        copied.setdefault(original, []).append(copy)
    added = [(original, f"{original} and its copies", "register copies of the netlist")
             for original in sorted(copied) if original not in compared]

    mapping = {}
    widths = []
    flats = {}
    known = []
    unproven = []
    combinational = []
    used = set(merged_flops)
    for path in list(compared) + [entry[0] for entry in added]:
        if path in mapping:
            continue
        bits = netlist.bits(path)
        pieces = sorted(signal for signal in aliases if signal == path or
                        (signal.startswith(path + "[") and re.fullmatch(r"(\[[0-9]+\])+", signal[len(path):])))
        if bits and pieces:
            problems.append(f"{path} has flops in the netlist and an alias")
            continue
        if bits:
            shape = declared_shape(reference, args.top, path)
            groups = [flop_bits(path, bits, shape, flats, known)]
            used.update(name for name, _ in bits)
            suffixes = sorted(suffix for _, suffix in bits)
            expected = declared_bits(shape) if shape else None
            claimed = sorted(bit for bit in removed if bit.startswith(path + "[") and
                             re.fullmatch(r"(\[[0-9]+\])+", bit[len(path):]))
            if expected is not None:
                for suffix in sorted(set(suffixes) - expected):
                    problems.append(f"flop bit {path}{suffix} is outside the reference's declaration")
                for suffix in sorted(expected - set(suffixes)):
                    if path + suffix not in removed:
                        problems.append(f"no flop in the netlist for {path}{suffix}, and no --removed says why")
            for bit in claimed:
                if bit[len(path):] in suffixes:
                    problems.append(f"removed bit {bit} has a flop in the netlist")
                used_removed.add(bit)
            unproven.extend(bit for bit in claimed if removed[bit][0] is None)
            claimed_compared = [bit for bit in claimed if removed[bit][0] is not None]
            if claimed_compared:
                # A constant stands for its flop once the reference's bit is
                # known, since the RTL starts from X where the netlist has none
                group = []
                for bit in claimed_compared:
                    reference_text = reference_bit(path, bit[len(path):], shape, flats)
                    value, where = removed[bit]
                    test = f"({reference_text} === ~{value})" if value in ("1'b0", "1'b1") else None
                    group.append((reference_text, value, where, test))
                groups.append(group)
            for copy in copied.get(path, []):
                copy_bits = netlist.bits(copy)
                if sorted(suffix for _, suffix in copy_bits) != suffixes:
                    problems.append(f"copy {copy} has other bits than {path} in the netlist")
                groups.append(flop_bits(path, copy_bits, shape, flats, known))
                used.update(name for name, _ in copy_bits)
            mapping[path] = groups
            count = f"{len(bits)} flops" + (f" and {len(claimed)} removed bits" if claimed else "")
            widths.append((f"$bits(reference.{path})", str(len(bits) + len(claimed)), f"{path}: %0d bits in the reference, {count}"))
        elif pieces:
            groups = []
            for signal in pieces:
                source = aliases[signal]
                if source == "0":
                    groups.append([(f"reference.{signal}", "'0", f"{signal}, constant 0 in the RTL")])
                    continue
                source_bits = netlist.bits(source)
                if not source_bits:
                    problems.append(f"alias {signal}: no flop of {source} in the netlist")
                    continue
                used.update(name for name, _ in source_bits)
                groups.append(flop_bits(signal, source_bits, declared_shape(reference, args.top, source) or
                                        declared_shape(candidate, args.top, source), flats, known))
                widths.append((f"$bits(reference.{signal})", str(len(source_bits)),
                               f"{signal}: %0d bits in the reference, {len(source_bits)} flops of {source}"))
            total = " + ".join(f"$bits(reference.{signal})" for signal in pieces)
            widths.append((f"$bits(reference.{path})", total, f"{path}: %0d bits in the reference, not the sum of its aliases"))
            mapping[path] = groups
        elif path in args.combinational:
            module = reference[args.top]
            elements = path.split(".")
            for element in elements[:-1]:
                name = re.sub(r"\[[^\]]*\]", "", element)
                if name in module.instances:
                    module = reference[module.instances[name]]
            name = elements[-1]
            if module.ports.get(name, ("",))[0] == "input":
                how = f"an input of {module.name}"
            elif re.search(rf"\bassign\s+{re.escape(name)}\b", module.body):
                how = f"assigned in {module.name}"
            else:
                problems.append(f"{path} is given as combinational, but is neither an input nor assigned in {module.name}")
                continue
            combinational.append((path, how))
        else:
            problems.append(f"no flop in the netlist for {path}")
    for signal, source in aliases.items():
        if not any(signal == path or signal.startswith(path + "[") for path in mapping):
            problems.append(f"alias {signal} is not a compared signal")
    for bit in sorted(set(removed) - used_removed):
        problems.append(f"removed bit {bit} is not a bit of a compared register with flops")
    for path in args.combinational:
        if path not in compared:
            problems.append(f"{path} is given as combinational but is not compared")
    if problems:
        for problem in problems:
            print(f"compare: netlist: {problem}")
        fail(f"{len(problems)} problems in matching the netlist's flops to the compared registers")

    # Count the flops that no comparison reads
    left = {}
    for name, base, _, _ in netlist.flops:
        if name not in used:
            kind = register_kind[base]
            left[kind] = left.get(kind, 0) + 1
    entries = [entry for groups in mapping.values() for group in groups for entry in group]
    flop_entries = [entry for entry in entries if entry[1].startswith("dut.")]
    constants = [entry for entry in entries if entry[1] == "'0"]
    copy_count = sum(len(netlist.bits(copy)) for copy in copies)
    merged = len(removed) - len(unproven) - sum(1 for value, _ in removed.values() if value in ("1'b0", "1'b1"))
    print(f"compare: netlist: {len(netlist.flops)} flops in {netlist.instances} instances, {len(used)} of them compared "
          f"({copy_count} in {len(copies)} copies) in {len(flop_entries)} bit comparisons, and {len(constants)} constant bits of the RTL")
    print(f"compare: netlist: {len(removed)} listed register bits removed by synthesis, {merged} compared with an equal flop, "
          f"{len(removed) - len(unproven) - merged} with a constant, {len(unproven)} unloaded and failing")
    for bit in sorted(removed):
        print(f"compare: netlist: removed by synthesis, {removed[bit][1]}")
    print(f"compare: netlist: not compared, {left.get('reference', 0)} flops of release 2.0 registers that no list names, "
          f"{left.get('candidate', 0)} flops of registers that only the candidate RTL has")
    candidate_only = sorted(base for base, kind in register_kind.items() if kind == "candidate")
    if candidate_only:
        print(f"compare: netlist: registers that only the candidate RTL has: {' '.join(candidate_only)}")
    for path, how in combinational:
        print(f"compare: netlist: not compared, {path} is combinational in the RTL ({how})")
    for name in args.skip_port:
        print(f"compare: netlist: not compared, output port {name}")
    return mapping, widths, flats, known, unproven, added, combinational


def compare_lines(indent, path, name, source, after, mapping):
    """Comparison of one signal, whole in RTL mode and flop by flop in
    netlist mode, where each group of flops is tested at once and its bits
    only when it differs."""
    if mapping is None or path not in mapping:
        reference = f"reference.{path}"
        candidate = f"dut.{path}"
        where = sv_string(f"{source}: {path}{after}")
        test = f"({reference} !== {candidate})" if mapping is None else f"(known_differs({reference}, {candidate}))"
        return [
            f"{indent}if {test} begin",
            f"{indent}    differ(\"{sv_string(name)}\", \"{where}\", $sformatf(\"%h\", {reference}),",
            f"{indent}           $sformatf(\"%h\", {candidate}), edge_name, found);",
            f"{indent}end",
        ]
    lines = []
    for group in mapping[path]:
        group = [(entry + (None,))[:4] for entry in group]
        tests = [test or f"(!$isunknown({reference}) && {reference} !== {candidate})" for reference, candidate, _, test in group]
        lines.append(f"{indent}if ({f' ||{chr(10)}{indent}    '.join(tests)}) begin")
        for (reference, candidate, bit, _), test in zip(group, tests):
            where = sv_string(f"{source}: {bit}{after}")
            lines += [
                f"{indent}    if {test} begin",
                f"{indent}        differ(\"{sv_string(name)}\", \"{where}\", $sformatf(\"%h\", {reference}),",
                f"{indent}               $sformatf(\"%h\", {candidate}), edge_name, found);",
                f"{indent}    end",
            ]
        lines.append(f"{indent}end")
    return lines


def write_bench(out_path, top, suffix, bench_top, ports, entries, held, flush_reset, flush_cycles, reference_name,
                design_name, mapping=None, widths=(), flats=None, skip_ports=(), ring_reset=None, known=(), unproven=()):
    inputs = [name for name in ports.port_order if ports.ports[name][0] == "input"]
    outputs = [name for name in ports.port_order if ports.ports[name][0] != "input"]
    signals = [(name, f"output port {name}", "Almandine-IM2C interface, Ports") for name in outputs if name not in skip_ports]
    signals += entries
    flop_text = ""
    if mapping is not None:
        flop_count = sum(len(group) for groups in mapping.values() for group in groups)
        flop_text = f", {flop_count} bits compared with the netlist"
    lines = [
        "// Lockstep comparison with the reference release",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module compare_lockstep;",
        "",
        "    // Outputs of the reference",
    ]
    for name in outputs:
        declared = ports.ports[name][1] or "logic"
        lines.append(f"    {declared} reference_{name};")
    lines += ["", "    // Reference on the input nets of the bench's design", f"    {top}{suffix} reference ("]
    connections = [f"        .{name}(dut.{name})" for name in inputs]
    connections += [f"        .{name}(reference_{name})" for name in outputs]
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
    ]
    if mapping is not None:
        lines += [
            "    // An unknown bit of the reference matches any value of the netlist, whose",
            "    // gates resolve some unknowns that the RTL keeps (an AND with a 0 input).",
            "    // An unknown in the netlist against a known bit still differs.",
            "    function automatic bit known_differs(input logic [63:0] reference_value, input logic [63:0] design_value);",
            "        for (int index = 0; index < 64; index++) begin",
            "            if (!$isunknown(reference_value[index]) && reference_value[index] !== design_value[index]) begin",
            "                return 1'b1;",
            "            end",
            "        end",
            "        return 1'b0;",
            "    endfunction",
            "",
        ]
    if flats:
        lines += ["    // Packed registers as flat vectors, read by the offsets of the netlist's bit names"]
        for element, (name, width) in flats.items():
            lines.append(f"    wire [{width - 1}:0] {name} = reference.{element};")
        lines.append("")
    lines += [
        "    // Count both clocks as the bench does",
        "    longint dsp_cycle = 0;",
        "    longint ring_cycle = 0;",
        "    longint edges_compared = 0;",
        f"    longint held_compared [{max(len(held), 1)}];",
        "    longint flush_compared = 0;",
        "    int reset_cycles = 0;",
        "    bit stopped = 1'b0;",
        "",
        "    initial begin",
        "        foreach (held_compared[index]) begin",
        "            held_compared[index] = 0;",
        "        end",
        "    end",
        "",
    ]
    if widths:
        lines += [
            "    // Stop at once on a register whose flops are fewer or more than its bits",
            "    initial begin",
            "        string wrong = \"\";",
            "        int wrong_count = 0;",
        ]
        for width, expected, description in widths:
            lines += [
                f"        if ({width} != {expected}) begin",
                "            wrong_count++;",
                f"            wrong = {{wrong, $sformatf(\" {sv_string(description)};\", {width})}};",
                "        end",
            ]
        lines += [
            "        if (wrong_count > 0) begin",
            "            stopped = 1'b1;",
            "            $display(\"COMPARE FAIL: %0d compared signals differ in width from their flops in the netlist:%s\", wrong_count, wrong);",
            "            $error(\"the netlist's flops do not match the reference's registers\");",
            "            $finish;",
            "        end",
            "    end",
            "",
        ]
    if mapping is not None:
        lines += [
            "    // Start once the first DSP reset has ended and the ring domain has been",
            "    // in reset, since before that the netlist's gates and the RTL's",
            "    // statements resolve unknowns apart",
            "    bit dsp_reset_seen = 1'b0;",
            "    bit dsp_reset_ended = 1'b0;",
            "    bit ring_reset_seen = 1'b0;",
            "    bit armed = 1'b0;",
            f"    bit flop_known [{max(len(known), 1)}];",
            f"    bit flop_missed [{max(len(known), 1)}];",
            f"    string flop_name [{max(len(known), 1)}];",
            "",
            "    initial begin",
        ]
        lines += [f"        flop_name[{index}] = \"{sv_string(name)}\";" for index, (_, _, name, _) in enumerate(known)]
        lines += [
            "    end",
            "",
            "    always @(posedge dut.clk_dsp) begin",
            f"        dsp_reset_ended |= dsp_reset_seen && (reference.{flush_reset} === 1'b1);",
            f"        dsp_reset_seen |= (reference.{flush_reset} === 1'b0);",
            "    end",
            "",
            "    always @(posedge dut.clk_ring) begin",
            f"        ring_reset_seen |= (reference.{ring_reset} === 1'b0);",
            "    end",
            "",
        ]
    lines += [
        "    always @(posedge dut.clk_dsp) begin",
        "        dsp_cycle++;",
        f"        reset_cycles = (reference.{flush_reset} === 1'b0) ? reset_cycles + 1 : 0;",
        "    end",
        "",
        "    always @(posedge dut.clk_ring) begin",
        "        ring_cycle++;",
        "    end",
        "",
        "    task automatic differ(input string signal, input string source, input string reference_value,",
        "                          input string candidate_value, input string edge_name, inout int found);",
        "        found++;",
        f"        $display(\"COMPARE MISMATCH clk_dsp cycle %0d, clk_ring cycle %0d, %s at %.3f ns: %s (%s): {reference_name} %s, {design_name} %s\",",
        "                 dsp_cycle, ring_cycle, edge_name, $realtime, signal, source, reference_value, candidate_value);",
        "    endtask",
        "",
        "    // Compare every signal once both designs have settled after an edge",
        "    task automatic compare_all(input string edge_name);",
        "        int found = 0;",
        "        if (stopped) begin",
        "            return;",
        "        end",
    ]
    if mapping is not None:
        lines += [
            "        armed |= dsp_reset_ended && ring_reset_seen;",
            "        if (!armed) begin",
            "            return;",
            "        end",
        ]
    for path, name, source in signals:
        lines += compare_lines("        ", path, name, source, "", mapping)
    if held:
        lines += [
            "        if (edge_name == \"falling edge of clk_dsp\") begin",
            f"            if (reset_cycles >= {flush_cycles}) begin",
            "                flush_compared++;",
        ]
        for path, name, source, qualifier, _ in held:
            if mapping is None:
                reference = f"reference.{path}"
                candidate = f"dut.{path}"
                lines += [
                    f"                if ({reference} !== {candidate}) begin",
                    f"                    differ(\"{sv_string(name)}\", \"{sv_string(source)}: {sv_string(path)}, held, compared in a reset of {flush_cycles} cycles or more\",",
                    f"                           $sformatf(\"%h\", {reference}), $sformatf(\"%h\", {candidate}), edge_name, found);",
                    "                end",
                ]
            else:
                lines += compare_lines("                ", path, name, source,
                                       f", held, compared in a reset of {flush_cycles} cycles or more", mapping)
        lines += ["            end"]
        for index, (path, name, source, qualifier, _) in enumerate(held):
            if mapping is None:
                reference = f"reference.{path}"
                candidate = f"dut.{path}"
                lines += [
                    f"            if ({reference_expression(qualifier)}) begin",
                    f"                held_compared[{index}]++;",
                    f"                if ({reference} !== {candidate}) begin",
                    f"                    differ(\"{sv_string(name)}\", \"{sv_string(source)}: {sv_string(path)}, held, compared while {sv_string(qualifier)}\",",
                    f"                           $sformatf(\"%h\", {reference}), $sformatf(\"%h\", {candidate}), edge_name, found);",
                    "                end",
                    "            end",
                ]
            else:
                lines += [
                    f"            if ({reference_expression(qualifier)}) begin",
                    f"                held_compared[{index}]++;",
                ]
                lines += compare_lines("                ", path, name, source, f", held, compared while {qualifier}", mapping)
                lines += ["            end"]
        lines += ["        end"]
    if known:
        lines += ["        // Note each flop that has held a known value"]
        held_paths = {entry[0] for entry in held}
        for index, (candidate, reference, _, path) in enumerate(known):
            if path.split("[")[0] not in held_paths and path not in held_paths:
                lines.append(f"        flop_missed[{index}] |= !flop_known[{index}] && $isunknown({candidate}) && !$isunknown({reference});")
            lines.append(f"        flop_known[{index}] |= !$isunknown({candidate});")
    lines += [
        "        edges_compared++;",
        "        if (found > 0) begin",
        "            stopped = 1'b1;",
        "            $display(\"COMPARE FAIL: %0d signals differ at clk_dsp cycle %0d\", found, dsp_cycle);",
        "            $error(\"the design departs from the reference\");",
        "            $finish;",
        "        end",
        "    endtask",
        "",
    ]
    if mapping is None:
        lines += [
            "    always @(negedge dut.clk_dsp) begin",
            "        compare_all(\"falling edge of clk_dsp\");",
            "    end",
            "",
            "    always @(negedge dut.clk_ring) begin",
            "        compare_all(\"falling edge of clk_ring\");",
            "    end",
            "",
        ]
    else:
        lines += [
            "    // Compare just after each falling edge. A netlist flop changes in the",
            "    // time step of its clock edge before an RTL register does, so an edge of",
            "    // the other clock in the same step would be seen half done. The bench's",
            "    // clk_ring edges and the falling edges of clk_dsp lie on even",
            "    // picoseconds and its rising edges on odd ones, so these offsets meet no",
            "    // rising edge.",
            "    always @(negedge dut.clk_dsp) begin",
            "        #0.001;",
            "        compare_all(\"falling edge of clk_dsp\");",
            "    end",
            "",
            "    always @(negedge dut.clk_ring) begin",
            "        #0.002;",
            "        compare_all(\"falling edge of clk_ring\");",
            "    end",
            "",
        ]
    lines += [
        "    final begin",
        "        int never = 0;",
        "        int list_never;",
    ]
    if held:
        lines += [f"        $display(\"COMPARE FLUSH %0d falling edges with every held register compared in a reset of {flush_cycles} cycles or more\", flush_compared);"]
    lists = []
    for entry in held:
        if entry[4] not in lists:
            lists.append(entry[4])
    for list_path in lists:
        members = [index for index, entry in enumerate(held) if entry[4] == list_path]
        lines += ["        list_never = 0;"]
        for index in members:
            path, name, source, qualifier, _ = held[index]
            lines += [
                f"        $display(\"COMPARE HELD %0d comparisons: {sv_string(path)} [{sv_string(list_path)}] ({sv_string(name)}) while {sv_string(qualifier)}\", held_compared[{index}]);",
                f"        if (held_compared[{index}] == 0) begin",
                "            list_never++;",
                "        end",
            ]
        lines += [
            f"        if (list_never == {len(members)}) begin",
            f"            $display(\"COMPARE IDLE {sv_string(list_path)}: none of its {len(members)} held registers was used in this run\");",
            "        end else begin",
            "            never += list_never;",
            "        end",
        ]
    if known:
        # A flop that a run never loads with real data can stay unknown in the
        # netlist where the RTL has a value, so the runs' totals judge these
        lines += [
            "        begin",
            "            int early = 0;",
            "            int late = 0;",
            "            foreach (flop_known[index]) begin",
            "                if (!flop_known[index]) begin",
            "                    $display(\"COMPARE NEVER KNOWN %s%s\", flop_name[index], flop_missed[index] ? \" against a known reference\" : \"\");",
            "                    late += flop_missed[index];",
            "                end else begin",
            "                    early += flop_missed[index];",
            "                end",
            "            end",
            "            $display(\"COMPARE UNKNOWN %0d flops unknown against a known reference before their first known value, %0d never known\", early, late);",
            "        end",
        ]
    if unproven:
        lines += [
            "        if (!stopped && never == 0 && edges_compared > 0) begin",
            f"            $display(\"COMPARE FAIL: {len(unproven)} listed register bits have no flop in the netlist and are neither constant nor merged ({sv_string(' '.join(bit_ranges(unproven)))}), every other signal equal at %0d falling edges, %0d clk_dsp and %0d clk_ring cycles{flop_text}\",",
            "                     edges_compared, dsp_cycle, ring_cycle);",
            "            stopped = 1'b1;",
            "        end",
        ]
    lines += [
        "        if (!stopped && never > 0) begin",
        "            $display(\"COMPARE FAIL: %0d held registers never compared\", never);",
        "        end else if (!stopped && edges_compared > 0) begin",
        f"            $display(\"COMPARE PASS: {len(signals)} signals equal at %0d falling edges, %0d clk_dsp and %0d clk_ring cycles, {len(held)} held registers compared only while used{flop_text}\",",
        "                     edges_compared, dsp_cycle, ring_cycle);",
        "        end else if (!stopped) begin",
        "            $display(\"COMPARE FAIL: no edge compared\");",
        "        end",
        "    end",
        "",
        "endmodule",
        "",
        f"bind {bench_top} compare_lockstep u_compare_lockstep ();",
        "",
    ]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    return signals


def main():
    parser = argparse.ArgumentParser(description="Writes the lockstep comparison bench of two releases.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--flush-reset", default="u_rst_dsp_sync.released")
    parser.add_argument("--flush-cycles", type=int, default=12)
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffix", default="_release20")
    parser.add_argument("--bench-top", default="im2c_tb")
    parser.add_argument("--reference-name", default="release 2.0")
    parser.add_argument("--design-name", default="release 2.1")
    parser.add_argument("--netlist")
    parser.add_argument("--copy", nargs="*", default=[])
    parser.add_argument("--alias", nargs="*", default=[])
    parser.add_argument("--combinational", nargs="*", default=[])
    parser.add_argument("--removed", nargs="*", default=[])
    parser.add_argument("--skip-port", nargs="*", default=[])
    parser.add_argument("--ring-reset", default="u_rst_ring_sync.released")
    args = parser.parse_args()
    if not args.netlist and (args.copy or args.alias or args.combinational or args.removed or args.skip_port):
        fail("--copy, --alias, --combinational, --removed and --skip-port need --netlist")

    # Read both releases
    reference = read_design(args.reference, "reference")
    candidate = read_design(args.candidate, "design")
    print(f"compare: reference has {len(reference)} modules, design {len(candidate)}")
    for modules, label in ((reference, "reference"), (candidate, "design")):
        if args.top not in modules:
            fail(f"{label}: no module {args.top}")

    # Ports must agree in name, order, direction and type
    reference_top, candidate_top = reference[args.top], candidate[args.top]
    reference_ports = [(name, *reference_top.ports[name]) for name in reference_top.port_order]
    candidate_ports = [(name, *candidate_top.ports[name]) for name in candidate_top.port_order]
    if reference_ports != candidate_ports:
        for one, other in zip(reference_ports + [None] * len(candidate_ports), candidate_ports + [None] * len(reference_ports)):
            if one != other:
                fail(f"ports of {args.top} differ: reference {one}, design {other}")
    print(f"compare: {len(reference_ports)} ports agree")

    # Check the netlist's ports against the reference's in name, direction and width
    netlist = None
    if args.netlist:
        netlist = Netlist(args.netlist, args.top)
        for name, direction, declared in reference_ports:
            width = re.fullmatch(r"(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?", declared.strip())
            if not width:
                fail(f"cannot read the width of port {name} ({declared})")
            bits = abs(int(width.group(1)) - int(width.group(2))) + 1 if width.group(1) else 1
            if netlist.ports.get(name) != (direction, bits):
                fail(f"port {name} of {args.top}: reference {direction} of {bits} bits, netlist {netlist.ports.get(name)}")
        extra = sorted(set(netlist.ports) - set(reference_top.ports))
        if extra:
            fail(f"netlist ports not in the reference: {' '.join(extra)}")
        for name in args.skip_port:
            if reference_top.ports.get(name, ("",))[0] != "output":
                fail(f"--skip-port {name} is not an output of {args.top}")
        print(f"compare: {len(netlist.ports)} netlist ports agree with the reference")

    # Every listed register in both releases
    entries = read_registers(args.registers)
    missing = set()
    for path, name, source in entries:
        for modules, label in ((reference, "reference"), (candidate, "design")):
            problem = resolve(modules, args.top, path)
            if problem:
                print(f"compare: {name} ({source}: {path}) not found in the {label}: {problem}")
                missing.add(path)
    if missing:
        fail(f"{len(missing)} listed registers not found")
    print(f"compare: {len(entries)} listed registers found in both releases")

    # Held registers in both releases, their qualifiers in the reference
    held = []
    for list_path in args.held:
        if not os.path.isfile(list_path):
            fail(f"missing held register list {list_path}")
        listed = read_held(list_path)
        print(f"compare: {len(listed)} held registers in {list_path}")
        held += listed
    held_paths = [entry[0] for entry in held]
    twice = sorted({path for path in held_paths if held_paths.count(path) > 1})
    if twice:
        fail(f"held more than once: {', '.join(twice)}")
    for path, name, source, qualifier, _ in held:
        for modules, label in ((reference, "reference"), (candidate, "design")):
            problem = resolve(modules, args.top, path)
            if problem:
                print(f"compare: held {name} ({source}: {path}) not found in the {label}: {problem}")
                missing.add(path)
        for signal in qualifier_signals(qualifier):
            problem = resolve(reference, args.top, signal)
            if problem:
                print(f"compare: qualifier {signal} of {path} not found in the reference: {problem}")
                missing.add(path)
    if held:
        problem = resolve(reference, args.top, args.flush_reset)
        if problem:
            print(f"compare: reset synchronizer {args.flush_reset} not found in the reference: {problem}")
            missing.add(args.flush_reset)
    if missing:
        fail(f"{len(missing)} held registers or qualifiers not found")
    every_edge = [entry for entry in entries if entry[0] not in held_paths]
    if held:
        print(f"compare: {len(entries) - len(every_edge)} listed registers are held and compared only while used")
    entries = every_edge

    # Match the netlist's flops to every compared register
    mapping = None
    widths = ()
    flats = {}
    known = []
    unproven = []
    if netlist:
        compared = [entry[0] for entry in entries] + held_paths
        for signal in (args.flush_reset, args.ring_reset):
            problem = resolve(reference, args.top, signal)
            if problem:
                fail(f"reset synchronizer {signal} not found in the reference: {problem}")
        mapping, widths, flats, known, unproven, added, combinational = map_netlist(args, reference, candidate, netlist, compared)
        left_out = {path for path, _ in combinational}
        entries = [entry for entry in entries if entry[0] not in left_out] + added
        held = [entry for entry in held if entry[0] not in left_out]
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "netlist_map.txt"), "w") as handle:
            for path, groups in mapping.items():
                for number, group in enumerate(groups):
                    for entry in group:
                        handle.write(f"{path}\t{number}\t{entry[0]}\t{entry[1]}\t{entry[2]}\n")
            for path, how in combinational:
                handle.write(f"{path}\tnot compared\tcombinational, {how}\n")

    # Reference copy under its own module names
    os.makedirs(os.path.join(args.out, "reference"), exist_ok=True)
    renamed = rename(args.reference, reference.keys(), args.suffix, os.path.join(args.out, "reference"))
    leftover = rename_check(renamed, reference.keys())
    if leftover:
        fail(f"module name {leftover} left in the renamed reference")
    with open(os.path.join(args.out, "reference_files.txt"), "w") as handle:
        handle.write("\n".join(renamed) + "\n")

    signals = write_bench(os.path.join(args.out, "compare_lockstep.sv"), args.top, args.suffix, args.bench_top,
                          reference_top, entries, held, args.flush_reset, args.flush_cycles, args.reference_name,
                          args.design_name, mapping, widths, flats, args.skip_port, args.ring_reset, known, unproven)
    with open(os.path.join(args.out, "signals.txt"), "w") as handle:
        for path, name, source in signals:
            handle.write(f"{path}\t{name}\t{source}\n")
    with open(os.path.join(args.out, "held.txt"), "w") as handle:
        for path, name, source, qualifier, list_path in held:
            handle.write(f"{path}\t{qualifier}\t{name}\t{source}\t{list_path}\n")
    print(f"compare: wrote {args.out}/compare_lockstep.sv, {len(signals)} signals at every edge, {len(held)} held")


if __name__ == "__main__":
    main()
