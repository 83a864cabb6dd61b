#!/usr/bin/env python3
"""Timing model check"""

import argparse
import re
import sys

TOLERANCE_NS = 0.005
TOLERANCE_RATIO = 0.01

# Timing types of the view and the figure each one stands for
CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_KINDS = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
CLOCK_LIMITS = {"minimum_period", "min_pulse_width"}
FIGURE_KINDS = {"setup", "hold", "late", "early", "insertion"}


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, key, default=None):
        values = self.attributes.get(key)
        return values[0] if values else default

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse_statements(tokens, index, group):
    while index < len(tokens) and tokens[index] != "}":
        key = tokens[index]
        if index + 1 >= len(tokens):
            raise Unparsed(f"statement {key} cut off")
        if tokens[index + 1] == ":":
            end = tokens.index(";", index + 2)
            group.attributes.setdefault(key, []).append(" ".join(tokens[index + 2:end]))
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            args = [token for token in tokens[index + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                child = Group(key, args)
                index = parse_statements(tokens, end + 2, child)
                if index >= len(tokens) or tokens[index] != "}":
                    raise Unparsed(f"group {key}({','.join(args)}) not closed")
                group.groups.append(child)
                index += 1
            else:
                group.attributes.setdefault(key, []).append(args)
                index = end + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise Unparsed(f"unexpected {tokens[index + 1]!r} after {key}")
    return index


def read_library(path):
    tokens = tokenize(open(path).read())
    top = Group("file", [])
    end = parse_statements(tokens, 0, top)
    if end != len(tokens) or len(top.find("library")) != 1:
        raise Unparsed("the file does not hold exactly one library group")
    return top.find("library")[0]


class Table:
    def __init__(self, group, templates):
        self.where = f"{group.kind}({group.name()})"
        template = group.name()
        if template == "scalar":
            self.axes = []
        elif template in templates:
            self.axes = [list(axis) for axis in templates[template]]
        else:
            raise Unparsed(f"{self.where} names no known template")
        for number, axis in enumerate(self.axes, 1):
            if f"index_{number}" in group.attributes:
                axis[1] = numbers(group.attributes[f"index_{number}"][0])
        rows = [numbers([row]) for row in group.attributes.get("values", [[]])[0]]
        if len(self.axes) == 2:
            self.values = rows
            shape_ok = len(rows) == len(self.axes[0][1]) and all(len(row) == len(self.axes[1][1]) for row in rows)
        elif len(rows) == 1:
            self.values = rows[0]
            shape_ok = len(self.values) == (len(self.axes[0][1]) if self.axes else 1)
        else:
            shape_ok = False
        if not shape_ok:
            raise Unparsed(f"{self.where} values do not fit its axes")

    def variables(self):
        return [axis[0] for axis in self.axes]

    def at(self, point):
        """Interpolate linearly, and extrapolate from the end segments, at {variable: value}."""
        for variable in self.variables():
            if variable not in point:
                raise Unparsed(f"{self.where} is indexed by {variable}, which the check does not supply")
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.values, point[self.axes[0][0]])
        column = [interpolate(self.axes[1][1], row, point[self.axes[1][0]]) for row in self.values]
        return interpolate(self.axes[0][1], column, point[self.axes[0][0]])


def numbers(strings):
    try:
        return [float(item) for text in strings for item in text.split(",") if item.strip()]
    except ValueError as error:
        raise Unparsed(f"not a number list: {strings}") from error


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_view(path, conditions):
    """Figures of one view, keyed as the block's, at the block's transitions and loads."""
    library = read_library(path)
    if library.attribute("time_unit") != "1ns":
        raise Unparsed(f"time unit {library.attribute('time_unit')}, not 1ns")
    if [unit.lower() for unit in library.attribute("capacitive_load_unit", [])] != ["1", "pf"]:
        raise Unparsed("capacitance unit is not 1 pF")
    templates = {}
    for template in library.find("lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            variable = template.attribute(f"variable_{number}")
            if variable:
                axes.append((variable, numbers(template.attributes[f"index_{number}"][0])))
        templates[template.name()] = axes
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells in the view, not one")

    pins = []
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if group.find("timing"):
                raise Unparsed(f"bus {group.name()} has timing of its own")
            pending.extend(group.groups)

    figures = {}
    notes = []
    for pin in pins:
        port = pin.name()
        for timing in pin.find("timing"):
            kind = timing.attribute("timing_type")
            clock = timing.attribute("related_pin")
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            where = f"{port} {kind} {clock or ''}".strip()
            if kind in CHECK_KINDS:
                if set(tables) - {"rise_constraint", "fall_constraint"} or not tables:
                    raise Unparsed(f"{where} has tables {sorted(tables)}")
                for name, table in tables.items():
                    edge = name.split("_")[0]
                    point = {"related_pin_transition": conditions.slew(clock, "rise"),
                             "constrained_pin_transition": conditions.slew(port, edge)}
                    figures[(CHECK_KINDS[kind], port, clock, edge)] = table.at(point)
            elif kind == "rising_edge":
                condition = timing.attribute("sdf_cond")
                if condition not in (None, "1'b1"):
                    raise Unparsed(f"{where} has the condition {condition}")
                side = "late" if condition is None else "early"
                if not {"cell_rise", "cell_fall"} <= set(tables) <= {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}:
                    raise Unparsed(f"{where} has tables {sorted(tables)}")
                for edge in ("rise", "fall"):
                    capacitance = float(pin.attribute(f"{edge}_capacitance", pin.attribute("capacitance", "0")))
                    point = {"input_net_transition": conditions.slew(clock, "rise"),
                             "total_output_net_capacitance": conditions.load(port) + capacitance}
                    figures[(side, port, clock, edge)] = tables[f"cell_{edge}"].at(point)
            elif kind in TREE_KINDS:
                if set(tables) != {"cell_rise", "cell_fall"}:
                    raise Unparsed(f"{where} has tables {sorted(tables)}")
                for edge in ("rise", "fall"):
                    point = {"input_net_transition": conditions.slew(port, edge)}
                    figures[("insertion", port, TREE_KINDS[kind], edge)] = tables[f"cell_{edge}"].at(point)
            elif kind in CLOCK_LIMITS:
                table = tables.get("rise_constraint")
                if table is None:
                    raise Unparsed(f"{where} has no rise_constraint")
                point = {"related_pin_transition": conditions.slew(port, "rise")}
                notes.append(f"{port} {kind.replace('_', ' ')} {table.at(point):.3f} ns (not compared)")
            else:
                raise Unparsed(f"{where}: no reading for this timing type")
    return figures, sorted(notes)


class Conditions:
    """The block's own transitions and loads, and its figures, from the layout session."""

    def __init__(self, path):
        self.ports = {}
        self.slews = {}
        self.loads = {}
        self.figures = {}
        self.unmatched = []
        self.corner = None
        records = 0
        closed = False
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            try:
                if fields[0] == "corner":
                    self.corner = fields[1]
                    continue
                if fields[0] == "records":
                    closed = int(fields[1]) == records
                    continue
                records += 1
                if fields[0] == "port":
                    self.ports[fields[1]] = fields[2]
                elif fields[0] == "slew":
                    self.slews[(fields[1], fields[2])] = float(fields[3])
                elif fields[0] == "load":
                    self.loads[fields[1]] = float(fields[2])
                elif fields[0] in FIGURE_KINDS and len(fields) == 5:
                    self.figures[tuple(fields[:4])] = float(fields[4])
                elif fields[0] in ("through", "other"):
                    self.unmatched.append(" ".join(fields))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unparsed(f"{path} line {number} unreadable: {line.strip()}")
        if not closed:
            raise Unparsed(f"{path} is incomplete (no matching records line)")

    def slew(self, port, edge):
        if (port, edge) not in self.slews:
            raise Unparsed(f"no {edge} transition of {port} from the block")
        return self.slews[(port, edge)]

    def load(self, port):
        if port not in self.loads:
            raise Unparsed(f"no load of {port} from the block")
        return self.loads[port]


def port_group(port):
    return port.split("_")[0].split("[")[0]


def describe(key):
    return " ".join(key)


def compare(corner, view_path, figures_path):
    """Print the corner's table; return compared arcs, failures and the largest difference."""
    print(f"{corner}: view {view_path}, block figures {figures_path}")
    block = Conditions(figures_path)
    if block.corner != corner:
        raise Unparsed(f"{figures_path} is for corner {block.corner}, not {corner}")
    view, notes = read_view(view_path, block)

    failures = []
    for line in block.unmatched:
        failures.append(f"{corner} block path with no counterpart in the view: {line}")
    for key in sorted(set(view) - set(block.figures)):
        failures.append(f"{corner} {describe(key)} is in the view but not in the block")
    for key in sorted(set(block.figures) - set(view)):
        failures.append(f"{corner} {describe(key)} is missing from the view")

    # Print the insertion delays that the view carries
    clocks = sorted(port for port, direction in block.ports.items() if direction == "clock")
    for clock in clocks:
        spans = []
        for edge in ("rise", "fall"):
            low = view.get(("insertion", clock, "min", edge))
            high = view.get(("insertion", clock, "max", edge))
            block_low = block.figures.get(("insertion", clock, "min", edge))
            block_high = block.figures.get(("insertion", clock, "max", edge))
            if None in (low, high, block_low, block_high):
                spans.append(f"{edge} missing")
            else:
                spans.append(f"{edge} {low:.3f} to {high:.3f} ns (block {block_low:.3f} to {block_high:.3f})")
        print(f"  {clock} insertion in the view: {', '.join(spans)}")
    for note in notes:
        print(f"  {note}")

    # Compare every arc that both sides hold
    groups = {}
    for port, direction in block.ports.items():
        groups.setdefault(port_group(port), {"arcs": 0, "worst": None})
    compared = 0
    largest = (0.0, "")
    for key in sorted(set(view) & set(block.figures)):
        difference = view[key] - block.figures[key]
        limit = max(TOLERANCE_NS, TOLERANCE_RATIO * abs(block.figures[key]))
        port = key[1]
        group = groups.setdefault(port_group(port), {"arcs": 0, "worst": None})
        group["arcs"] += 1
        compared += 1
        if group["worst"] is None or abs(difference) > abs(group["worst"][0]):
            group["worst"] = (difference, key, limit)
        if abs(difference) > abs(largest[0]) or not largest[1]:
            largest = (difference, f"{corner} {describe(key)}")
        if abs(difference) > limit:
            failures.append(f"{corner} {describe(key)} differs by {difference * 1000:+.1f} ps "
                            f"(view {view[key]:.4f}, block {block.figures[key]:.4f} ns, limit {limit * 1000:.1f} ps)")

    untimed = sorted(port for port, direction in block.ports.items()
                     if direction != "clock" and not any(key[1] == port for key in set(view) | set(block.figures)))
    if untimed:
        print(f"  no arcs on either side: {', '.join(untimed)}")

    print(f"  {'group':<6} {'arcs':>5}  {'largest difference':>19}  arc")
    for name in sorted(groups):
        group = groups[name]
        if not group["arcs"]:
            failures.append(f"{corner} group {name} has no arc to compare")
            print(f"  {name:<6} {0:>5}  {'-':>19}  missing")
            continue
        difference, key, limit = group["worst"]
        print(f"  {name:<6} {group['arcs']:>5}  {difference * 1000:>+16.2f} ps  {describe(key)} (limit {limit * 1000:.1f} ps)")
    print(f"  {corner}: {compared} arcs compared, largest difference {largest[0] * 1000:+.2f} ps ({largest[1]})")
    return compared, failures, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "FIGURES"),
                        help="a corner, its Liberty view and the block's figures from the layout session")
    options = parser.parse_args()

    total = 0
    failures = []
    largest = (0.0, "")
    for corner, view_path, figures_path in options.corner:
        try:
            compared, corner_failures, corner_largest = compare(corner, view_path, figures_path)
        except (OSError, ValueError, Unparsed) as error:
            print(f"TIMING_MODEL FAIL cannot run: {corner}: {error}")
            return 2
        total += compared
        failures += corner_failures
        if abs(corner_largest[0]) > abs(largest[0]) or not largest[1]:
            largest = corner_largest

    for failure in failures:
        print(f"miss: {failure}")
    corners = len(options.corner)
    if failures:
        shown = "; ".join(failures[:3]) + ("; ..." if len(failures) > 3 else "")
        print(f"TIMING_MODEL FAIL {len(failures)} misses over {corners} corners and {total} arcs: {shown}")
        return 1
    print(f"TIMING_MODEL PASS {corners} corners, {total} arcs within 1 % or 5 ps, "
          f"largest difference {largest[0] * 1000:+.2f} ps ({largest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
