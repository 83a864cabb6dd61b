#!/usr/bin/env python3
"""Savings of the power levers from a breakdown and a hold probe.

usage: power_levers.py BREAKDOWN_DIR PROBE_LOG [--out FILE] [--holds FILE]

BREAKDOWN_DIR holds the tables of scripts/power_units.py (groups.tsv,
multipliers.tsv, memories.tsv, gates.tsv) for one power run, and PROBE_LOG
the simulation log with the HOLD lines of the probe that
scripts/hold_probe.py writes for the same window.
"""
import argparse
import collections
import csv
import os
import re
import sys

# A gated register's residual is taken from gates whose clock runs in under
# this share of the cycles
QUIET_GATE_SHARE = 0.01


def fail(message):
    sys.exit(f"power_levers: {message}")


def read_table(path):
    if not os.path.exists(path):
        fail(f"missing table {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"empty table {path}")
    return rows


def read_probe(path):
    window = None
    groups, multipliers, memories = {}, {}, {}
    patterns = [
        (re.compile(r"HOLD window (\S+) to (\S+) ns, clk_dsp (\d+) cycles, clk_ring (\d+) cycles$"), "window"),
        (re.compile(r"HOLD group (\S+) (clk_\w+) bits (\d+) changed (\d+) of (\d+)$"), "group"),
        (re.compile(r"HOLD multiplier (.+) used (\d+) of (\d+)$"), "multiplier"),
        (re.compile(r"HOLD memory (.+) enabled (\d+) unused (\d+) of (\d+)$"), "memory"),
    ]
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("HOLD "):
                continue
            for pattern, kind in patterns:
                match = pattern.match(line)
                if match:
                    break
            else:
                fail(f"unparsed line in {path}: {line}")
            values = match.groups()
            if kind == "window":
                window = (float(values[0]), float(values[1]), int(values[2]), int(values[3]))
            elif kind == "group":
                groups[values[0]] = (values[1], int(values[2]), int(values[3]), int(values[4]))
            elif kind == "multiplier":
                multipliers[values[0]] = (int(values[1]), int(values[2]))
            else:
                memories.setdefault(values[0].split(" port")[0], []).append(
                    (values[0], int(values[1]), int(values[2]), int(values[3])))
    if not passed:
        fail(f"{path} has no BENCH PASS")
    if window is None or window[2] == 0:
        fail(f"{path} has no window with clock cycles")
    return window, groups, multipliers, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("breakdown")
    parser.add_argument("probe")
    parser.add_argument("--out")
    parser.add_argument("--holds", help="each free-running group with its hold share and saving")
    args = parser.parse_args()

    groups = read_table(f"{args.breakdown}/groups.tsv")
    multipliers = read_table(f"{args.breakdown}/multipliers.tsv")
    memories = read_table(f"{args.breakdown}/memories.tsv")
    gates = read_table(f"{args.breakdown}/gates.tsv")
    window, held, used, accessed = read_probe(args.probe)
    lines = []

    def say(text=""):
        lines.append(text)

    # Residual of a gated register and the cost of one gate
    quiet = [g for g in gates if float(g["clock_share"]) < QUIET_GATE_SHARE and int(g["registers"])]
    if not quiet:
        fail("no gate with a quiet clock to take the gated residual from")
    residual = sum(float(g["registers_mW"]) for g in quiet) / sum(int(g["registers"]) for g in quiet)
    gate_cost = sum(float(g["gate_mW"]) for g in gates) / len(gates)
    say(f"window {window[0]:.0f} to {window[1]:.0f} ns: {window[2]} clk_dsp and {window[3]} clk_ring cycles")
    say(f"gated register residual {residual * 1e3:.3f} uW (registers behind {len(quiet)} gates whose clock runs "
        f"in under {QUIET_GATE_SHARE:.0%} of the cycles), clock gate {gate_cost * 1e3:.3f} uW (mean of {len(gates)})")

    # Multiplier operands held while the product is unused
    say()
    say("(a) multiplier operands held while their products are not used")
    say("The saving takes the logic's power as even over the cycles. The low figure takes only the share of the")
    say("stage registers' changes that cannot fall in a used cycle, (changed - used) / changed, of the logic's power.")
    say("multiplier          used   idle  changed  logic mW  operand clock mW  stage clock mW  registers  saving mW  low mW")
    saving_a = 0.0
    saving_a_low = 0.0
    for row in multipliers:
        name = row["multiplier"]
        if name not in used:
            fail(f"probe has no use count for multiplier {name}")
        count, cycles = used[name]
        idle = 1 - count / cycles
        sharing = int(row["operand_sharing"])
        operand_clock = float(row["free_operand_internal_mW"]) / sharing
        stage_clock = float(row["free_stage_internal_mW"])
        registers = int(row["free_operand_registers"]) / sharing + int(row["free_stage_registers"])
        overhead = registers * residual + 2 * gate_cost
        saving = idle * (float(row["logic_mW"]) + operand_clock + stage_clock) - overhead
        # A multiplier whose stage registers are all gated keeps the even figure
        changes = [held[g][2] / held[g][3] for g in row["stage_groups"].split(",") if g in held]
        changed = max(changes) if changes else 1.0
        quiet_share = max(0.0, changed - count / cycles) / changed if changed else 0.0
        low = quiet_share * float(row["logic_mW"]) + idle * (operand_clock + stage_clock) - overhead
        saving_a += max(saving, 0.0)
        saving_a_low += max(low, 0.0)
        say(f"{name:18s} {count / cycles:6.3f} {idle:6.3f} {changed:8.3f} {float(row['logic_mW']):9.3f} {operand_clock:17.3f} "
            f"{stage_clock:15.3f} {registers:10.0f} {saving:10.3f} {low:7.3f}")
    say(f"{'all':18s} {'':71s} {saving_a:10.3f} {saving_a_low:7.3f}")
    covered = set()
    for row in multipliers:
        covered.update(row["operand_groups"].split(",") + row["stage_groups"].split(","))

    # Finer gates on free-running groups that hold their value
    say()
    say("(b) gates with finer enables on free-running groups that hold their value")
    rows = []
    for group in groups:
        if int(group["free_registers"]) == 0:
            continue
        name = group["group"]
        if name not in held:
            fail(f"probe has no hold count for group {name}")
        clock, width, changed, cycles = held[name]
        if cycles == 0:
            fail(f"probe counted no {clock} cycle for group {name}")
        hold = 1 - changed / cycles
        clock_power = float(group["free_internal_mW"])
        saving = hold * clock_power - int(group["free_registers"]) * residual - gate_cost
        rows.append((name, group["unit"], clock, int(group["free_registers"]), float(group["free_mW"]), clock_power,
                     hold, saving, name in covered))
    rows.sort(key=lambda row: -row[7])
    say("largest savings apart from the groups of (a)")
    say("group                                                   unit                  regs  mW all  mW clock   hold  saving mW")
    for row in [r for r in rows if not r[8]][:40]:
        say(f"{row[0]:55s} {row[1]:20s} {row[3]:5d} {row[4]:7.3f} {row[5]:8.3f} {row[6]:6.3f} {row[7]:10.3f}")
    bins = collections.OrderedDict((("hold in 95 % or more", 0.95), ("75 to 95 %", 0.75), ("50 to 75 %", 0.5), ("under 50 %", -1)))
    say()
    say("free-running groups by hold share     groups  regs  mW all  mW clock  saving mW")
    for label, floor in bins.items():
        ceiling = min([f for f in bins.values() if f > floor], default=2)
        chosen = [r for r in rows if floor <= r[6] < ceiling]
        say(f"{label:36s} {len(chosen):7d} {sum(r[3] for r in chosen):5d} {sum(r[4] for r in chosen):7.3f} "
            f"{sum(r[5] for r in chosen):9.3f} {sum(max(r[7], 0) for r in chosen):10.3f}")
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        if row[8]:
            continue
        entry = by_unit[row[1]]
        entry[0] += 1
        entry[1] += row[3]
        entry[2] += row[4]
        entry[3] += row[5] * row[6]
        entry[4] += max(row[7], 0)
        entry[5] += row[5]
    say()
    say("free-running groups by unit, apart from the groups of (a)")
    say("unit                                 groups  regs  mW all  mW clock  mW clock held  saving mW")
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][4]):
        say(f"{unit:36s} {entry[0]:7d} {entry[1]:5d} {entry[2]:7.3f} {entry[5]:9.3f} {entry[3]:14.3f} {entry[4]:10.3f}")
    saving_b = sum(max(r[7], 0) for r in rows)
    saving_b_rest = sum(max(r[7], 0) for r in rows if not r[8])
    ring = sum(max(r[7], 0) for r in rows if r[2] == "clk_ring" and not r[8])
    say(f"all groups with a saving: {saving_b:.3f} mW; without the operand and stage groups of (a): {saving_b_rest:.3f} mW, "
        f"of which clk_ring {ring:.3f} mW")
    if args.holds:
        with open(args.holds, "w") as handle:
            handle.write("group\tunit\tclock\tfree_registers\tfree_mW\tfree_internal_mW\thold_share\tsaving_mW\tmultiplier_group\n")
            for row in sorted(rows):
                handle.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}\t{row[4]:.5f}\t{row[5]:.5f}\t{row[6]:.5f}\t"
                             f"{row[7]:.5f}\t{'yes' if row[8] else 'no'}\n")

    # Memory enables only on an access
    say()
    say("(c) memory enables asserted only on an access")
    say("memory port                     enabled  unused   memory mW  saving mW")
    saving_c = 0.0
    for row in memories:
        ports = accessed.get(row["memory"])
        if not ports:
            fail(f"probe has no enable count for memory {row['memory']}")
        enabled = sum(p[1] for p in ports)
        unused = sum(p[2] for p in ports)
        share = unused / enabled if enabled else 0.0
        saving = share * float(row["mW"])
        saving_c += saving
        for port, port_enabled, port_unused, cycles in ports:
            say(f"{port:30s} {port_enabled / cycles:8.4f} {port_unused / cycles:7.4f}")
        say(f"{row['memory']:30s} {'':16s} {float(row['mW']):10.3f} {saving:10.3f}")

    # Ranking
    say()
    say("levers by estimated saving over the window")
    levers = [
        ("multiplier operands held while their products are not used", saving_a),
        ("finer gates on free-running groups that hold their value, beside (a)", saving_b_rest),
        ("memory enables only on an access", saving_c),
    ]
    for rank, (lever, saving) in enumerate(sorted(levers, key=lambda item: -item[1]), 1):
        low = f" (low {saving_a_low:.3f} mW)" if saving == saving_a else ""
        say(f"{rank}. {lever}: {saving:.3f} mW{low}")

    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
