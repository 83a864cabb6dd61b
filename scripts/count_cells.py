#!/usr/bin/env python3
"""Cell count of a synthesis report, logic cells apart from buffers and ties."""
import re
import sys

counts = {"logic": 0, "registers": 0, "buffers": 0, "ties": 0, "clock gates": 0, "macros": 0}
areas = dict.fromkeys(counts, 0.0)
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if not match or match[3] == "cells":
        continue
    number, area, cell = int(match[1]), float(match[2]), match[3]
    if cell.startswith("RM_"):
        kind = "macros"
    elif re.match(r"sg13g2_(buf|dlygate)", cell):
        kind = "buffers"
    elif re.match(r"sg13g2_tie", cell):
        kind = "ties"
    elif re.match(r"sg13g2_(s?df|dl[hl])", cell):
        kind = "registers"
    elif re.match(r"sg13g2_s?lgcp", cell):
        kind = "clock gates"
    else:
        kind = "logic"
    counts[kind] += number
    areas[kind] += area
for kind in counts:
    print(f"{kind:12s} {counts[kind]:7d} cells {areas[kind]:12.1f} um2")
standard = sum(counts[k] for k in counts if k not in ("buffers", "ties", "macros"))
print(f"{'counted':12s} {standard:7d} cells (buffers, ties and macros aside)")
