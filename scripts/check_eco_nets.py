#!/usr/bin/env python3
"""Compares an ECO's routed DEF with the DEF it started from.

Every cell of the start must keep its master and place unless it is listed
as removed, and every net whose pins or wires differ must be on the ECO's
list of nets.

usage: check_eco_nets.py START.def FINAL.def --nets LIST... --removed LIST... [--report FILE]
"""
import argparse
import re
import sys


def fail_run(message):
    print(f"ECO_NETS FAIL cannot run: {message}")
    sys.exit(2)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail_run(f"no {name} section in {path}")
    return match[1]


def entries(body):
    """Each entry of a section by name, as its text without line breaks."""
    result = {}
    for entry in re.split(r"\n(?=\s*- )", body.strip()):
        entry = " ".join(entry.split())
        match = re.match(r"- (\S+) (.*?) ;$", entry)
        if not match:
            fail_run(f"cannot read the entry '{entry[:80]}'")
        result[match[1]] = match[2]
    return result


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_run(f"cannot read {path}: {error}")
    components = {}
    for name, rest in entries(section(text, "COMPONENTS", path)).items():
        master = rest.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = (master, place.groups() if place else None)
    nets = {}
    for name, rest in entries(section(text, "NETS", path)).items():
        split = re.search(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", rest)
        head = rest[:split.start()] if split else rest
        wires = rest[split.start():] if split else ""
        pins = sorted(re.findall(r"\( (\S+ \S+) \)", head))
        nets[name] = (pins, wires)
    return components, nets


def read_list(paths, columns):
    names = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail_run(f"cannot read {path}: {error}")
        for line in lines:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t") if "\t" in line else line.split()
            if len(fields) < columns:
                fail_run(f"cannot read '{line}' in {path}")
            names[fields[0].strip("{}")] = fields[1:]
    return names


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--removed", nargs="+", required=True)
parser.add_argument("--report")
args = parser.parse_args()

listed_nets = read_list(args.nets, 1)
listed_removed = read_list(args.removed, 3)
if not listed_nets:
    fail_run("the ECO's list of nets is empty")
start_cells, start_nets = read_def(args.start)
final_cells, final_nets = read_def(args.final)
print(f"start {args.start}: {len(start_cells)} cells, {len(start_nets)} nets")
print(f"final {args.final}: {len(final_cells)} cells, {len(final_nets)} nets")

problems = []
added = [name for name in final_cells if name not in start_cells]
removed = [name for name in start_cells if name not in final_cells]
moved = [name for name in start_cells if name in final_cells and start_cells[name][1] != final_cells[name][1]]
resized = [name for name in start_cells if name in final_cells and start_cells[name][0] != final_cells[name][0]]
for name in removed:
    if name not in listed_removed:
        problems.append(f"cell {name} ({start_cells[name][0]}) removed but not listed")
for name in listed_removed:
    if name in final_cells:
        problems.append(f"cell {name} is listed as removed but is still in the layout")
for name in moved:
    problems.append(f"cell {name} moved from {start_cells[name][1]} to {final_cells[name][1]}")
for name in resized:
    problems.append(f"cell {name} changed from {start_cells[name][0]} to {final_cells[name][0]}")

rerouted = []
new_nets = []
for name, (pins, wires) in final_nets.items():
    if name not in start_nets:
        new_nets.append(name)
    elif start_nets[name] != (pins, wires):
        rerouted.append(name)
gone = [name for name in start_nets if name not in final_nets]
for name in rerouted + new_nets + gone:
    if name not in listed_nets:
        problems.append(f"net {name} changed but is not on the ECO's list")
unchanged = [name for name in listed_nets if name in start_nets and name in final_nets and name not in rerouted]

added_fill = [name for name in added if final_cells[name][0].startswith("sg13g2_fill")]
lines = [
    f"cells: {len(added) - len(added_fill)} added, {len(added_fill)} fill cells added, {len(removed)} removed "
    f"({len(listed_removed)} listed), {len(moved)} moved, {len(resized)} resized",
    f"nets: {len(rerouted)} rerouted, {len(new_nets)} new, {len(gone)} gone, against {len(listed_nets)} on the list "
    f"({len(unchanged)} of them unchanged)",
]
for name in sorted(rerouted):
    lines.append(f"  rerouted {name}")
for name in sorted(new_nets):
    lines.append(f"  new {name}")
for name in sorted(added):
    if name not in added_fill:
        lines.append(f"  added {name} {final_cells[name][0]}")
for problem in problems:
    lines.append(f"problem: {problem}")
verdict = "PASS" if not problems else "FAIL"
lines.append(f"ECO_NETS {verdict} {len(rerouted) + len(new_nets)} nets routed, all on the list of {len(listed_nets)}"
             if not problems else f"ECO_NETS FAIL {len(problems)} problems")
print("\n".join(lines))
if args.report:
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
sys.exit(0 if not problems else 1)
