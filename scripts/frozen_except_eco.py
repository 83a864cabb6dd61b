#!/usr/bin/env python3
"""Writes the [frozen] exceptions of release 2.3's sign-off configuration.

The ECO's stages list each cell of release 2.2 that they removed, with its
master and the reason, one tab-separated line a cell. Cells with the same
reason form a group under 'except', and the reason heads the group. Fill
cells are left out, because the frozen placement does not count them and
an exception that matches no change fails.

usage: frozen_except_eco.py CONFIG.toml REMOVED_CELLS...
"""
import re
import sys

if len(sys.argv) < 3:
    sys.exit(__doc__.strip().splitlines()[-1])
config, removed_files = sys.argv[1], sys.argv[2:]
groups = {}
fill = 0
for path in removed_files:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"frozen_except_eco: cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            sys.exit(f"frozen_except_eco: cannot read '{line}' in {path}")
        name, master, reason = fields
        if master.startswith("sg13g2_fill_"):
            fill += 1
            continue
        groups.setdefault(reason, []).append(name)
if not groups and not fill:
    sys.exit(f"frozen_except_eco: no removed cell in {' '.join(removed_files)}")

# Write an empty list when the stages removed fill alone
lines = ["except = ["] if groups else ["except = []"]
for reason, names in sorted(groups.items()):
    lines.append(f"    # {reason}")
    names = sorted(names)
    for start in range(0, len(names), 4):
        lines.append("    " + " ".join(f'"{n}",' for n in names[start:start + 4]))
if groups:
    lines.append("]")

text = open(config).read()
pattern = re.compile(r"^except = \[\]$|^except = \[\n.*?^\]$", re.M | re.S)
if len(pattern.findall(text)) != 1:
    sys.exit(f"frozen_except_eco: {config} has no single except list")
text = pattern.sub(lambda _: "\n".join(lines), text)
open(config, "w").write(text)
print(f"wrote {sum(map(len, groups.values()))} exceptions in {len(groups)} groups to {config}, {fill} fill cells left out")
