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

usage: compare_lockstep.py --top TOP --reference FILE... --candidate FILE...
       --registers LIST [--held LIST...] [--flush-reset PATH] [--flush-cycles N]
       --out DIR [--suffix SUFFIX] [--bench-top NAME] [--reference-name TEXT]
       [--design-name TEXT]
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


def write_bench(out_path, top, suffix, bench_top, ports, entries, held, flush_reset, flush_cycles, reference_name,
                design_name):
    inputs = [name for name in ports.port_order if ports.ports[name][0] == "input"]
    outputs = [name for name in ports.port_order if ports.ports[name][0] != "input"]
    signals = [(name, f"output port {name}", "Almandine-IM2C interface, Ports") for name in outputs]
    signals += entries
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
    for path, name, source in signals:
        reference = f"reference.{path}"
        candidate = f"dut.{path}"
        lines += [
            f"        if ({reference} !== {candidate}) begin",
            f"            differ(\"{sv_string(name)}\", \"{sv_string(source)}: {sv_string(path)}\", $sformatf(\"%h\", {reference}),",
            f"                   $sformatf(\"%h\", {candidate}), edge_name, found);",
            "        end",
        ]
    if held:
        lines += [
            "        if (edge_name == \"falling edge of clk_dsp\") begin",
            f"            if (reset_cycles >= {flush_cycles}) begin",
            "                flush_compared++;",
        ]
        for path, name, source, qualifier, _ in held:
            reference = f"reference.{path}"
            candidate = f"dut.{path}"
            lines += [
                f"                if ({reference} !== {candidate}) begin",
                f"                    differ(\"{sv_string(name)}\", \"{sv_string(source)}: {sv_string(path)}, held, compared in a reset of {flush_cycles} cycles or more\",",
                f"                           $sformatf(\"%h\", {reference}), $sformatf(\"%h\", {candidate}), edge_name, found);",
                "                end",
            ]
        lines += ["            end"]
        for index, (path, name, source, qualifier, _) in enumerate(held):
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
        lines += ["        end"]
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
        "    always @(negedge dut.clk_dsp) begin",
        "        compare_all(\"falling edge of clk_dsp\");",
        "    end",
        "",
        "    always @(negedge dut.clk_ring) begin",
        "        compare_all(\"falling edge of clk_ring\");",
        "    end",
        "",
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
    lines += [
        "        if (!stopped && never > 0) begin",
        "            $display(\"COMPARE FAIL: %0d held registers never compared\", never);",
        "        end else if (!stopped && edges_compared > 0) begin",
        f"            $display(\"COMPARE PASS: {len(signals)} signals equal at %0d falling edges, %0d clk_dsp and %0d clk_ring cycles, {len(held)} held registers compared only while used\",",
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
    args = parser.parse_args()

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
                          args.design_name)
    with open(os.path.join(args.out, "signals.txt"), "w") as handle:
        for path, name, source in signals:
            handle.write(f"{path}\t{name}\t{source}\n")
    with open(os.path.join(args.out, "held.txt"), "w") as handle:
        for path, name, source, qualifier, list_path in held:
            handle.write(f"{path}\t{qualifier}\t{name}\t{source}\t{list_path}\n")
    print(f"compare: wrote {args.out}/compare_lockstep.sv, {len(signals)} signals at every edge, {len(held)} held")


if __name__ == "__main__":
    main()
