#!/usr/bin/env python3
"""Writes the [power] sources of a sign-off configuration from a DEF.

The chip's TopMetal2 straps run east-west at a fixed pitch and cross the
block's TopMetal1 supply straps. Each crossing is one feed point.

usage: power_sources.py LAYOUT.def CONFIG.toml [PITCH_UM]
"""
import re
import sys

layout, config = sys.argv[1], sys.argv[2]
pitch = float(sys.argv[3]) if len(sys.argv) > 3 else 100.0

text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
net = None
for line in special.splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start[1]
    stripe = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if net and stripe and stripe[1] == stripe[3]:
        straps.setdefault(net, set()).add(int(stripe[1]))
if set(straps) != {"VDD", "VSS"}:
    sys.exit(f"expected TopMetal1 straps on VDD and VSS, found {sorted(straps)}")

height = (die[3] - die[1]) / units
rows = [pitch / 2 + k * pitch for k in range(int((height - pitch / 2) // pitch) + 1)]
lines = []
for net in ("VDD", "VSS"):
    points = [f'["TopMetal1", {x / units:.2f}, {y:.2f}]' for x in sorted(straps[net]) for y in rows]
    lines.append(f"sources.{net} = [\n    " + ",\n    ".join(points) + ",\n]")
    print(f"{net}: {len(straps[net])} straps x {len(rows)} chip straps = {len(points)} sources")

body = open(config).read()
head = body[:body.index("\n[power]\n") + len("\n[power]\n")]
open(config, "w").write(head + "\n".join(lines) + "\n")
