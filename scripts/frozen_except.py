#!/usr/bin/env python3
"""Writes the [frozen] exceptions of a sign-off configuration.

The ECO's logic stage lists every released cell that it removed, with its
master and unit. Each becomes a name under 'except', grouped by unit and
kind, and each group gets the reason why the patch replaces it.

usage: frozen_except.py REMOVED_CELLS CONFIG.toml
"""
import re
import sys

REASONS = {
    "tie": "tie cells that held the macro's BIST pins inactive in release 1.0, replaced by the engine's outputs",
    "u_regs": "cones of the read data (ack_rdata), the adapt enable and the restart request, replaced by the "
              "register block's new cones with the memory test registers",
    "logic": "cone of the macro's functional enables, replaced by the masked enables",
}

removed, config = sys.argv[1], sys.argv[2]
groups = {}
for line in open(removed):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 3:
        sys.exit(f"frozen_except: cannot read '{line.strip()}' in {removed}")
    name, master, unit = words
    kind = "tie" if master.startswith("sg13g2_tie") else ("u_regs" if unit == "u_regs" else "logic")
    groups.setdefault((unit, kind), []).append(name)
if not groups:
    sys.exit(f"frozen_except: no removed cell in {removed}")

lines = ["except = ["]
for (unit, kind), names in sorted(groups.items()):
    lines.append(f"    # {unit}: {REASONS[kind]}")
    for start in range(0, len(names), 4):
        lines.append("    " + " ".join(f'"{n}",' for n in sorted(names)[start:start + 4]))
lines.append("]")

text = open(config).read()
pattern = re.compile(r"^except = \[\]$|^except = \[\n.*?^\]$", re.M | re.S)
if len(pattern.findall(text)) != 1:
    sys.exit(f"frozen_except: {config} has no single except list")
text = pattern.sub(lambda _: "\n".join(lines), text)
open(config, "w").write(text)
print(f"wrote {sum(map(len, groups.values()))} exceptions in {len(groups)} groups to {config}")
