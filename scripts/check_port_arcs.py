#!/usr/bin/env python3
"""Port arcs of two timing views"""

import argparse
import sys

import check_timing_model as liberty
from eco2_check import Unreadable, describe, key_order, view_tables

EDGES = ("rise", "fall")
TREE_KINDS = ("min_clock_tree_path", "max_clock_tree_path")

# Sign with which a move of the clock insertion moves an arc of each type
CLOCK_SIGN = {"setup_rising": -1, "hold_rising": 1, "rising_edge": 1}


def table_edge(table):
    """Edge of the pin that a table of a port arc belongs to."""
    for edge in EDGES:
        if table.startswith(edge) or table.endswith(edge):
            return edge
    raise Unreadable(f"table {table} has no edge")


def largest_move(before, after):
    """Largest difference of after against before at before's points, in ns, and that point."""
    if before.variables() != after.variables():
        raise ValueError(f"indexed by {after.variables()}, not {before.variables()}")
    if not before.axes:
        return after.values[0] - before.values[0], {}
    if len(before.axes) == 1:
        points = [({before.axes[0][0]: x}, value) for x, value in zip(before.axes[0][1], before.values)]
    else:
        points = [({before.axes[0][0]: x, before.axes[1][0]: y}, value)
                  for x, row in zip(before.axes[0][1], before.values) for y, value in zip(before.axes[1][1], row)]
    largest, where = 0.0, points[0][0]
    for point, value in points:
        difference = after.at(point) - value
        if abs(difference) > abs(largest):
            largest, where = difference, point
    return largest, where


def read_environment(path):
    """Driving cell of the inputs and load of the outputs, as the constraints set them."""
    drives, loads = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "set_driving_cell":
            options = dict(zip(words[1:-2:2], words[2:-1:2]))
            if words[-1] != "[all_inputs]" or set(options) - {"-lib_cell", "-pin", "-input_transition_rise",
                                                              "-input_transition_fall"} or "-lib_cell" not in options:
                raise Unreadable(f"{path} line {number}: the check reads only a driving cell on [all_inputs]: "
                                 f"{line.strip()}")
            drives.append(options)
        elif words[0] == "set_load":
            if len(words) != 3 or words[2] != "[all_outputs]":
                raise Unreadable(f"{path} line {number}: the check reads only one load on [all_outputs]: "
                                 f"{line.strip()}")
            loads.append(float(words[1]))
        elif words[0] in ("set_input_transition", "set_drive"):
            raise Unreadable(f"{path} line {number}: {words[0]} is not read by the check")
    if len(drives) != 1 or len(loads) != 1:
        raise Unreadable(f"{path}: {len(drives)} driving cells and {len(loads)} loads, not one of each")
    drive = drives[0]
    return {"cell": drive["-lib_cell"], "pin": drive.get("-pin"),
            "input": {"rise": float(drive.get("-input_transition_rise", 0.0)),
                      "fall": float(drive.get("-input_transition_fall", 0.0))},
            "load": loads[0]}


def read_driver(path, cell_name, pin_name):
    """Output transition tables of the driving cell in the kit's Liberty."""
    try:
        library = liberty.read_library(path)
    except (liberty.Unparsed, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if library.attribute("time_unit") != "1ns" or \
            [unit.lower() for unit in library.attribute("capacitive_load_unit", [])] != ["1", "pf"]:
        raise Unreadable(f"{path}: units are not 1ns and 1pF")
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.name()] = [(template.attribute(f"variable_{number}"),
                                       liberty.numbers(template.attributes[f"index_{number}"][0]))
                                      for number in (1, 2, 3) if template.attribute(f"variable_{number}")]
    cells = [cell for cell in library.find("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {cell_name}")
    outputs = [pin for pin in cells[0].find("pin")
               if pin.name() == pin_name or pin_name is None and pin.attribute("direction") == "output"]
    if len(outputs) != 1 or len(outputs[0].find("timing")) != 1:
        raise Unreadable(f"{path}: {cell_name} has no single output {pin_name} with one timing arc")
    tables = {group.kind: liberty.Table(group, templates) for group in outputs[0].find("timing")[0].groups}
    if not {"rise_transition", "fall_transition"} <= set(tables):
        raise Unreadable(f"{path}: {cell_name} {pin_name} has no output transition tables")
    return tables


def read_pins(path):
    """{pin: (direction, {edge: capacitance})} of a view."""
    library = liberty.read_library(path)
    pins = {}
    pending = list(library.find("cell")[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "bus":
            pending.extend(group.groups)
        elif group.kind == "pin":
            plain = group.attribute("capacitance")
            capacitance = {edge: group.attribute(f"{edge}_capacitance", plain) for edge in EDGES}
            if None in capacitance.values():
                raise Unreadable(f"{path}: pin {group.name()} has no capacitance")
            pins[group.name()] = (group.attribute("direction"), {edge: float(value) for edge, value in capacitance.items()})
    return pins


class Side:
    """One release's view at the constraints' operating point."""

    def __init__(self, path, environment, driver):
        self.path = path
        self.tables = view_tables(path)
        try:
            self.pins = read_pins(path)
        except (liberty.Unparsed, ValueError) as error:
            raise Unreadable(f"{path}: {error}")
        self.environment = environment
        self.driver = driver

    def slew(self, pin, edge):
        """Transition at an input port driven by the driving cell into the port's own capacitance."""
        if pin not in self.pins or self.pins[pin][0] != "input":
            raise Unreadable(f"{self.path}: {pin} is not an input, so it has no driven transition")
        point = {"input_net_transition": self.environment["input"][edge],
                 "total_output_net_capacitance": self.pins[pin][1][edge]}
        return self.driver[f"{edge}_transition"].at(point)

    def load(self, pin, edge):
        """Load at an output: the constraints' load and the port's own capacitance."""
        return self.environment["load"] + self.pins[pin][1][edge]

    def point(self, key):
        pin, kind, related, _, table, _ = key
        edge = table_edge(table)
        point = {}
        for variable in self.tables[key].variables():
            if variable == "related_pin_transition" and kind in ("setup_rising", "hold_rising"):
                point[variable] = self.slew(related, "rise")
            elif variable == "constrained_pin_transition":
                point[variable] = self.slew(pin, edge)
            elif variable == "input_net_transition" and kind == "rising_edge":
                point[variable] = self.slew(related, "rise")
            elif variable == "input_net_transition" and kind in TREE_KINDS:
                point[variable] = self.slew(pin, edge)
            elif variable == "total_output_net_capacitance":
                point[variable] = self.load(pin, edge)
            else:
                raise Unreadable(f"{self.path}: no operating point for {variable} of {describe(key)}")
        return point

    def at_point(self, key):
        point = self.point(key)
        return self.tables[key].at(point), point


def cause(key, move, insertion, limit):
    """Whether the clock's insertion explains a move, from the moves of its clock tree arcs."""
    pin, kind, related = key[:3]
    if kind in TREE_KINDS:
        return "clock insertion"
    if key[4].endswith("_transition"):
        return "output stage"
    moves = [CLOCK_SIGN[kind] * value for value in insertion.get(related, [])] if kind in CLOCK_SIGN else []
    if moves and min(moves) - limit <= move <= max(moves) + limit:
        return "clock insertion"
    return "own path"


def show_point(point):
    return ", ".join(f"{variable} {value:.4f}" for variable, value in point.items()) or "scalar"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs=3, action="append", metavar=("NAME", "BEFORE", "AFTER"), required=True,
                        help="one view named MODE_CORNER, for example func_slow, of the earlier and the new release")
    parser.add_argument("--constraints", nargs=2, action="append", metavar=("MODE", "SDC"), required=True,
                        help="the constraints of a mode, which set the driving cell and the output load")
    parser.add_argument("--cell-library", nargs=2, action="append", metavar=("CORNER", "LIB"), required=True,
                        help="the kit's cell Liberty of a corner, which holds the driving cell")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    limit = args.limit_ps / 1000
    constraints = dict(args.constraints)
    libraries = dict(args.cell_library)

    # Compare every table of every arc, view by view, over the table and at the operating point
    lines, problems, summaries, environments = [], [], [], []
    compared = listed = at_point_count = over_table_count = 0
    for name, before_path, after_path in args.view:
        mode, _, corner = name.partition("_")
        print(f"{name}: {after_path} against {before_path}")
        try:
            if mode not in constraints or corner not in libraries:
                raise Unreadable(f"view {name} has no constraints of mode {mode} or no cell library of corner {corner}")
            environment = read_environment(constraints[mode])
            driver = read_driver(libraries[corner], environment["cell"], environment["pin"])
            before = Side(before_path, environment, driver)
            after = Side(after_path, environment, driver)
        except (Unreadable, liberty.Unparsed, OSError) as error:
            print(f"PORT ARCS FAIL cannot run: {error}")
            return 2
        for key in sorted(set(before.tables) - set(after.tables), key=key_order):
            problems.append(f"{name}: {describe(key)} is only in {before_path}")
        for key in sorted(set(after.tables) - set(before.tables), key=key_order):
            problems.append(f"{name}: {describe(key)} is only in {after_path}")

        # Transitions of the clock ports, where most arcs are read
        clocks = sorted(pin for pin, (direction, _) in after.pins.items()
                        if direction == "input" and any(key[2] == pin for key in after.tables))
        try:
            slews = [f"{clock} {before.slew(clock, 'rise'):.4f} / {after.slew(clock, 'rise'):.4f} ns" for clock in clocks]
        except (Unreadable, liberty.Unparsed) as error:
            print(f"PORT ARCS FAIL cannot run: {error}")
            return 2
        environments.append(f"{name}: inputs driven by {environment['cell']} of {libraries[corner]} and outputs "
                            f"loaded with {environment['load']:.3f} pF, as {constraints[mode]} sets them; rising "
                            f"clock transitions (earlier / new) {', '.join(slews)}")

        moved = []
        insertion = {}
        view_compared = view_at_point = view_over_table = 0
        for key in sorted(set(before.tables) & set(after.tables), key=key_order):
            if key[1] in liberty.CLOCK_LIMITS:
                continue
            try:
                table_move, where = largest_move(before.tables[key], after.tables[key])
                value_before, point_before = before.at_point(key)
                value_after, point_after = after.at_point(key)
            except (ValueError, liberty.Unparsed, Unreadable) as error:
                problems.append(f"{name}: {describe(key)} cannot be compared: {error}")
                continue
            view_compared += 1
            point_move = value_after - value_before
            if key[1] in TREE_KINDS:
                insertion.setdefault(key[0], []).append(point_move)
            if abs(point_move) > limit:
                view_at_point += 1
            if abs(table_move) > limit:
                view_over_table += 1
            if abs(point_move) > limit or abs(table_move) > limit:
                moved.append((point_move, table_move, where, (value_before, value_after), key))
        compared += view_compared
        at_point_count += view_at_point
        over_table_count += view_over_table
        moved.sort(key=lambda entry: (-abs(entry[0]), -abs(entry[1]), key_order(entry[4])))
        summaries.append(f"{name}: {len(moved)} of {view_compared} tables of port arcs move by more than "
                         f"{args.limit_ps:.0f} ps, {view_at_point} at the operating point and {view_over_table} "
                         f"over the table")
        lines.append(summaries[-1])
        for clock in sorted(insertion):
            lines.append(f"  clock insertion of {clock} moves by {min(insertion[clock]) * 1000:+.1f} to "
                         f"{max(insertion[clock]) * 1000:+.1f} ps at the operating point")
        causes = {}
        for point_move, table_move, where, values, key in moved:
            pin, kind, related, condition, table, occurrence = key
            causes[key] = cause(key, point_move, insertion, limit)
            arc = f"{kind} {table}" + (f" when {condition}" if condition else "") + \
                (f" ({occurrence})" if occurrence > 1 else "")
            place = f" at {show_point(where)}" if abs(table_move) >= 0.00005 else ""
            lines.append(f"  {name:10s} {pin:16s} {related or '-':8s} {arc:40s} {point_move * 1000:+8.1f} ps at "
                         f"the point ({values[0]:.4f} to {values[1]:.4f} ns)  {table_move * 1000:+8.1f} ps over the "
                         f"table{place}  ({causes[key]})")
        listed += len(moved)

    # Write the listing for the chip
    with open(args.report, "w") as report:
        report.write(f"Port arcs of the new timing views against the earlier release's, tables that move by more "
                     f"than {args.limit_ps:.0f} ps at the constraints' operating point or at any point of their "
                     f"axes\n\n")
        report.write("The operating point drives each input port with the constraints' driving cell into the "
                     "port's own pin capacitance, from the driving cell's own input transition, and loads each "
                     "output with the constraints' load and its own pin capacitance. Each release is read at its "
                     "own point. A line gives the view, port, related pin, timing type and table, the move at "
                     "the operating point with the earlier and the new value there, the largest move over the table with the point where it stands, and "
                     "its cause as far as the views tell it. A move is put down to clock insertion where it lies "
                     "within the moves of its clock's tree arcs (with the sign of the arc) and the limit, to the "
                     "output stage for an output transition, and to the port's own path otherwise.\n\n")
        report.write("\n".join(environments) + "\n\n")
        report.write("\n".join(lines) + "\n")
        if problems:
            report.write("\nNot compared\n" + "\n".join(problems) + "\n")
    print("\n".join(summaries))

    if problems:
        print("\n".join(problems))
        print(f"PORT ARCS FAIL {len(problems)} tables could not be compared; listing in {args.report}")
        return 1
    print(f"PORT ARCS PASS {compared} tables compared, {listed} move by more than {args.limit_ps:.0f} ps "
          f"({at_point_count} at the operating point, {over_table_count} over the table), listed in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
