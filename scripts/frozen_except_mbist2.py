#!/usr/bin/env python3
"""Writes the [frozen] exceptions of release 1.2's sign-off configuration.

The second ECO's logic and clock stages list every cell of release 1.1 that
they removed, with its master and unit or clock group. Each becomes a name
under 'except', grouped by unit and kind, and each group gets its reason.

usage: frozen_except_mbist2.py CONFIG.toml REMOVED_CELLS...
"""
import re
import sys

REASONS = {
    ("bank", "logic"): "cones of the bank engine's march, replaced by release 1.2's two-cycle march with its read "
                       "of the other page",
    ("other", "logic"): "cones of the engine that release 1.2 replaces with its clock gate's enable",
    ("any", "tie"): "tie cells of release 1.1 that fed the replaced cones",
    ("any", "register"): "registers of release 1.1 that release 1.2 renames or drops",
    ("any", "clock_engine"): "clock leaves and taps of release 1.1 that the engine flops left without loads when they "
                             "moved behind their clock gates",
    ("any", "clock_port"): "clock leaves whose port registers moved onto new leaves that restore their clock arrival "
                           "of release 1.1",
}


def kind_of(master, unit):
    if unit.startswith("clock"):
        return unit
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "register"
    return "logic"


def reason(unit, kind):
    if kind == "logic":
        return REASONS[("bank" if unit in ("u_bank0", "u_bank1") else "other", "logic")]
    return REASONS[("any", kind)]


if len(sys.argv) < 3:
    sys.exit(__doc__.strip().splitlines()[-1])
config, removed_files = sys.argv[1], sys.argv[2:]
groups = {}
for path in removed_files:
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            sys.exit(f"frozen_except_mbist2: cannot read '{line.strip()}' in {path}")
        name, master, unit = words
        kind = kind_of(master, unit)
        group = ("", kind) if unit.startswith("clock") else (unit, kind)
        groups.setdefault(group, []).append(name)
if not groups:
    sys.exit(f"frozen_except_mbist2: no removed cell in {' '.join(removed_files)}")

lines = ["except = ["]
for (unit, kind), names in sorted(groups.items()):
    label = f"{unit}: " if unit else ""
    lines.append(f"    # {label}{reason(unit, kind)}")
    names = sorted(names)
    for start in range(0, len(names), 4):
        lines.append("    " + " ".join(f'"{n}",' for n in names[start:start + 4]))
lines.append("]")

text = open(config).read()
pattern = re.compile(r"^except = \[\]$|^except = \[\n.*?^\]$", re.M | re.S)
if len(pattern.findall(text)) != 1:
    sys.exit(f"frozen_except_mbist2: {config} has no single except list")
text = pattern.sub(lambda _: "\n".join(lines), text)
open(config, "w").write(text)
print(f"wrote {sum(map(len, groups.values()))} exceptions in {len(groups)} groups to {config}")
