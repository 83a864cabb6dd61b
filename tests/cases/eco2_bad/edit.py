#!/usr/bin/env python3
"""Bad inputs for the second ECO's check, made from built files."""

import argparse
import json
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"unclosed group at offset {start}")


def pin_span(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        raise SystemExit(f"no pin {name} in the view")
    return start, group_end(text, start)


def shift_arc(text, options):
    """Add a delay to every value of one table of one arc."""
    start, end = pin_span(text, options.pin)
    arc = text.index(f"timing_type : {options.type};", start, end)
    table = text.index(f"{options.table}(", arc, end)
    values = text.index("values(", table, end)
    close = text.index(");", values)
    shift = options.ps / 1000
    body = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + shift:.6f}",
                  text[values:close])
    print(f"shifted the {options.table} table of the {options.type} arc of {options.pin} by {options.ps:+g} ps")
    return text[:values] + body + text[close:]


def drop_arcs(text, options):
    """Remove every timing group of one pin."""
    start, end = pin_span(text, options.pin)
    body = text[start:end]
    count = 0
    while "timing()" in body:
        arc = body.index("timing()")
        body = body[:arc] + body[group_end(body, arc):]
        count += 1
    print(f"dropped {count} timing groups of {options.pin}")
    return text[:start] + body + text[end:]


def edit_arrivals(text, options):
    """Hang the engine flops on gates, or move arrivals."""
    lines = []
    changed = 0
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "register":
            name, value, gate = words[1], float(words[2]), words[3]
            unit = name.split(".", 1)[0]
            if options.gate and name.startswith(unit + ".u_bist."):
                gate = f"{unit}.u_bist_gate.u_cell"
                changed += 1
            if options.register == name:
                value = options.value
                changed += 1
            if options.ps:
                value += options.ps / 1000
                changed += 1
            line = f"register {name} {value:.6f} {gate}"
        lines.append(line)
    if not changed:
        raise SystemExit("no register changed")
    print(f"changed {changed} register lines")
    return "\n".join(lines) + "\n"


def edit_def(text, options):
    """Move, resize or remove placed components."""
    lines = []
    changed = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"^    - (\S+) (\S+) ", line)
        if match and match[1] in options.remove:
            changed += 1
            continue
        if match and match[1] in options.move:
            line = re.sub(r"\( (-?\d+) ", lambda number: f"( {int(number[1]) + 480} ", line, count=1)
            changed += 1
        if match and match[1] in options.resize:
            line = line.replace(f" {match[2]} ", f" {options.resize[match[1]]} ", 1)
            changed += 1
        lines.append(line)
    if changed != len(options.remove) + len(options.move) + len(options.resize):
        raise SystemExit(f"{changed} edits made")
    print(f"made {changed} edits of components")
    return "".join(lines)


def edit_log(text, options):
    """Break one line of the bench's log, or remove it."""
    lines = text.splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.startswith(options.line)]
    if len(hits) != 1:
        raise SystemExit(f"{len(hits)} lines start with '{options.line}'")
    index = hits[0]
    if options.replace is None:
        print(f"removed line {index + 1}")
        del lines[index]
    else:
        print(f"changed line {index + 1}")
        lines[index] = options.replace + "\n"
    return "".join(lines)


def edit_report(text, options):
    """Set one figure of a sign-off report."""
    report = json.loads(text)
    if options.figure not in report.get("figures", {}):
        raise SystemExit(f"no figure {options.figure}")
    report["figures"][options.figure] = options.value
    print(f"set {options.figure} to {options.value}")
    return json.dumps(report, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    edits = parser.add_subparsers(dest="edit", required=True)
    arc = edits.add_parser("shift-arc")
    arc.add_argument("--pin", required=True)
    arc.add_argument("--type", required=True)
    arc.add_argument("--table", required=True)
    arc.add_argument("--ps", type=float, required=True)
    drop = edits.add_parser("drop-arcs")
    drop.add_argument("--pin", required=True)
    arrivals = edits.add_parser("arrivals")
    arrivals.add_argument("--gate", action="store_true", help="hang every engine flop on a gate of its unit")
    arrivals.add_argument("--register")
    arrivals.add_argument("--value", type=float)
    arrivals.add_argument("--ps", type=float, default=0.0, help="move every arrival")
    components = edits.add_parser("def")
    components.add_argument("--move", action="append", default=[])
    components.add_argument("--remove", action="append", default=[])
    components.add_argument("--resize", action="append", default=[], metavar="NAME:MASTER")
    log = edits.add_parser("log")
    log.add_argument("--line", required=True, help="start of the line to break")
    log.add_argument("--replace", help="new text of the line; without it the line is removed")
    report = edits.add_parser("report")
    report.add_argument("--figure", required=True)
    report.add_argument("--value", type=float, required=True)
    for sub in edits.choices.values():
        sub.add_argument("input")
        sub.add_argument("output")
    options = parser.parse_args()
    if options.edit == "def":
        options.resize = dict(item.split(":", 1) for item in options.resize)

    text = open(options.input).read()
    edit = {"shift-arc": shift_arc, "drop-arcs": drop_arcs, "arrivals": edit_arrivals, "def": edit_def,
            "log": edit_log, "report": edit_report}[options.edit]
    edited = edit(text, options)
    if edited == text:
        raise SystemExit("the edit changed nothing")
    open(options.output, "w").write(edited)
    return 0


if __name__ == "__main__":
    sys.exit(main())
