#!/usr/bin/env python3
"""Breaks the power difference between two sign-off runs down by part.

Each run folder is the sign-off command's output for one level (its
power/instances.tsv, activity/activity.tcl and parasitics/typ_1p20V_25C.spef).
Instances are matched by name. A matched instance counts with its own change,
an instance of one run only with its whole power, so the parts add up to the
difference of the two totals.

usage: power_breakdown.py BASE_RUN ECO_RUN [--out FILE]
"""
import argparse
import collections
import csv
import re
import sys

ENGINE_UNITS = ("u_bank0", "u_bank1", "u_history", "u_rx_window")
REPAIR = re.compile(r"(rebuffer|hold|load_slew|fanout|max_cap|split|wire|remap)\d+$")
PARTS = [
    "engines' flops",
    "engines' logic",
    "engines' clock gates and their feeds",
    "ECO clock buffers: leaves, taps, gated trees",
    "leaves of the port registers",
    "released clock tree, load of the ECO's clock cells",
    "register block's additions",
    "repair and hold buffers",
    "rerouted nets, wire capacitance",
    "released cells, other changes",
    "macros' BIST pins",
    "scan enable buffers",
    "removed tie cells of the BIST pins",
    "removed cells of replaced cones",
]


def read_instances(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            values = [float(row[k]) for k in ("internal_w", "switching_w", "leakage_w", "total_w")]
            table[row["instance"]] = (row["cell"], values)
    if not table:
        sys.exit(f"power_breakdown: no instance in {path}")
    return table


def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            # The values end where the command's code to apply them begins
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                sys.exit(f"power_breakdown: unparsed line in {path}: {line.strip()}")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        sys.exit(f"power_breakdown: no activity in {path}")
    return rates


def read_wire_caps(path):
    names, caps, drivers = {}, {}, {}
    net = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line[:1] == "*" and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key)
                caps[net] = float(cap)
            elif net and line.startswith("*I ") and line.split()[2] == "O":
                instance, pin = line.split()[1].rsplit(":", 1)
                drivers[net] = names.get(instance, instance) + "." + pin
            elif net and line.startswith("*P ") and line.split()[2] == "I":
                drivers[net] = names.get(line.split()[1], line.split()[1])
    if "PIN_CAP NONE" not in open(path).read(4000):
        sys.exit(f"power_breakdown: {path} does not hold wire capacitance alone")
    return caps, drivers


def new_part(name):
    unit = name.split(".", 1)[0]
    if unit in ENGINE_UNITS and ".u_bist." in name:
        return "engines' flops" if "DFF" in name else "engines' logic"
    if unit in ENGINE_UNITS and re.match(r"(u_bist_gate|clk_gated_feed)", name.split(".")[1]):
        return "engines' clock gates and their feeds"
    if unit in ENGINE_UNITS and re.match(r"clk_gated_(leaf|branch)", name.split(".")[1]):
        return "ECO clock buffers: leaves, taps, gated trees"
    if re.match(r"clk_dsp_eco\d*_port_", name):
        return "leaves of the port registers"
    if name.startswith("clk_dsp_eco"):
        return "ECO clock buffers: leaves, taps, gated trees"
    if unit == "u_regs":
        return "register block's additions"
    if REPAIR.match(name):
        return "repair and hold buffers"
    if name.startswith("scan_en_eco"):
        return "scan enable buffers"
    if unit in ENGINE_UNITS:
        return "engines' logic"
    return None


def removed_part(name):
    if re.match(r"u_\w+\.u_mem_\d+$", name):
        return "removed tie cells of the BIST pins"
    if re.match(r"clk_dsp_eco\d*_port_", name) or re.match(r"clkbuf_leaf_\d+_clk_dsp$", name):
        return "leaves of the port registers"
    if name.startswith("clk_dsp_eco"):
        return "ECO clock buffers: leaves, taps, gated trees"
    if REPAIR.match(name):
        return "repair and hold buffers"
    return "removed cells of replaced cones"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--out")
    args = parser.parse_args()

    print(f"reading {args.base} and {args.eco}")
    base = read_instances(f"{args.base}/power/instances.tsv")
    eco = read_instances(f"{args.eco}/power/instances.tsv")
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    problems = []

    def add(part, count, values):
        entry = sums[part]
        entry[0] += count
        for i in range(4):
            entry[i + 1] += values[i]

    # Cells of one run only, and the change of matched ones
    for name, (cell, values) in eco.items():
        if name.startswith(("FILLER", "ECO_FILLER")) or "FILLER" in name:
            continue
        if name not in base:
            part = new_part(name)
            if part is None:
                problems.append(f"new instance {name} ({cell}) fits no part")
                continue
            add(part, 1, values)
            continue
        old_values = base[name][1]
        change = [values[i] - old_values[i] for i in range(4)]
        if cell.startswith("RM_"):
            add("macros' BIST pins", 0, change)
        elif ".u_bist." in name:
            add("engines' flops" if "DFF" in name else "engines' logic", 0, change)
        elif "clk" in name and re.search(r"_(buf|inv)_", cell):
            add("released clock tree, load of the ECO's clock cells", 0, change)
        else:
            add("released cells, other changes", 0, change)
    for name, (cell, values) in base.items():
        if name in eco or "FILLER" in name:
            continue
        add(removed_part(name), -1, [-v for v in values])

    # Wire capacitance of released data nets, at the switching activity of the ECO's run
    print("reading parasitics and activity")
    base_caps, _ = read_wire_caps(f"{args.base}/parasitics/typ_1p20V_25C.spef")
    eco_caps, eco_drivers = read_wire_caps(f"{args.eco}/parasitics/typ_1p20V_25C.spef")
    rates = read_activity(f"{args.eco}/activity/activity.tcl")
    clock_rate = rates.get("clk_dsp")
    if clock_rate is None:
        sys.exit("power_breakdown: no activity for clk_dsp")
    wire_data = wire_clock = 0.0
    changed = 0
    for net, cap in eco_caps.items():
        if net not in base_caps or cap == base_caps[net]:
            continue
        driver = eco_drivers.get(net)
        if driver is None or driver not in rates:
            problems.append(f"released net {net} has no driver activity")
            continue
        power = 0.5 * (cap - base_caps[net]) * 1e-12 * args.volts ** 2 * rates[driver]
        changed += 1
        if rates[driver] >= 0.99 * clock_rate:
            wire_clock += power
        else:
            wire_data += power
    # The wire share is part of the released cells' switching power
    other = sums["released cells, other changes"]
    sums["rerouted nets, wire capacitance"] = [0, 0.0, wire_data, 0.0, wire_data]
    other[2] -= wire_data
    other[4] -= wire_data

    total_base = sum(v[3] for _, v in base.values())
    total_eco = sum(v[3] for _, v in eco.values())
    lines = [
        f"base {args.base}: {total_base * 1e3:.3f} mW",
        f"eco {args.eco}: {total_eco * 1e3:.3f} mW",
        f"difference {(total_eco - total_base) * 1e3:+.3f} mW",
        f"released nets with changed wire capacitance: {changed}, data {wire_data * 1e3:+.3f} mW,"
        f" clock {wire_clock * 1e3:+.3f} mW (clock share counted in the released clock tree)",
        "",
        f"{'part':52s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}",
    ]
    accounted = 0.0
    for part in PARTS:
        count, internal, switching, leakage, total = sums.get(part, [0, 0.0, 0.0, 0.0, 0.0])
        accounted += total
        lines.append(f"{part:52s} {count:+6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                     f"{leakage * 1e3:8.4f} {total * 1e3:9.3f}")
    lines.append(f"{'sum of parts':52s} {'':6s} {'':9s} {'':9s} {'':8s} {accounted * 1e3:9.3f}")
    for problem in problems[:20]:
        lines.append(f"problem: {problem}")
    if len(problems) > 20:
        lines.append(f"problem: {len(problems) - 20} more")
    if abs(accounted - (total_eco - total_base)) > 1e-8:
        problems.append("parts do not add up to the difference")
        lines.append("problem: parts do not add up to the difference")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)
    print(f"POWER BREAKDOWN {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
