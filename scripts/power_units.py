#!/usr/bin/env python3
"""Power of one sign-off run by unit, register clocking and clock tree level.

usage: power_units.py SIGNOFF_RUN NETLIST LIBERTY [--out FILE] [--registers FILE]
                      [--groups FILE] [--multipliers FILE] [--memories FILE] [--gates FILE]

SIGNOFF_RUN is the sign-off command's folder of one level (power/instances.tsv
and activity/activity.tcl), NETLIST the final netlist of that layout and
LIBERTY the standard cells' view, read for pin directions. A register group
is one register array or named register of the RTL, the netlist's name less
its bit indices.
"""
import argparse
import collections
import csv
import re
import sys

UNITS = [
    ("u_front.u_products", "product former"),
    ("u_front.gen_lane", "branch decimators"),
    ("u_front.u_replica", "replica filter"),
    ("u_front", "front glue"),
    ("u_rls.u_lane0", "RLS lane 0"),
    ("u_rls.u_lane1", "RLS lane 1"),
    ("u_rls.u_reciprocal", "reciprocal"),
    ("u_rls.u_gain", "gain"),
    ("u_rls.u_sequencer", "sequencer"),
    ("u_rls", "RLS glue"),
    ("u_regs", "register block"),
    ("u_ring", "ring node"),
    ("u_bank0", "bank 0 wrapper"),
    ("u_bank1", "bank 1 wrapper"),
    ("u_history", "history wrapper"),
    ("u_rx_window", "window wrapper"),
    ("u_rst_", "reset synchronizers"),
]
CLOCKS = ("clk_dsp", "clk_ring")
GATE_CELLS = re.compile(r"sg13g2_(s?lgcp)_\d+$")
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
DATA_PINS = ("D",)


def bits(first, last):
    return "(?:" + "|".join(str(bit) for bit in range(first, last + 1)) + ")"


# Multiplier arrays of release 2.1 at 16 terms: the unit, the registers that
# feed the array and the registers that take its partial sums, carries and
# products. The replica filter's multipliers have no operand registers, so
# their sources are the term file, the active kernel and the select copies.
REPLICA_SOURCES = r"u_front\.u_replica\.(?:gen_term_file\[\d+\]\.term|gen_active\[\d+\]\.weight_[iq]|mac_group_clone|mac_kernel_clone)"
MULTIPLIERS = [
    (f"product former {m}", "product former",
     rf"u_front\.u_products\.gen_multiplier\[{m}\]\.operand_[ab]_clone",
     rf"u_front\.u_products\.product\[{bits(16 * m, 16 * m + 15)}\]")
    for m in range(4)
] + [
    (f"replica {m}", "replica filter", REPLICA_SOURCES,
     rf"u_front\.u_replica\.stage1_product_(?:low|high)\[{m}\]")
    for m in range(4)
] + [
    (f"lane {lane}", f"RLS lane {lane}",
     rf"u_rls\.u_lane{lane}\.stage2_(?:a_low|a_high|b[0-3])_clone\d",
     rf"u_rls\.u_lane{lane}\.(?:stage3_(?:low|middle|high)_(?:sum|carry)|stage4_product)")
    for lane in range(2)
] + [
    ("gain", "gain", r"u_rls\.u_gain\.gain_block[0-3]_[ab]_clone[01]",
     r"u_rls\.u_gain\.(?:gain_product[0-3]|gain_sum)"),
    ("error", "gain", r"u_rls\.u_gain\.error_block[0-3]_[ab](?:_clone[01])?",
     r"u_rls\.u_gain\.(?:error_(?:sum|carry|product)[0-3]|weight_sum)"),
]


def fail(message):
    sys.exit(f"power_units: {message}")


def group_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def matches(pattern, name):
    return re.fullmatch(pattern + r"(\[\d+\])*", name.split("$")[0]) is not None


def unit_of(name):
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "[") \
                or (prefix.endswith("_") and name.startswith(prefix)):
            return unit
    return None


def read_liberty(path):
    directions = collections.defaultdict(dict)
    sequential = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
                continue
            if cell and re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
    if not directions:
        fail(f"no cell in {path}")
    return directions, sequential


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instance in {path}")
    return instances


def read_instances(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["instance"]] = (row["cell"], [float(row[k]) for k in ("internal_w", "switching_w", "leakage_w", "total_w")])
    if not table:
        fail(f"no instance in {path}")
    return table


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--out")
    parser.add_argument("--registers", help="each register with its unit, gate and Q toggle rate")
    parser.add_argument("--groups", help="each register group with its gated and free-running registers")
    parser.add_argument("--multipliers", help="each multiplier with its cells and registers")
    parser.add_argument("--memories", help="each memory macro with its power")
    parser.add_argument("--gates", help="each clock gate with its enable duty and registers")
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    power = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    lines = []

    def say(text=""):
        lines.append(text)

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                if cell.startswith("sg13g2_"):
                    fail(f"pin {pin} of {cell} not in the Liberty")
                direction = "output" if pin.startswith(("A_DOUT", "B_DOUT")) else "input"
            if direction == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Clock network from each clock port
    tree = {}
    sinks = {}
    macro_sinks = []
    for clock in CLOCKS:
        pending = [(clock, 0, None)]
        while pending:
            net, level, gate = pending.pop()
            for name, pin in loads[net]:
                cell = instances[name][0]
                if cell in sequential:
                    if pin in ("CLK",):
                        sinks[name] = (clock, level, gate, net)
                    continue
                if GATE_CELLS.match(cell):
                    if pin != "CLK":
                        continue
                    tree[name] = (clock, level + 1, "gate", gate)
                    pending.append((instances[name][1]["GCLK"], level + 1, name))
                    continue
                if TREE_CELLS.match(cell):
                    output = [p for p in instances[name][1] if directions[cell][p] == "output"][0]
                    tree[name] = (clock, level + 1, "buffer", gate)
                    pending.append((instances[name][1][output], level + 1, gate))
                    continue
                if not cell.startswith("sg13g2_"):
                    macro_sinks.append((name, pin, clock, level, gate))
                    continue
                if cell.startswith("sg13g2_antenna"):
                    continue
                fail(f"clock {clock} reaches {cell} {name}/{pin}")

    # Every register on a clock
    registers = [name for name, (cell, _) in instances.items() if cell in sequential]
    unclocked = [name for name in registers if name not in sinks]
    if unclocked:
        fail(f"{len(unclocked)} registers on no clock, first {unclocked[0]}")

    # Unit of each cell: registers, gates and macros by name, logic by the
    # nearest register that its output reaches
    unit = {}
    for name in instances:
        if name in tree and tree[name][2] == "buffer":
            continue
        found = unit_of(name)
        if found and (instances[name][0] in sequential or name in tree or not instances[name][0].startswith("sg13g2_")):
            unit[name] = found
    frontier = collections.deque()
    for name in registers:
        frontier.append(name)
    for name, (cell, pins) in instances.items():
        if not cell.startswith("sg13g2_") and name in unit:
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin, "input") == "output":
                continue
            if pin in ("CLK", "A_CLK", "B_CLK") or net not in driver:
                continue
            source = driver[net][0]
            if source in unit or source in tree:
                continue
            source_cell = instances[source][0]
            if source_cell in sequential or not source_cell.startswith("sg13g2_"):
                continue
            unit[source] = unit[name]
            frontier.append(source)

    # Sum power by part
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")
    total = sum(values[3] for _, values in power.values())
    parts = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, (cell, values) in power.items():
        watts = values[3]
        if name not in instances:
            kind, where = "physical cells (fill, antenna)", "-"
        elif name in tree:
            kind, where = ("clock gates" if tree[name][2] == "gate" else "clock tree buffers"), tree[name][0]
        elif cell in sequential:
            kind = "registers, gated" if sinks[name][2] else "registers, free-running"
            where = unit[name]
        elif not cell.startswith("sg13g2_"):
            kind, where = "memories", unit.get(name, "-")
        elif PHYSICAL.match(cell):
            kind, where = "physical cells (fill, antenna, ties)", unit.get(name, "-")
        else:
            kind, where = "logic", unit.get(name, "ports and unreached")
        parts[kind][0] += 1
        parts[kind][1] += watts
        if kind != "clock tree buffers" and not kind.startswith("physical"):
            by_unit[where if kind != "clock gates" else unit[name]][kind][0] += 1
            by_unit[where if kind != "clock gates" else unit[name]][kind][1] += watts

    say(f"power of {args.run}: {total * 1e3:.3f} mW, {len(power)} instances")
    say()
    say("part                                    cells      mW")
    for kind, (count, watts) in sorted(parts.items(), key=lambda item: -item[1][1]):
        say(f"{kind:38s} {count:7d} {watts * 1e3:8.3f}")
    say(f"{'all':38s} {sum(c for c, _ in parts.values()):7d} {sum(w for _, w in parts.values()) * 1e3:8.3f}")

    say()
    say("unit                       regs gated  mW gated | regs free  mW free | gates mW | logic cells   mW | memory mW |  all mW")
    kinds = ["registers, gated", "registers, free-running", "clock gates", "logic", "memories"]
    order = [u for _, u in UNITS] + ["ports and unreached", "-"]
    for where in order:
        if where not in by_unit:
            continue
        row = by_unit[where]
        cells = [row[k] for k in kinds]
        all_mw = sum(w for _, w in cells) * 1e3
        say(f"{where:24s} {cells[0][0]:7d} {cells[0][1] * 1e3:8.3f} | {cells[1][0]:7d} {cells[1][1] * 1e3:8.3f} | "
            f"{cells[2][0]:3d} {cells[2][1] * 1e3:5.3f} | {cells[3][0]:7d} {cells[3][1] * 1e3:8.3f} | "
            f"{cells[4][1] * 1e3:8.3f} | {all_mw:8.3f}")

    # Registers by Q activity, free-running and gated
    say()
    say("register clock power and activity by unit (free-running registers)")
    say("unit                        regs   mW  Q toggles/cycle: <1%   <5%  <25%  >=25%")
    clock_rate = activity["clk_dsp"][0]
    ring_rate = activity["clk_ring"][0]
    for where in order:
        names = [n for n in registers if unit[n] == where and not sinks[n][2]]
        if not names:
            continue
        bins = [0, 0, 0, 0]
        for name in names:
            rate = activity.get(f"{name}.Q", (0.0, 0.0))[0]
            cycle = rate / (clock_rate if sinks[name][0] == "clk_dsp" else ring_rate)
            bins[0 if cycle < 0.01 else 1 if cycle < 0.05 else 2 if cycle < 0.25 else 3] += 1
        watts = sum(power[n][1][3] for n in names)
        say(f"{where:24s} {len(names):7d} {watts * 1e3:6.3f}           {bins[0]:5d} {bins[1]:5d} {bins[2]:5d} {bins[3]:5d}")

    # Clock gates with their enable duty
    say()
    say("clock gate                                         clock    level regs  enable duty  GCLK/CLK   mW  regs mW")
    gated = collections.Counter(sinks[n][2] for n in registers if sinks[n][2])
    gated_watts = collections.Counter()
    for name in registers:
        if sinks[name][2]:
            gated_watts[sinks[name][2]] += power[name][1][3]
    for name in sorted(n for n in tree if tree[n][2] == "gate"):
        cell, pins = instances[name]
        enable = activity.get(f"{name}.GATE")
        out = activity.get(f"{name}.GCLK", (0, 0))[0]
        into = activity.get(f"{name}.CLK", (0, 0))[0]
        duty = f"{enable[1]:.4f}" if enable else "none"
        ratio = f"{out / into:.4f}" if into else "-"
        say(f"{name:50s} {tree[name][0]:8s} {tree[name][1]:3d} {gated[name]:5d}  {duty:>10s}  {ratio:>8s} {power[name][1][3] * 1e3:6.3f} {gated_watts[name] * 1e3:8.3f}")
    if args.gates:
        with open(args.gates, "w") as handle:
            handle.write("gate\tclock\tlevel\tregisters\tenable_duty\tclock_share\tgate_mW\tregisters_mW\n")
            for name in sorted(n for n in tree if tree[n][2] == "gate"):
                enable = activity.get(f"{name}.GATE")
                into = activity.get(f"{name}.CLK", (0, 0))[0]
                if enable is None or not into:
                    fail(f"no activity on the enable or clock of gate {name}")
                share = activity.get(f"{name}.GCLK", (0, 0))[0] / into
                handle.write(f"{name}\t{tree[name][0]}\t{tree[name][1]}\t{gated[name]}\t{enable[1]:.5f}\t{share:.5f}\t"
                             f"{power[name][1][3] * 1e3:.5f}\t{gated_watts[name] * 1e3:.5f}\n")

    # Clock tree by level
    say()
    say("clock tree by level")
    say("clock    level buffers gates  mW buffers  mW gates  leaves  sinks  sinks/leaf")
    for clock in CLOCKS:
        levels = sorted({tree[n][1] for n in tree if tree[n][0] == clock})
        for level in levels:
            buffers = {n for n in tree if tree[n][0] == clock and tree[n][1] == level and tree[n][2] == "buffer"}
            gates = [n for n in tree if tree[n][0] == clock and tree[n][1] == level and tree[n][2] == "gate"]
            leaf_sinks = collections.Counter()
            for name, (sclock, slevel, gate, net) in sinks.items():
                if sclock == clock and net in driver and driver[net][0] in buffers:
                    leaf_sinks[driver[net][0]] += 1
            watts = sum(power[n][1][3] for n in buffers)
            gate_watts = sum(power[n][1][3] for n in gates)
            mean = sum(leaf_sinks.values()) / len(leaf_sinks) if leaf_sinks else 0
            say(f"{clock:8s} {level:5d} {len(buffers):7d} {len(gates):5d} {watts * 1e3:9.3f} {gate_watts * 1e3:9.3f} "
                f"{len(leaf_sinks):7d} {sum(leaf_sinks.values()):6d} {mean:10.2f}")
    direct = collections.Counter(sinks[n][3] for n in registers)
    say(f"registers {len(registers)}, gated {sum(1 for n in registers if sinks[n][2])}, "
        f"macro clock pins {len(macro_sinks)}")
    leaf_sizes = collections.Counter(direct.values())
    say("sinks per clock net: " + ", ".join(f"{size}:{count}" for size, count in sorted(leaf_sizes.items())))

    # Register groups, each with its free-running and gated registers
    groups = {}
    for name in registers:
        clock, level, gate, net = sinks[name]
        group = groups.setdefault(group_of(name), {"unit": unit[name], "clock": clock, "free": [0, 0.0, 0.0],
                                                   "gated": [0, 0.0, 0.0], "gates": set()})
        part = group["gated" if gate else "free"]
        part[0] += 1
        part[1] += power[name][1][3]
        part[2] += power[name][1][0]
        if gate:
            group["gates"].add(gate)
    free_groups = sorted((g for g in groups if groups[g]["free"][0]), key=lambda g: -groups[g]["free"][1])
    say()
    say(f"register groups: {len(groups)}, {len(free_groups)} with free-running registers; largest by free-running power")
    say("group                                                   unit                  free   mW free  gated  mW gated")
    for name in free_groups[:40]:
        group = groups[name]
        say(f"{name:55s} {group['unit']:20s} {group['free'][0]:5d} {group['free'][1] * 1e3:8.3f} "
            f"{group['gated'][0]:6d} {group['gated'][1] * 1e3:9.3f}")
    if args.groups:
        with open(args.groups, "w") as handle:
            handle.write("group\tunit\tclock\tfree_registers\tfree_mW\tfree_internal_mW\tgated_registers\tgated_mW\t"
                         "gated_clock_share\tgates\n")
            for name in sorted(groups):
                group = groups[name]
                shares = [activity.get(f"{g}.GCLK", (0, 0))[0] / activity[f"{g}.CLK"][0] for g in group["gates"]
                          if activity.get(f"{g}.CLK", (0, 0))[0]]
                handle.write(f"{name}\t{group['unit']}\t{group['clock']}\t{group['free'][0]}\t{group['free'][1] * 1e3:.5f}\t"
                             f"{group['free'][2] * 1e3:.5f}\t{group['gated'][0]}\t{group['gated'][1] * 1e3:.5f}\t"
                             f"{max(shares) if shares else 0:.5f}\t{','.join(sorted(group['gates'])) or '-'}\n")

    # Multiplier arrays: logic cells on a path from the operand registers to
    # the registers of the partial sums and products
    def forward(starts):
        seen = set()
        pending = list(starts)
        while pending:
            name = pending.pop()
            cell, pins = instances[name]
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) != "output":
                    continue
                for load, _ in loads[net]:
                    load_cell = instances[load][0]
                    if load in seen or load in tree or load_cell in sequential or not load_cell.startswith("sg13g2_") \
                            or PHYSICAL.match(load_cell):
                        continue
                    seen.add(load)
                    pending.append(load)
        return seen

    def backward(ends):
        seen = set()
        pending = [(name, True) for name in ends]
        while pending:
            name, is_register = pending.pop()
            cell, pins = instances[name]
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin, "input") == "output" or net not in driver:
                    continue
                if is_register and pin not in DATA_PINS:
                    continue
                source = driver[net][0]
                source_cell = instances[source][0]
                if source in seen or source in tree or source_cell in sequential or not source_cell.startswith("sg13g2_"):
                    continue
                seen.add(source)
                pending.append((source, False))
        return seen

    arrays = []
    for name, where, operand_pattern, stage_pattern in MULTIPLIERS:
        operands = [n for n in registers if matches(operand_pattern, n)]
        stages = [n for n in registers if matches(stage_pattern, n)]
        if not operands or not stages:
            fail(f"multiplier {name}: {len(operands)} operand and {len(stages)} stage registers in the netlist")
        reached = forward(operands)
        feeding = backward(stages)
        sharing = sum(1 for other in MULTIPLIERS if other[2] == operand_pattern)
        arrays.append((name, where, operands, stages, reached & feeding, feeding - reached, sharing))
    owners = collections.Counter()
    for _, _, _, _, cells, _, _ in arrays:
        owners.update(cells)
    say()
    say("multipliers (logic cells on a path from the operand registers to the partial sum and product registers)")
    say("multiplier          unit             cells  shared     mW | unreached cells  mW | operand regs  mW | stage regs  mW")
    multiplier_cells = {}
    rows = []
    for name, where, operands, stages, cells, unreached, sharing in arrays:
        own = [c for c in cells if owners[c] == 1]
        shared = len(cells) - len(own)
        for c in own:
            multiplier_cells[c] = name
        watts = sum(power[c][1][3] for c in own)
        unreached_watts = sum(power[c][1][3] for c in unreached)
        operand_watts = sum(power[n][1][3] for n in operands)
        stage_watts = sum(power[n][1][3] for n in stages)
        free_operands = [n for n in operands if not sinks[n][2]]
        free_stages = [n for n in stages if not sinks[n][2]]
        rows.append((name, where, len(own), shared, watts, len(unreached), unreached_watts,
                     len(operands), sharing, len(free_operands), operand_watts, sum(power[n][1][0] for n in free_operands),
                     len(stages), len(free_stages), stage_watts, sum(power[n][1][0] for n in free_stages),
                     ",".join(sorted({group_of(n) for n in operands})), ",".join(sorted({group_of(n) for n in stages}))))
        say(f"{name:18s} {where:15s} {len(own):6d} {shared:6d} {watts * 1e3:7.3f} | {len(unreached):15d} {unreached_watts * 1e3:5.3f} | "
            f"{len(operands):12d} {operand_watts * 1e3:5.3f} | {len(stages):10d} {stage_watts * 1e3:5.3f}")
    shared_cells = sum(1 for c in owners if owners[c] > 1)
    say(f"cells on more than one multiplier's paths, left unattributed: {shared_cells}, "
        f"{sum(power[c][1][3] for c in owners if owners[c] > 1) * 1e3:.3f} mW")
    if args.multipliers:
        with open(args.multipliers, "w") as handle:
            handle.write("multiplier\tunit\tcells\tshared_cells\tlogic_mW\tunreached_cells\tunreached_mW\t"
                         "operand_registers\toperand_sharing\tfree_operand_registers\toperand_mW\tfree_operand_internal_mW\t"
                         "stage_registers\tfree_stage_registers\tstage_mW\tfree_stage_internal_mW\toperand_groups\tstage_groups\n")
            for row in rows:
                handle.write("\t".join(f"{v * 1e3:.5f}" if isinstance(v, float) else str(v) for v in row) + "\n")

    # Logic by unit with the multiplier arrays apart
    say()
    say("logic by unit                 all cells      mW | multiplier cells      mW | other cells      mW")
    logic_by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (cell, values) in power.items():
        if name not in instances or name in tree or cell in sequential or not cell.startswith("sg13g2_") or PHYSICAL.match(cell):
            continue
        row = logic_by_unit[unit.get(name, "ports and unreached")]
        row[0] += 1
        row[1] += values[3]
        if name in multiplier_cells:
            row[2] += 1
            row[3] += values[3]
    for where in order:
        if where in logic_by_unit:
            cells, watts, mult_cells, mult_watts = logic_by_unit[where]
            say(f"{where:26s} {cells:9d} {watts * 1e3:7.3f} | {mult_cells:16d} {mult_watts * 1e3:7.3f} | "
                f"{cells - mult_cells:11d} {(watts - mult_watts) * 1e3:7.3f}")
    totals = [sum(row[k] for row in logic_by_unit.values()) for k in range(4)]
    say(f"{'all':26s} {totals[0]:9d} {totals[1] * 1e3:7.3f} | {totals[2]:16d} {totals[3] * 1e3:7.3f} | "
        f"{totals[0] - totals[2]:11d} {(totals[1] - totals[3]) * 1e3:7.3f}")

    # Memories, each macro with its clock and enable activity
    say()
    say("memory macro                     cell                                 mW")
    memories = sorted(n for n, (cell, _) in instances.items() if not cell.startswith("sg13g2_"))
    for name in memories:
        say(f"{name:32s} {instances[name][0]:36s} {power[name][1][3] * 1e3:6.3f}")
    say(f"{'all':32s} {'':36s} {sum(power[n][1][3] for n in memories) * 1e3:6.3f}")
    if args.memories:
        with open(args.memories, "w") as handle:
            handle.write("memory\tunit\tcell\tinternal_mW\tswitching_mW\tleakage_mW\tmW\n")
            for name in memories:
                values = power[name][1]
                handle.write(f"{name}\t{unit.get(name, '-')}\t{instances[name][0]}\t{values[0] * 1e3:.5f}\t"
                             f"{values[1] * 1e3:.5f}\t{values[2] * 1e3:.5f}\t{values[3] * 1e3:.5f}\n")

    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write("register\tunit\tclock\tgate\tlevel\tq_toggles_per_cycle\tmW\n")
            for name in sorted(registers):
                clock, level, gate, net = sinks[name]
                rate = activity.get(f"{name}.Q", (0.0, 0.0))[0] / (clock_rate if clock == "clk_dsp" else ring_rate)
                handle.write(f"{name}\t{unit[name]}\t{clock}\t{gate or '-'}\t{level}\t{rate:.5f}\t{power[name][1][3] * 1e3:.5f}\n")

    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
