#!/usr/bin/env python3
"""Cells and registers by unit, from the by-module report of a synthesis
that keeps the units apart (make count-units).

usage: count_units.py BEFORE.rpt AFTER.rpt
"""
import re
import sys

UNITS = [
    ("product former", "product_former"),
    ("decimators", "branch_decimator"),
    ("replica filter", "replica_filter"),
    ("RLS lanes", "rls_lane"),
    ("reciprocal", "rls_reciprocal"),
    ("gain and weights", "rls_gain"),
    ("sequencer", "rls_sequencer"),
    ("register block", "register_block"),
    ("ring node", "ring_node"),
    ("memory test engines", "memory_bist"),
    ("memory wrappers", "sram_"),
    ("glue", "dsp_front|rls_core|im2c"),
]


def kind(cell):
    if cell.startswith("RM_"):
        return "macros"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffers"
    if re.match(r"sg13g2_tie", cell):
        return "ties"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "registers"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if cell.startswith("sg13g2_"):
        return "logic"
    return None


def read(path):
    print(f"reading {path}", file=sys.stderr)
    units = {name: {"instances": 0, "logic": 0, "registers": 0, "buffers": 0, "clock gates": 0, "ties": 0, "macros": 0}
             for name, _ in UNITS}
    module = None
    unread = []
    for line in open(path):
        start = re.match(r"=== (.+) ===", line)
        if start:
            module = start[1]
            if module.startswith("design"):
                break
            base = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)
            unit = next((name for name, pattern in UNITS if re.match(rf"({pattern})", base)), None)
            if unit is None:
                sys.exit(f"count_units: module {module} belongs to no unit")
            units[unit]["instances"] += 1
            continue
        row = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if module and row and row[2] != "cells":
            group = kind(row[2])
            if group is None:
                continue
            units[unit][group] += int(row[1])
        elif module and line.strip() and not re.match(r"\s+(\d+\s+-|Chip area|of which)", line) and not row:
            unread.append(line.rstrip())
    if unread:
        sys.exit(f"count_units: {len(unread)} unread lines in {path}, such as: {unread[0]}")
    if not any(u["instances"] for u in units.values()):
        sys.exit(f"count_units: no module in {path}")
    return units


def counted(u):
    return u["logic"] + u["registers"] + u["clock gates"]


before, after = read(sys.argv[1]), read(sys.argv[2])
print(f"{'unit':22s} {'cells before':>12s} {'after':>8s} {'change':>7s}   {'registers before':>16s} {'after':>7s} {'change':>7s}")
totals = [0, 0, 0, 0]
for name, _ in UNITS:
    b, a = before[name], after[name]
    cb, ca, rb, ra = counted(b), counted(a), b["registers"], a["registers"]
    totals = [totals[0] + cb, totals[1] + ca, totals[2] + rb, totals[3] + ra]
    change = f"{100.0 * (ca - cb) / cb:+.0f} %" if cb else "-"
    rchange = f"{100.0 * (ra - rb) / rb:+.0f} %" if rb else "-"
    print(f"{name:22s} {cb:12d} {ca:8d} {change:>7s}   {rb:16d} {ra:7d} {rchange:>7s}")
print(f"{'all':22s} {totals[0]:12d} {totals[1]:8d} {100.0 * (totals[1] - totals[0]) / totals[0]:+6.0f} %   "
      f"{totals[2]:16d} {totals[3]:7d} {100.0 * (totals[3] - totals[2]) / totals[2]:+6.0f} %")
print("cells counted as logic, registers and clock gates; buffers, ties and macros aside")
