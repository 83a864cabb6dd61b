#!/usr/bin/env python3
"""Second ECO against release 1.1"""
import argparse
import filecmp
import json
import multiprocessing
import os
import random
import re
import sys

import check_timing_model as liberty
import eco_compare

ITEMS = ["placement", "abstract", "cells", "clock", "arcs", "power", "bench"]
ENGINE_UNITS = ["u_bank0", "u_bank1", "u_history", "u_rx_window"]
UNITS = ENGINE_UNITS + ["u_regs"]
REPAIR = re.compile(r"(rebuffer|hold|load_slew|fanout|max_cap|split|wire|remap)\d+$")
CORNERS = ["slow", "fast"]


class Unreadable(Exception):
    pass


def need(args, *names):
    """Stop an item whose inputs were not given."""
    for name in names:
        if not getattr(args, name):
            raise Unreadable(f"--{name.replace('_', '-')} not given")


def read_components(path):
    """Placed components of a DEF, as eco_compare reads them."""
    try:
        return eco_compare.components(path)
    except SystemExit as error:
        raise Unreadable(str(error))


def read_replaced(paths):
    """Names listed in the stages' lists of removed cells."""
    names = {}
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            names[words[0]] = " ".join(words[2:]) or os.path.basename(path)
    return names


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def kind_of(name, master):
    """Unit or kind of a cell, for the counts."""
    unit = name.split(".", 1)[0] if "." in name else None
    leaf = name.rsplit(".", 1)[-1]
    if unit in UNITS:
        if is_clock_gate(master) or "clk" in leaf or "clock" in leaf:
            return f"{unit} clock"
        return unit
    if is_clock_gate(master) or "clk" in name:
        return "clock tree"
    if REPAIR.match(name):
        return "repair and hold buffers"
    if name.startswith("scan_en"):
        return "scan enable buffers"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "ties"
    if unit and unit.startswith("u_"):
        return unit
    return "other (" + re.sub(r"_\d+$", "", master) + ")"


# Kept, moved, resized and removed cells
def check_placement(args, state):
    lines, problems = [], []
    need(args, "before_def", "after_def")
    before = state["before_cells"] = read_components(args.before_def)
    after = state["after_cells"] = read_components(args.after_def)
    if not args.replaced:
        raise Unreadable("no list of removed cells given")
    replaced = state["replaced"] = read_replaced(args.replaced)
    kept = moved = resized = fill_moved = 0
    removed = 0
    for name, (master, x, y, orient) in before.items():
        if name not in after:
            if eco_compare.is_fill(master):
                continue
            removed += 1
            if name not in replaced:
                problems.append(f"cell {name} ({master}) of {args.before_name} removed but not listed as replaced")
            continue
        new_master, new_x, new_y, new_orient = after[name]
        if eco_compare.is_fill(master):
            if (x, y, orient) != (new_x, new_y, new_orient):
                fill_moved += 1
            continue
        kept += 1
        if (x, y, orient) != (new_x, new_y, new_orient):
            moved += 1
            if moved <= 20:
                problems.append(f"cell {name} of {args.before_name} moved from ({x} {y}) {orient} to "
                                f"({new_x} {new_y}) {new_orient}")
        if master != new_master:
            resized += 1
            if resized <= 20:
                problems.append(f"cell {name} of {args.before_name} changed from {master} to {new_master}")
    if moved > 20:
        problems.append(f"{moved - 20} more cells of {args.before_name} moved")
    if resized > 20:
        problems.append(f"{resized - 20} more cells of {args.before_name} changed their master")
    present = sorted(name for name in replaced if name in after)
    for name in present[:20]:
        problems.append(f"cell {name} is listed as replaced but is still in the layout")
    if len(present) > 20:
        problems.append(f"{len(present) - 20} more listed cells are still in the layout")
    unknown = sorted(name for name in replaced if name not in before)
    for name in unknown[:20]:
        problems.append(f"cell {name} is listed as replaced but is not a cell of {args.before_name}")
    lines.append(f"{args.before_name}: {len(before)} components in {args.before_def}")
    lines.append(f"{args.after_name}: {len(after)} components in {args.after_def}")
    lines.append(f"removed-cell lists: {', '.join(args.replaced)} ({len(replaced)} names)")
    lines.append(f"cells of {args.before_name} kept {kept}, moved {moved}, resized {resized}, removed {removed}")
    lines.append(f"fill cells kept in place or moved: {fill_moved} moved (fill is not held to its place)")
    summary = f"{kept} kept, {moved} moved, {resized} resized, {removed} removed of {len(replaced)} listed"
    return lines, problems, summary


# Abstract byte for byte and pin by pin
def check_abstract(args, state):
    lines, problems = [], []
    need(args, "reference_lef", "lef")
    for path in (args.reference_lef, args.lef):
        if not os.path.isfile(path):
            raise Unreadable(f"no file {path}")
    size_before, pins_before = abstract(args.reference_lef)
    size_after, pins_after = abstract(args.lef)
    same = filecmp.cmp(args.reference_lef, args.lef, shallow=False)
    if not same:
        with open(args.reference_lef) as first, open(args.lef) as second:
            for number, (line_before, line_after) in enumerate(zip(first, second), 1):
                if line_before != line_after:
                    problems.append(f"{args.lef} differs from {args.reference_lef} from line {number}")
                    break
            else:
                problems.append(f"{args.lef} and {args.reference_lef} differ in length")
    if size_before != size_after:
        problems.append(f"abstract size {size_after} differs from {size_before}")
    for pin in sorted(set(pins_before) | set(pins_after)):
        if pin not in pins_after:
            problems.append(f"pin {pin} missing from {args.lef}")
        elif pin not in pins_before:
            problems.append(f"pin {pin} not in {args.reference_lef}")
        elif pins_before[pin] != pins_after[pin]:
            problems.append(f"pin {pin} differs in direction, use or shapes")
    lines.append(f"{args.lef} against {args.reference_lef}: {'byte for byte equal' if same else 'different'}")
    lines.append(f"pins {len(pins_after)} against {len(pins_before)}, size {size_after}")
    summary = f"{'equal' if same else 'different'} bytes, {len(pins_after)} pins"
    return lines, problems, summary


def abstract(path):
    try:
        return eco_compare.abstract(path)
    except SystemExit as error:
        raise Unreadable(str(error))


# Added and removed cells by unit and kind
def check_cells(args, state):
    lines = []
    need(args, "before_def", "after_def")
    before = state.get("before_cells") or read_components(args.before_def)
    after = state.get("after_cells") or read_components(args.after_def)
    added, removed, masters = {}, {}, {}
    fill_added = fill_removed = 0
    for name, (master, *_) in after.items():
        if name in before:
            continue
        if eco_compare.is_fill(master):
            fill_added += 1
            continue
        kind = kind_of(name, master)
        added[kind] = added.get(kind, 0) + 1
        masters.setdefault(kind, {}).setdefault(master, [0, 0])[0] += 1
    replaced = state.get("replaced") or {}
    for name, (master, *_) in before.items():
        if name in after:
            continue
        if eco_compare.is_fill(master):
            fill_removed += 1
            continue
        kind = replaced.get(name) if replaced.get(name) in UNITS else kind_of(name, master)
        removed[kind] = removed.get(kind, 0) + 1
        masters.setdefault(kind, {}).setdefault(master, [0, 0])[1] += 1
    lines.append(f"{'unit or kind':32} {'added':>7} {'removed':>8}")
    for kind in sorted(set(added) | set(removed)):
        lines.append(f"{kind:32} {added.get(kind, 0):7d} {removed.get(kind, 0):8d}")
    lines.append(f"{'total':32} {sum(added.values()):7d} {sum(removed.values()):8d}")
    lines.append(f"{'fill cells':32} {fill_added:7d} {fill_removed:8d}")
    lines.append("")
    lines.append(f"{'unit or kind':32} {'master':28} {'added':>7} {'removed':>8}")
    for kind in sorted(masters):
        for master, (count_added, count_removed) in sorted(masters[kind].items()):
            lines.append(f"{kind:32} {master:28} {count_added:7d} {count_removed:8d}")
    summary = f"{sum(added.values())} added, {sum(removed.values())} removed"
    return lines, [], summary


# Clock arrivals of every register sink at both corners
def read_arrivals(path):
    corner = clock = None
    registers = {}
    closed = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if closed:
            raise Unreadable(f"{path} line {number}: text after the records line")
        if len(words) == 2 and words[0] == "corner":
            corner = words[1]
        elif len(words) == 2 and words[0] == "clock":
            clock = words[1]
        elif len(words) == 4 and words[0] == "register":
            try:
                registers[words[1]] = (float(words[2]), words[3])
            except ValueError:
                raise Unreadable(f"{path} line {number} unreadable: {line.strip()}")
        elif len(words) == 2 and words[0] == "records" and words[1].isdigit():
            if int(words[1]) != len(registers):
                raise Unreadable(f"{path} holds {len(registers)} registers, its records line says {words[1]}")
            closed = True
        else:
            raise Unreadable(f"{path} line {number} unreadable: {line.strip()}")
    if not closed or not registers or corner is None or clock is None:
        raise Unreadable(f"{path} is incomplete")
    return corner, clock, registers


def statistics(values):
    values = list(values)
    return min(values), max(values), sum(values) / len(values), len(values)


def engine_of(name):
    unit = name.split(".", 1)[0]
    return unit if unit in ENGINE_UNITS else None


def check_clock(args, state):
    lines, problems = [], []
    tolerance = args.tolerance_ps / 1000
    before_files = dict(args.arrivals_before or [])
    after_files = dict(args.arrivals_after or [])
    for corner in CORNERS:
        if corner not in before_files or corner not in after_files:
            raise Unreadable(f"no arrivals of both releases at the {corner} corner")
    lines.append(f"{'corner':6} {'release':14} {'registers':>9} {'least ns':>9} {'most ns':>9} {'mean ns':>9}")
    summaries = []
    for corner in CORNERS:
        before_corner, before_clock, before = read_arrivals(before_files[corner])
        after_corner, after_clock, after = read_arrivals(after_files[corner])
        if before_corner != corner or after_corner != corner:
            raise Unreadable(f"arrival files given for {corner} hold {before_corner} and {after_corner}")
        if before_clock != after_clock:
            raise Unreadable(f"arrival files hold clocks {before_clock} and {after_clock}")
        least, most, mean, count = statistics(value for value, _ in before.values())
        after_least, after_most, after_mean, after_count = statistics(value for value, _ in after.values())
        lines.append(f"{corner:6} {args.before_name:14} {count:9d} {least:9.4f} {most:9.4f} {mean:9.4f}")
        lines.append(f"{corner:6} {args.after_name:14} {after_count:9d} {after_least:9.4f} {after_most:9.4f} "
                     f"{after_mean:9.4f}")

        # Compare the gated engine flops with the older range
        if args.gated_by == "gate":
            gated = {name: (value, gate) for name, (value, gate) in after.items() if gate != "-" and engine_of(gate)}
            strays = sorted(name for name, (_, gate) in gated.items() if engine_of(name) != engine_of(gate))
            for name in strays[:20]:
                problems.append(f"{corner}: register {name} is behind the engine gate {gated[name][1]} of another unit")
            if len(strays) > 20:
                problems.append(f"{corner}: {len(strays) - 20} more registers behind the gate of another unit")
            ungated = [(name, gate) for name, (_, gate) in sorted(after.items())
                       if engine_of(name) and name.startswith(engine_of(name) + ".u_bist.")
                       and engine_of(gate) != engine_of(name)]
            for name, gate in ungated[:20]:
                problems.append(f"{corner}: engine flop {name} is not behind a clock gate of {engine_of(name)} "
                                f"(nearest gate {gate})")
            if len(ungated) > 20:
                problems.append(f"{corner}: {len(ungated) - 20} more engine flops are not behind a gate of their engine")
            owner = {name: engine_of(gate) for name, (_, gate) in gated.items()}
        else:
            gated = {name: entry for name, entry in after.items()
                     if engine_of(name) and name.startswith(engine_of(name) + ".u_bist.")}
            owner = {name: engine_of(name) for name in gated}
        for unit in ENGINE_UNITS:
            values = [value for name, (value, _) in gated.items() if owner[name] == unit]
            gates = sorted({gate for name, (_, gate) in gated.items() if owner[name] == unit})
            if not values:
                problems.append(f"{corner}: no gated flop of {unit}")
                continue
            unit_least, unit_most, unit_mean, unit_count = statistics(values)
            via = f" behind {', '.join(gates)}" if args.gated_by == "gate" else ""
            lines.append(f"{corner:6} {unit:14} {unit_count:9d} {unit_least:9.4f} {unit_most:9.4f} {unit_mean:9.4f}"
                         f"  gated flops{via}")
        outside = sorted((name, value) for name, (value, _) in gated.items() if not least <= value <= most)
        for name, value in outside[:20]:
            problems.append(f"{corner}: gated flop {name} arrives at {value:.4f} ns, outside {least:.4f} to "
                            f"{most:.4f} ns of {args.before_name}")
        if len(outside) > 20:
            problems.append(f"{corner}: {len(outside) - 20} more gated flops outside the range")
        if gated:
            gated_least, gated_most, _, gated_count = statistics(value for value, _ in gated.values())
            lines.append(f"{corner}: {gated_count} gated flops arrive {gated_least:.4f} to {gated_most:.4f} ns, "
                         f"{len(outside)} outside {least:.4f} to {most:.4f} ns of {args.before_name}")

        # Compare the mean register arrival
        shift = after_mean - mean
        lines.append(f"{corner}: mean register arrival {after_mean:.4f} ns against {mean:.4f} ns, "
                     f"{shift * 1000:+.2f} ps (limit {args.tolerance_ps:.0f} ps)")
        if abs(shift) > tolerance:
            problems.append(f"{corner}: mean register arrival moved by {shift * 1000:+.2f} ps, more than "
                            f"{args.tolerance_ps:.0f} ps")

        # Report the shift of registers held by both
        common = [after[name][0] - before[name][0] for name in before if name in after]
        if common:
            lines.append(f"{corner}: {len(common)} registers in both, arrival change "
                         f"{min(common) * 1000:+.2f} to {max(common) * 1000:+.2f} ps (not judged)")
        summaries.append(f"{corner} mean {shift * 1000:+.2f} ps, {len(outside)} of {len(gated)} gated outside")
    return lines, problems, "; ".join(summaries)


# Every table of every arc of the timing views
def view_tables(path):
    """{(pin, timing type, related pin, condition, table, occurrence): Table} of a Liberty view."""
    try:
        library = liberty.read_library(path)
    except (liberty.Unparsed, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if library.attribute("time_unit") != "1ns":
        raise Unreadable(f"{path}: time unit is not 1ns")
    templates = {}
    for template in library.find("lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            variable = template.attribute(f"variable_{number}")
            if variable:
                axes.append((variable, liberty.numbers(template.attributes[f"index_{number}"][0])))
        templates[template.name()] = axes
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, not one")
    pins = []
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pending.extend(group.groups)
    tables = {}
    for pin in pins:
        seen = {}
        for timing in pin.find("timing"):
            arc = (pin.name(), timing.attribute("timing_type"), timing.attribute("related_pin"),
                   timing.attribute("sdf_cond") or timing.attribute("when"))
            if arc[1] is None:
                raise Unreadable(f"{path}: a timing group of pin {pin.name()} has no timing type")
            occurrence = seen[arc] = seen.get(arc, 0) + 1
            for group in timing.groups:
                try:
                    tables[arc + (group.kind, occurrence)] = liberty.Table(group, templates)
                except liberty.Unparsed as error:
                    raise Unreadable(f"{path}: pin {pin.name()}: {error}")
    if not tables:
        raise Unreadable(f"{path}: no timing table")
    return tables


def table_difference(before, after):
    """Largest difference of after against before at before's points, in ns."""
    if before.variables() != after.variables():
        raise ValueError(f"indexed by {after.variables()}, not {before.variables()}")
    if not before.axes:
        return after.values[0] - before.values[0]
    largest = 0.0
    if len(before.axes) == 1:
        points = [({before.axes[0][0]: x}, value) for x, value in zip(before.axes[0][1], before.values)]
    else:
        points = [({before.axes[0][0]: x, before.axes[1][0]: y}, value)
                  for x, row in zip(before.axes[0][1], before.values) for y, value in zip(before.axes[1][1], row)]
    for point, value in points:
        difference = after.at(point) - value
        if abs(difference) > abs(largest):
            largest = difference
    return largest


def key_order(key):
    return tuple("" if part is None else str(part) for part in key)


def describe(key):
    pin, kind, related, condition, table, occurrence = key
    text = f"{pin} {kind}"
    if related:
        text += f" from {related}"
    if condition:
        text += f" when {condition}"
    text += f" {table}"
    if occurrence > 1:
        text += f" ({occurrence})"
    return text


def check_arcs(args, state):
    lines, problems = [], []
    tolerance = args.tolerance_ps / 1000
    before_files = dict(args.views_before or [])
    after_files = dict(args.views_after or [])
    summaries = []
    for corner in CORNERS:
        if corner not in before_files or corner not in after_files:
            raise Unreadable(f"no views of both releases at the {corner} corner")
        before = view_tables(before_files[corner])
        after = view_tables(after_files[corner])
        lines.append(f"{corner}: {after_files[corner]} against {before_files[corner]}")
        for key in sorted(set(before) - set(after), key=key_order):
            problems.append(f"{corner}: {describe(key)} is in the view of {args.before_name}, not in that of {args.after_name}")
        for key in sorted(set(after) - set(before), key=key_order):
            problems.append(f"{corner}: {describe(key)} is in the view of {args.after_name}, not in that of {args.before_name}")
        kinds = {}
        compared = 0
        outside = []
        for key in sorted(set(before) & set(after), key=key_order):
            try:
                difference = table_difference(before[key], after[key])
            except (ValueError, liberty.Unparsed) as error:
                problems.append(f"{corner}: {describe(key)} cannot be compared: {error}")
                continue
            kind = key[1]
            entry = kinds.setdefault(kind, [0, 0.0, None])
            entry[0] += 1
            if entry[2] is None or abs(difference) > abs(entry[1]):
                entry[1], entry[2] = difference, key
            if kind in liberty.CLOCK_LIMITS:
                continue
            compared += 1
            if abs(difference) > tolerance:
                outside.append((difference, key))
        outside.sort(key=lambda entry: -abs(entry[0]))
        for difference, key in outside[:20]:
            problems.append(f"{corner}: {describe(key)} differs by {difference * 1000:+.1f} ps")
        if len(outside) > 20:
            problems.append(f"{corner}: {len(outside) - 20} more tables differ by more than {args.tolerance_ps:.0f} ps")
        lines.append(f"  {'timing type':22} {'tables':>6}  {'largest difference':>18}  table")
        for kind in sorted(kinds):
            count, difference, key = kinds[kind]
            note = "  (a limit of the clock pin, not a port arc; not judged)" if kind in liberty.CLOCK_LIMITS else ""
            lines.append(f"  {kind:22} {count:6d}  {difference * 1000:+15.2f} ps  {describe(key)}{note}")
        lines.append(f"{corner}: {len(outside)} of {compared} tables of port arcs differ by more than "
                     f"{args.tolerance_ps:.0f} ps")
        summaries.append(f"{corner} {len(outside)} of {compared} tables over {args.tolerance_ps:.0f} ps")
    return lines, problems, ", ".join(summaries)


# Power on the workload and its breakdown
def read_report(path, level):
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off report {path}")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    if report.get("name") != level:
        raise Unreadable(f"{path} is the report of level {report.get('name')}, not {level}")
    return report


def read_breakdown(path):
    text = open(path).read()
    found = {}
    patterns = {
        "base": r"^base (\S+): (-?[\d.]+) mW$",
        "eco": r"^eco (\S+): (-?[\d.]+) mW$",
        "difference": r"^difference ([-+][\d.]+) mW$",
        "sum": r"^sum of parts\s+(-?[\d.]+)$",
        "verdict": r"^POWER BREAKDOWN (PASS|FAIL)$",
    }
    for key, pattern in patterns.items():
        matches = re.findall(pattern, text, re.M)
        if len(matches) != 1:
            raise Unreadable(f"{path}: {len(matches)} lines of '{key}', not one")
        found[key] = matches[0]
    found["problems"] = re.findall(r"^problem: (.*)$", text, re.M)
    return found


def check_power(args, state):
    lines, problems = [], []
    need(args, "power_report")
    report = read_report(args.power_report, args.level)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Unreadable(f"{args.power_report} has no figure power_mw")
    lines.append(f"{args.level} power on the workload {power:.3f} mW (limit {args.power_limit:.1f} mW), "
                 f"from {args.power_report}")
    if power > args.power_limit:
        problems.append(f"power {power:.3f} mW is above {args.power_limit:.1f} mW")
    if not args.breakdown:
        raise Unreadable("no power breakdown given")
    run_folder = os.path.normpath(os.path.dirname(args.power_report))
    for path in args.breakdown:
        if not os.path.isfile(path):
            problems.append(f"no power breakdown {path}")
            continue
        try:
            found = read_breakdown(path)
        except Unreadable as error:
            problems.append(str(error))
            continue
        base_folder, base_total = found["base"]
        eco_folder, eco_total = found["eco"]
        difference = float(found["difference"])
        parts = float(found["sum"])
        lines.append(f"breakdown {path}: {base_folder} {float(base_total):.3f} mW to {eco_folder} "
                     f"{float(eco_total):.3f} mW, difference {difference:+.3f} mW, sum of parts {parts:.3f} mW")
        if os.path.normpath(eco_folder) != run_folder:
            problems.append(f"{path} breaks down {eco_folder}, not {run_folder}")
        if abs(float(eco_total) - power) > 0.005:
            problems.append(f"{path} totals {float(eco_total):.3f} mW, the report {power:.3f} mW")
        if abs(parts - difference) > 0.0015:
            problems.append(f"{path}: parts add up to {parts:.3f} mW, not the difference {difference:+.3f} mW")
        for problem in found["problems"]:
            problems.append(f"{path}: {problem}")
        if found["verdict"] != "PASS":
            problems.append(f"{path}: the breakdown failed")
    summary = f"{power:.3f} mW, {len(args.breakdown)} breakdowns"
    return lines, problems, summary


# Memory test march, after the specification
MEMORY_WORDS = {"u_bank0": 256, "u_bank1": 256, "u_history": 256, "u_rx_window": 64}
BANKS = ("u_bank0", "u_bank1")
MARCH_RELEASES = ("1.1", "1.2")
MBIST_OVERHEAD = 8
ELEMENTS = [("up", None, 0), ("up", 0, 1), ("up", 1, 0), ("down", 0, 1), ("down", 1, 0), ("down", 0, None)]
COUPLINGS = {"coupling": (0, 1, 1), "rise_clears": (0, 1, 0), "fall_sets": (1, 0, 1), "fall_clears": (1, 0, 0)}
NEIGHBOUR = "_neighbour"
CELL_FAULTS = ("stuck0", "stuck1", "rising", "falling")
MISSED = "missed"


def coupling_of(kind):
    """(aggressor before, after, victim forced to) and the neighbour flag of a coupling kind, or None."""
    base = kind[:-len(NEIGHBOUR)] if kind.endswith(NEIGHBOUR) else kind
    if base not in COUPLINGS:
        return None
    return COUPLINGS[base], base != kind


def known_kind(kind, memory):
    if kind in CELL_FAULTS or kind == "address" or coupling_of(kind) is not None:
        return True
    return kind == "column" and memory in BANKS


def march_edges(words, bank, release):
    """Edges of March C- on both backgrounds, each as (read, write). A read
    is (address, pattern, background, element) and a write (address,
    pattern), where patterns 2b and 2b + 1 are D0 and D1 of background b.
    A read with pattern None is made but not compared."""
    reads, writes = {}, {}
    time = 0
    half = words // 2
    for background in (0, 1):
        for element, (order, read, write) in enumerate(ELEMENTS):
            addresses = list(range(words)) if order == "up" else list(range(words - 1, -1, -1))
            pattern_read = None if read is None else 2 * background + read
            pattern_write = None if write is None else 2 * background + write

            # Release 1.1 bank: port A reads the next address in the edge of
            # each port B write, and waits one edge at the turn from up to down
            if bank and release == "1.1":
                if element == 3:
                    time += 1
                for step, address in enumerate(addresses):
                    if read is not None:
                        reads[time + step] = (address, pattern_read, background, element)
                    if write is not None:
                        writes[time + step + (0 if read is None else 1)] = (address, pattern_write)
                time += words
                continue

            # Read a, then write a in the next edge
            for address in addresses:
                if read is not None:
                    reads[time] = (address, pattern_read, background, element)
                    time += 1
                if write is None:
                    continue
                writes[time] = (address, pattern_write)

                # On a bank port A reads a XOR 128 in the same edge
                if bank:
                    partner = address ^ half
                    if (partner < address) == (order == "up"):
                        known = pattern_write
                    elif element > 0:
                        known = 2 * background + ELEMENTS[element - 1][2]
                    elif background == 1:
                        known = 0
                    else:
                        known = None
                    reads[time] = (partner, known, background, element)
                time += 1
    length = max(list(reads) + list(writes)) + 1
    return [(reads.get(edge), writes.get(edge)) for edge in range(length)]


MARCHES = {}


def march_of(memory, release):
    key = (MEMORY_WORDS[memory], memory in BANKS, release)
    if key not in MARCHES:
        MARCHES[key] = march_edges(*key)
    return MARCHES[key]


def slice_patterns(bit):
    """D0 and D1 of both backgrounds on bit (slice bit 0) and its neighbour bit ^ 1 (slice bit 1)."""
    patterns = []
    for background in (0, 1):
        for index in (0, 1):
            value = 0
            for place, position in enumerate((bit, bit ^ 1)):
                level = 1 if background == 1 and position % 2 == 0 else 0
                value |= (level ^ index) << place
            patterns.append(value)
    return patterns


def simulate(memory, kind, first, bit, other, release):
    """First failure (address, element, background) of one fault, or None,
    from a march over the faulty bit and its neighbour, every word 0 at the
    start. The fault semantics are those of the bench's memory models."""
    words = MEMORY_WORDS[memory]
    half = words // 2
    patterns = slice_patterns(bit)
    state = [0] * words
    coupling = coupling_of(kind)
    if coupling is not None:
        (before, after, victim), neighbour = coupling
    column = first % half if kind == "column" else None

    def target(address):
        return first if kind == "address" and address == other else address

    for read, write in march_of(memory, release):
        if read is not None and read[1] is not None:
            address = read[0]
            word = target(address)
            value = state[word]
            if word == first and kind == "stuck0":
                value &= 2
            elif word == first and kind == "stuck1":
                value |= 1
            if column is not None and write is not None and write[0] != address and \
                    address % half == column and write[0] % half == column:
                value = (value & 2) | (patterns[write[1]] & 1)
            if value != patterns[read[1]]:
                return address, read[3], read[2]
        if write is not None:
            word = target(write[0])
            old = state[word]
            value = patterns[write[1]]
            if word == first:
                if kind == "stuck0":
                    value &= 2
                elif kind == "stuck1":
                    value |= 1
                elif kind == "rising" and not old & 1:
                    value &= 2
                elif kind == "falling" and old & 1:
                    value |= 1
            state[word] = value
            if coupling is not None and word == first and old & 1 == before and value & 1 == after:
                if not (neighbour and value >> 1 == value & 1):
                    state[other] = (state[other] & 2) | victim
    return None


def table_failure(memory, kind, first, bit, other, release):
    """First failure (address, element, background) that the specification's
    table gives, MISSED where it says the march misses the fault, or None
    where no row applies."""
    bank = memory in BANKS
    half = MEMORY_WORDS[memory] // 2
    low = bank and first < half
    coupling = coupling_of(kind)
    background = 0
    if coupling is not None and coupling[1]:
        if bit % 2 == 0:
            return None
        background = 1
    if release == "1.1":
        # Release 1.1's table, and what release 1.2's text says it misses
        if kind == "column":
            return MISSED if bank else None
        if bank and coupling is not None and abs(first - other) == 1 and \
                coupling[0] in (COUPLINGS["coupling"], COUPLINGS["fall_clears"]):
            return MISSED
        if bank and kind in ("address", "coupling") and abs(first - other) < 2:
            return None
        rows = {"stuck0": (first, 2), "stuck1": (first, 1), "rising": (first, 2)}
        if first < other:
            rows["address"] = (other, 1)
        if kind in rows:
            return rows[kind] + (0,)
        if kind == "coupling":
            return other, 1 if first < other else 3, 0
        return None
    if kind == "stuck0" or kind == "rising":
        return first, 1 if low else 2, 0
    if kind == "stuck1":
        return first, 0 if low else 1, 0
    if kind == "falling":
        return first, 2 if low else 3, 0
    if kind == "address":
        return (other, 1, 0) if first < other else None
    if kind == "column":
        return (half + first % half, 1, 0) if bank else None
    if coupling is None:
        return None
    aggressor, victim = first, other
    rule = coupling[0]
    if rule == COUPLINGS["coupling"]:
        element = 1 if aggressor < victim else 3
    elif rule == COUPLINGS["fall_clears"]:
        element = 2 if aggressor < victim else 4
    elif rule == COUPLINGS["rise_clears"]:
        if aggressor < victim:
            element = 3 if bank and victim >= half and victim - half < aggressor else 4
        else:
            element = 1 if bank and victim < half and victim + half > aggressor else 2
    else:
        if aggressor < victim:
            element = 4 if bank and victim >= half and victim - half < aggressor else 5
        else:
            element = 2 if bank and victim < half and victim + half > aggressor else 3
    return victim, element, background


def march_length(memory, release):
    return len(march_of(memory, release))


def describe_failure(failure):
    if failure is None:
        return "none"
    if failure == MISSED:
        return MISSED
    return f"{failure[0]:3d} e{failure[1]} b{failure[2]}"


def self_test_cases(pairs_wanted, seed=12):
    """Faults of the self-test: each cell fault and column fault at every
    address, then coupling and address faults on every consecutive pair,
    every pair of one column, the pairs next to the bank's early-read rule
    and random pairs, or on every pair where pairs_wanted is 0."""
    chooser = random.Random(seed)
    cases = []
    for memory in ("u_bank0", "u_history", "u_rx_window"):
        words = MEMORY_WORDS[memory]
        half = words // 2
        for address in range(words):
            for kind in CELL_FAULTS:
                cases.append((memory, kind, address, address % 4, 0))
            if memory in BANKS:
                cases.append((memory, "column", address, address % 7, 0))
        if pairs_wanted == 0:
            pairs = [(first, second) for first in range(words) for second in range(words) if first != second]
        else:
            pairs = set()
            for first in range(words):
                for second in (first - 1, first + 1, first ^ half, first + half - 1, first + half + 1,
                               first - half - 1, first - half + 1):
                    if 0 <= second < words:
                        pairs.add((first, second))
            while len(pairs) < pairs_wanted + 7 * words:
                first, second = chooser.randrange(words), chooser.randrange(words)
                if first != second:
                    pairs.add((first, second))
            pairs = sorted(pairs)
        for number, (first, second) in enumerate(pairs):
            if first < second:
                cases.append((memory, "address", first, number % 4, second))
            for kind in COUPLINGS:
                cases.append((memory, kind, first, number % 4, second))
                cases.append((memory, kind + NEIGHBOUR, first, 2 * (number % 8) + 1, second))
    return cases


def self_test_one(case):
    memory, kind, first, bit, other, march, table = case
    return (case, simulate(memory, kind, first, bit, other, march),
            table_failure(memory, kind, first, bit, other, table))


def fault_free(memory, release):
    """Reads of a march on whole words without a fault: those whose expected
    value differs from the word's, those left uncompared on a word already
    written, and those compared."""
    width = 16
    words = [None] * MEMORY_WORDS[memory]
    values = [0, (1 << width) - 1, 0x5555, 0xAAAA]
    wrong, uncompared, compared = [], [], 0
    for read, write in march_of(memory, release):
        if read is not None:
            address, pattern = read[0], read[1]
            if pattern is None and words[address] is not None:
                uncompared.append(read)
            elif pattern is not None:
                compared += 1
                if words[address] != values[pattern]:
                    wrong.append(read)
        if write is not None:
            words[write[0]] = values[write[1]]
    return wrong, uncompared, compared


def self_test(march, table, pairs_wanted, workers):
    """Compare the march model of one release with the table of one release."""
    lines, problems = [], []
    wanted = {"1.2": {"u_bank0": 5120, "u_history": 5120, "u_rx_window": 1280},
              "1.1": {"u_bank0": 3074, "u_history": 5120, "u_rx_window": 1280}}[table]
    for memory, length in wanted.items():
        found = march_length(memory, march)
        lines.append(f"{memory}: march of release {march} takes {found} cycles, release {table} {length}")
        if found != length:
            problems.append(f"{memory}: march of release {march} takes {found} cycles, not {length}")

        # Every read of a written word is compared with the value it holds
        wrong, uncompared, compared = fault_free(memory, march)
        lines.append(f"{memory}: {compared} reads compared without a fault, {len(wrong)} expect another value, "
                     f"{len(uncompared)} of a written word left uncompared")
        for read in (wrong + uncompared)[:5]:
            expected = "nothing" if read[1] is None else f"D{read[1] % 2} of background {read[1] // 2}"
            problems.append(f"{memory}: without a fault the read of word {read[0]} in background {read[2]}, "
                            f"element {read[3]} expects {expected}, not the value the word holds")
    cases = [case + (march, table) for case in self_test_cases(pairs_wanted)]
    print(f"self-test: {len(cases)} faults on the march of release {march} against the table of release {table}, "
          f"{workers} processes", flush=True)
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(self_test_one, cases, chunksize=256)
    compared, skipped, disagree = {}, 0, 0
    for case, model, row in results:
        memory, kind, first, bit, other = case[:5]
        if row is None:
            skipped += 1
            continue
        label = kind if row != MISSED else f"{kind} (missed)"
        compared[(memory, label)] = compared.get((memory, label), 0) + 1
        if model != (None if row == MISSED else row):
            disagree += 1
            if disagree <= 40:
                problems.append(f"{memory} {kind} word {first} bit {bit} second word {other}: model "
                                f"{describe_failure(model)}, table {describe_failure(row)}")
    if disagree > 40:
        problems.append(f"{disagree - 40} more faults disagree")
    lines.append(f"{'memory':12} {'fault':28} {'compared':>8}")
    for (memory, label), count in sorted(compared.items()):
        lines.append(f"{memory:12} {label:28} {count:8d}")
    lines.append(f"{len(cases) - skipped} faults compared, {disagree} disagree, {skipped} not compared "
                 f"(no row of release {table}'s table)")
    return lines, problems


# Memory test time, registers and injected faults in the bench's log
FAULT = re.compile(r"^(u_\w+): (\w+) fault at word (\d+) bit (\d+) \(second word (\d+)\) in test session (\d+)$")
SESSION = re.compile(r"^(u_\w+): test session (\d+) starts at\s+(\d+)$")
HELD = re.compile(r"^(u_\w+): test session (\d+) held BIST_EN for (\d+) edges$")
STATUS = re.compile(r"^ring frame (\d+): MBIST_STATUS ([0-9a-f]{8}), busy ([01]), done ([01]), refused ([01])"
                    r"((?:, u_\w+ failed \(background [01], element \d\))*)$")
FAILED = re.compile(r", (u_\w+) failed \(background ([01]), element (\d)\)")
ADDRESS = re.compile(r"^ring frame (\d+): MBIST_FAIL_ADDRESS ([0-9a-f]{8})$")
CYCLES = re.compile(r"^ring frame (\d+): MBIST_CYCLES (\d+)$")
CONTROL = re.compile(r"^ring frame (\d+): MBIST_CONTROL ([0-9a-f]{8}), select ([01]{4})$")
PHASE = re.compile(r"^cycle (\d+): phase ([a-z]): (.+)$")
DSP_RESET = re.compile(r"^cycle (\d+): DSP reset for (\d+) cycles$")
DECLARED = re.compile(r"^(\d+) faults in faults\.txt$")
FIGURE = re.compile(r"^FIGURE mbist_cycles (\d+)$")
MENTION = re.compile(r"(\w+) fault in (u_\w+)(?:, word (\d+) on (\d+), bit (\d+))?")
FREE_FRAMES = re.compile(r"^frames with a free done bit: (\d+) left with it set, (\d+) with it clear")
WATCHED = re.compile(r"fault|MBIST|test session| failed \(|phase|DSP reset|^ERROR|^%Error")
REGISTERS = {"status": "MBIST_STATUS", "control": "MBIST_CONTROL", "address": "MBIST_FAIL_ADDRESS",
             "cycles": "MBIST_CYCLES"}
RESET_VALUES = {"status": 0, "control": 0xF0, "address": 0, "cycles": 0}

# Phases of each release's test=mbist run, the registers read right after
# the DSP reset, and the start refused in mid-test with the selection that
# it stores
BENCH_RUNS = {
    "1.2": {"phases": "abcdefgh", "reset_reads": ("status", "control", "address", "cycles"),
            "refused_phase": "a start of the history written in mid-test", "refused_select": "0100",
            "held": True},
    "1.1": {"phases": "abcdef", "reset_reads": ("status", "control", "cycles"), "refused_phase": None,
            "refused_select": None, "held": False},
}
RESET_PHASE = "register access in the first cycle after the reset"


def read_bench_log(path):
    events = []
    unparsed = []
    declared = []
    verdicts = []
    patterns = (("fault", FAULT), ("session", SESSION), ("held", HELD), ("status", STATUS), ("address", ADDRESS),
                ("cycles", CYCLES), ("control", CONTROL), ("phase", PHASE), ("dsp_reset", DSP_RESET),
                ("figure", FIGURE))
    for number, raw in enumerate(open(path, errors="replace"), 1):
        line = raw.rstrip("\n")
        if line.startswith("BENCH "):
            verdicts.append(line)
            continue
        match = DECLARED.match(line)
        if match:
            declared.append(int(match[1]))
            continue
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                events.append((kind, number, match))
                break
        else:
            if WATCHED.search(line):
                unparsed.append(f"line {number}: {line}")
    return events, unparsed, declared, verdicts


def decode_status(value):
    """Failed memories of a status word, each with (background, element)."""
    decoded = {}
    for index, unit in enumerate(ENGINE_UNITS):
        if value >> (4 + index) & 1:
            decoded[unit] = (value >> (8 + 4 * index + 3) & 1, value >> (8 + 4 * index) & 7)
    return decoded


def address_field(value, index):
    return value >> (8 * index) & (0x3F if index == 3 else 0xFF)


class BenchLog:
    """Tests, sessions and register reads of one run, followed line by line."""

    def __init__(self, run, faults, predicted, lengths, counted):
        self.run = run
        self.counted = counted
        self.faults = faults
        self.predicted = predicted
        self.lengths = lengths
        self.problems = []
        self.session_of = {unit: 0 for unit in ENGINE_UNITS}
        self.held = {}
        self.tests = []
        self.test = None
        self.done = False
        self.phases = []
        self.reset_window = None
        self.reset_windows = 0
        self.refused_window = None
        self.refused_windows = 0
        self.results = {}
        self.missing_reset_reads = []

    def problem(self, number, text):
        self.problems.append(f"line {number}: {text}")

    # Windows of reads with a rule of their own
    def close_windows(self, number):
        if self.reset_window is not None:
            for name in self.run["reset_reads"]:
                if name not in self.reset_window:
                    self.missing_reset_reads.append((number, name))
            self.reset_window = None
        if self.refused_window is not None:
            for state in ("busy", "done"):
                if state not in self.refused_window:
                    self.problem(number, f"no MBIST_STATUS read with {state} after the start in mid-test")
            self.refused_window = None

    def read(self, name, number, value):
        if self.reset_window is not None:
            self.reset_window[name] = True
            if value != RESET_VALUES[name]:
                shown = str if name == "cycles" else "{:08x}".format
                self.problem(number, f"{REGISTERS[name]} reads {shown(value)} after the DSP reset, not its "
                                     f"reset value {shown(RESET_VALUES[name])}")

    def phase(self, number, letter, text):
        if self.phases and letter < self.phases[-1]:
            self.problem(number, f"phase {letter} after phase {self.phases[-1]}")
        self.phases.append(letter)
        if text == RESET_PHASE:
            self.close_windows(number)
            self.reset_window = {}
            self.reset_windows += 1
        if self.run["refused_phase"] is not None and text == self.run["refused_phase"]:
            self.close_windows(number)
            self.refused_window = {}
            self.refused_windows += 1
            if self.test is None or self.done:
                self.problem(number, "the start in mid-test is written with no test running")

        # Name each fault of the phase, in the session about to start or,
        # for a result, in the one just run
        mentions = list(MENTION.finditer(text))
        named = ", ".join(mention[0] for mention in mentions)
        if (" fault in " in text or mentions) and not (text == named or text.endswith(", " + named)):
            self.problem(number, f"phase {letter} names faults that cannot be read: {text}")
        for mention in mentions:
            unit, kind = mention[2], mention[1]
            session = self.session_of.get(unit, 0) + (0 if text.startswith("result of") else 1)
            fault = self.faults.get((unit, session))
            details = [int(value) for value in mention.group(3, 4, 5) if value is not None]
            if fault is None or fault["kind"] != kind or \
                    (details and details != [fault["first"], fault["other"], fault["bit"]]):
                self.problem(number, f"phase {letter} names {mention[0]}, not the fault of session {session} "
                                     f"of {unit}")
            elif fault["phase"] is not None:
                self.problem(number, f"{mention[0]} is named by a second phase")
            else:
                fault["phase"] = letter

    def dsp_reset(self, number):
        if self.test is not None and not self.done:
            self.test["aborted"] = number
        self.test, self.done = None, False
        self.close_windows(number)

    def session(self, number, unit, session, start):
        if unit not in self.session_of or session != self.session_of[unit] + 1:
            self.problem(number, f"session {session} of {unit} out of order")
            return
        self.session_of[unit] = session
        if self.refused_window is not None and not self.done:
            self.problem(number, f"session {session} of {unit} starts after the refused start")
        self.close_windows(number)
        if self.test is None or self.done or self.test["start"] != start:
            self.test = {"start": start, "units": {}, "aborted": None, "status": None, "address": None, "reads": 0,
                         "first_read": None}
            self.tests.append(self.test)
            self.done = False
        self.test["units"][unit] = session

    def held_for(self, number, unit, session, edges):
        owner = next((test for test in reversed(self.tests) if test["units"].get(unit) == session), None)
        if owner is None or session != self.session_of.get(unit) or (unit, session) in self.held:
            self.problem(number, f"{unit} holds session {session} out of order")
            return
        self.held[(unit, session)] = edges
        whole = self.lengths[unit] + 2
        if owner["aborted"] is None and edges != whole:
            self.problem(number, f"{unit} held BIST_EN for {edges} edges in session {session}, not C + 2 = {whole}")
        elif owner["aborted"] is not None and not 0 < edges < whole:
            self.problem(number, f"{unit} held BIST_EN for {edges} edges in the aborted session {session}, "
                                 f"not fewer than {whole}")

    def status(self, number, match):
        value = int(match[2], 16)
        busy, done, refused = (int(match[n]) for n in (3, 4, 5))
        listed = {failed[1]: (int(failed[2]), int(failed[3])) for failed in FAILED.finditer(match[6])}
        decoded = decode_status(value)
        if (busy, done, refused) != (value & 1, value >> 1 & 1, value >> 2 & 1) or listed != decoded:
            self.problem(number, f"the status text does not match its value {match[2]}")
        if value >> 24 or value & 8 or (busy and done):
            self.problem(number, f"status {match[2]} sets a reserved bit, or busy with done")
        self.read("status", number, value)
        if self.refused_window is not None:
            if not refused or busy == done:
                self.problem(number, f"status {match[2]} after the start in mid-test, not refused with busy or done")
            self.refused_window["busy" if busy else "done"] = True
        test = self.test
        if not done:
            if value >> 4:
                self.problem(number, f"status {match[2]} shows a result while no test is done")

            # A read is printed some edges after it is served, so a result
            # shown before a busy read of the same test was the test before
            if busy and self.done and test is not None:
                self.earlier_result(*test["first_read"])
                if test["reads"]:
                    self.problem(number, f"{test['reads']} registers read between line {test['first_read'][0]} "
                                         f"and this busy status cannot be placed")
                for unit, session in test["units"].items():
                    self.results.pop((unit, session), None)
                test.update(status=None, address=None, reads=0)
                self.done = False
            return
        if test is None:
            self.problem(number, f"status {match[2]} is done with no test run since the DSP reset")
            return

        # A result printed before the test's sessions end is the test before
        if self.counted and test["aborted"] is None and \
                any((unit, session) not in self.held for unit, session in test["units"].items()):
            self.earlier_result(number, value)
            return
        self.done = True
        if test["status"] is None:
            test["first_read"] = (number, value)

        # Only the memories with a fault that the model finds may fail
        faulty = [unit for unit, session in test["units"].items() if (unit, session) in self.faults]
        expected = {unit for unit in faulty if self.predicted.get((unit, test["units"][unit]), True) is not None}
        if set(decoded) != expected:
            self.problem(number, f"failed memories {', '.join(sorted(decoded)) or 'none'}, those with a fault "
                                 f"{', '.join(sorted(expected)) or 'none'}")
        result = value & ~4
        if test["status"] is None:
            test["status"] = result
            for unit in faulty:
                self.results[(unit, test["units"][unit])] = {"status": decoded.get(unit)}
        elif test["status"] != result:
            self.problem(number, f"status {match[2]} differs from the first result of its test")

    def earlier_result(self, number, value):
        earlier = self.tests[-2] if len(self.tests) > 1 else None
        if earlier is None or earlier["aborted"] is not None or earlier["status"] != value & ~4:
            self.problem(number, f"status {value:08x} is read before its test ends and is not the result of the "
                                 f"test before")

    def address(self, number, value):
        self.read("address", number, value)
        if value >> 30:
            self.problem(number, f"failing address {value:08x} sets bits 31:30")
        test = self.test
        if test is None or not self.done:
            if value:
                self.problem(number, f"failing address {value:08x} while no result is shown")
            return
        for index, unit in enumerate(ENGINE_UNITS):
            field = address_field(value, index)
            result = self.results.get((unit, test["units"].get(unit)))
            if result is not None and result["status"] is not None:
                result.setdefault("address", field)
            elif field:
                self.problem(number, f"failing address {field} of {unit}, which did not fail")
        test["reads"] += 1
        if test["address"] is not None and test["address"] != value:
            self.problem(number, f"failing address {value:08x} differs from the first of its test")
        test["address"] = value

    def cycles(self, number, value):
        self.read("cycles", number, value)
        test = self.test
        wanted = MBIST_OVERHEAD + max(self.lengths[unit] for unit in test["units"]) if test and self.done else 0
        if test and self.done:
            test["reads"] += 1
        if value != wanted:
            self.problem(number, f"MBIST_CYCLES {value}, not {wanted}")

    def control(self, number, value, select):
        self.read("control", number, value)
        if value & ~0xF0 or select != format(value >> 4, "04b"):
            self.problem(number, f"MBIST_CONTROL {value:08x} and its text select {select} disagree")
        if self.refused_window is not None and select != self.run["refused_select"]:
            self.problem(number, f"select {select} after the start in mid-test, not the refused start's "
                                 f"{self.run['refused_select']}")

    def finish(self, number):
        self.close_windows(number)
        if "".join(sorted(set(self.phases))) != self.run["phases"]:
            self.problems.append(f"phases {''.join(sorted(set(self.phases))) or 'none'} read, not "
                                 f"{self.run['phases']}")
        if self.reset_windows != 1:
            self.problems.append(f"{self.reset_windows} phases '{RESET_PHASE}', not one")
        if self.run["refused_phase"] is not None and self.refused_windows != 1:
            self.problems.append(f"{self.refused_windows} phases '{self.run['refused_phase']}', not one")
        if self.run["held"]:
            for unit, count in self.session_of.items():
                missing = [session for session in range(1, count + 1) if (unit, session) not in self.held]
                if missing:
                    self.problems.append(f"{unit}: no count of BIST_EN edges for sessions "
                                         f"{', '.join(map(str, missing))}")
        if not self.tests:
            self.problems.append("no test session starts")
        for test in self.tests:
            if test["aborted"] is None and test["status"] is None:
                self.problems.append(f"the test of {', '.join(test['units'])} starting at {test['start']} has no "
                                     f"result read")


def check_bench(args, state):
    lines, problems = [], []
    need(args, "bench_report", "bench_log")
    run = BENCH_RUNS[args.bench_march]
    report = read_report(args.bench_report, args.level)
    cycles = report.get("figures", {}).get("bench_mbist_cycles")
    if not isinstance(cycles, (int, float)):
        raise Unreadable(f"{args.bench_report} has no figure bench_mbist_cycles")
    lines.append(f"bench_mbist_cycles {cycles:g} (wanted {args.mbist_cycles}) from {args.bench_report}")
    if cycles != args.mbist_cycles:
        problems.append(f"memory test of all four memories takes {cycles:g} cycles, not {args.mbist_cycles}")
    if not os.path.isfile(args.bench_log):
        raise Unreadable(f"no bench log {args.bench_log}")
    lengths = {unit: march_length(unit, args.bench_march) for unit in ENGINE_UNITS}
    lines.append(f"{args.bench_log} on the march of release {args.bench_march}, C = "
                 + ", ".join(f"{length} ({unit})" for unit, length in lengths.items()))

    # Verdict, figure and the injected faults
    events, unparsed, declared, verdicts = read_bench_log(args.bench_log)
    for line in unparsed:
        problems.append(f"unparsed {line}")
    if verdicts != ["BENCH PASS"]:
        problems.append(f"the run's verdicts are {verdicts or 'missing'}, not a single BENCH PASS")
    figures = [int(match[1]) for kind, _, match in events if kind == "figure"]
    if figures != [args.mbist_cycles]:
        problems.append(f"the run prints mbist_cycles {figures or 'nowhere'}, not once {args.mbist_cycles}")
    faults = {}
    for kind, number, match in events:
        if kind != "fault":
            continue
        key = (match[1], int(match[6]))
        if match[1] not in ENGINE_UNITS:
            problems.append(f"line {number}: fault injected in unknown memory {match[1]}")
        elif key in faults:
            problems.append(f"line {number}: a second fault in {match[1]}, session {match[6]}")
        else:
            faults[key] = {"kind": match[2], "first": int(match[3]), "bit": int(match[4]), "other": int(match[5]),
                           "phase": None}
    if len(declared) != 1:
        problems.append(f"{len(declared)} lines give the number of injected faults, not one")
    elif declared[0] != len(faults) or not faults:
        problems.append(f"{declared[0]} faults declared, {len(faults)} fault lines read")

    # Predict each fault with the march model and the specification's table
    predicted, rows = {}, {}
    for (unit, session), fault in sorted(faults.items()):
        kind, first, bit, other = fault["kind"], fault["first"], fault["bit"], fault["other"]
        name = f"{kind} fault in {unit}, session {session}"
        if not known_kind(kind, unit) or first >= MEMORY_WORDS[unit] or other >= MEMORY_WORDS[unit]:
            problems.append(f"{name}: no prediction for this fault")
            continue
        model = predicted[(unit, session)] = simulate(unit, kind, first, bit, other, args.bench_march)
        row = rows[(unit, session)] = table_failure(unit, kind, first, bit, other, args.bench_march)
        if row is None:
            problems.append(f"{name}: no row of the specification's table for it")
        elif model != (None if row == MISSED else row):
            problems.append(f"{name}: model {describe_failure(model)}, table {describe_failure(row)}")

    # Follow phases, tests and register reads in the order of the log
    log = BenchLog(run, faults, predicted, lengths, any(kind == "held" for kind, _, _ in events))
    handlers = {
        "phase": lambda number, match: log.phase(number, match[2], match[3]),
        "dsp_reset": lambda number, match: log.dsp_reset(number),
        "session": lambda number, match: log.session(number, match[1], int(match[2]), match[3]),
        "held": lambda number, match: log.held_for(number, match[1], int(match[2]), int(match[3])),
        "status": log.status,
        "address": lambda number, match: log.address(number, int(match[2], 16)),
        "cycles": lambda number, match: log.cycles(number, int(match[2])),
        "control": lambda number, match: log.control(number, int(match[2], 16), match[3]),
    }
    last = 0
    for kind, number, match in events:
        last = number
        if kind in handlers:
            handlers[kind](number, match)
    log.finish(last)
    problems.extend(log.problems)

    # A read right after a reset may be left unserved, which the bench shows
    # as a free done bit that left clear; each such frame excuses one read
    free_clear = 0
    with open(args.bench_log, encoding="latin-1") as stream:
        for text in stream:
            match = FREE_FRAMES.match(text)
            if match:
                free_clear = int(match[2])
    excused = min(free_clear, len(log.missing_reset_reads))
    for number, name in log.missing_reset_reads[excused:]:
        problems.append(f"line {number}: no {REGISTERS[name]} read after the DSP reset")
    if log.missing_reset_reads:
        lines.append(f"{len(log.missing_reset_reads)} reads after a DSP reset not in the log, {free_clear} frames with a "
                     f"free done bit left clear")
    lines.append(f"{len(log.tests)} tests, {sum(1 for test in log.tests if test['aborted'])} aborted by a DSP reset, "
                 f"phases {''.join(sorted(set(log.phases)))}, {len(log.held)} counts of BIST_EN edges")

    # Compare each fault's first failure with the model's
    lines.append(f"{'memory':12} {'session':>7} {'phase':5} {'fault':22} {'word':>4} {'bit':>3} {'other':>5}  "
                 f"{'table':>10}  {'model':>10}  found")
    found_count = 0
    for (unit, session), fault in sorted(faults.items()):
        kind, first, bit, other = fault["kind"], fault["first"], fault["bit"], fault["other"]
        name = f"{kind} fault in {unit}, session {session}"
        model, row = predicted.get((unit, session)), rows.get((unit, session))
        if fault["phase"] is None:
            problems.append(f"{name}: named by no phase")
        result = log.results.get((unit, session))
        if session > log.session_of.get(unit, 0):
            problems.append(f"{name}: session never started")
            found = "session never started"
        elif result is None:
            problems.append(f"{name}: no result of its test read")
            found = "no result"
        elif result["status"] is None:
            found = "none"
            if model is not None or (unit, session) not in predicted:
                problems.append(f"{name}: no failure read, predicted {describe_failure(model)}")
            else:
                found_count += 1
        elif "address" not in result:
            problems.append(f"{name}: no failing address read")
            found = "no address"
        else:
            background, element = result["status"]
            found = describe_failure((result["address"], element, background))
            if (unit, session) in predicted and (result["address"], element, background) == model:
                found_count += 1
            else:
                problems.append(f"{name}: found at {found}, predicted {describe_failure(model)}")
        lines.append(f"{unit:12} {session:7d} {fault['phase'] or '-':5} {kind:22} {first:4d} {bit:3d} {other:5d}  "
                     f"{describe_failure(row):>10}  {describe_failure(model):>10}  {found}")
    summary = (f"{cycles:g} cycles, {found_count} of {max(declared + [len(faults)])} faults found as predicted "
               f"(release {args.bench_march} march)")
    return lines, problems, summary


CHECKS = {"placement": check_placement, "abstract": check_abstract, "cells": check_cells, "clock": check_clock,
          "arcs": check_arcs, "power": check_power, "bench": check_bench}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--items", nargs="+", default=ITEMS, choices=ITEMS, help="items to check")
    parser.add_argument("--before-name", default="release 1.1")
    parser.add_argument("--after-name", default="release 1.2")
    parser.add_argument("--level", default="im2c_mbist2", help="sign-off level of the reports")
    parser.add_argument("--before-def")
    parser.add_argument("--after-def")
    parser.add_argument("--replaced", nargs="*", default=[], help="lists of removed cells")
    parser.add_argument("--reference-lef")
    parser.add_argument("--lef")
    parser.add_argument("--arrivals-before", nargs=2, action="append", metavar=("CORNER", "FILE"))
    parser.add_argument("--arrivals-after", nargs=2, action="append", metavar=("CORNER", "FILE"))
    parser.add_argument("--gated-by", choices=["gate", "name"], default="gate")
    parser.add_argument("--views-before", nargs=2, action="append", metavar=("CORNER", "LIB"))
    parser.add_argument("--views-after", nargs=2, action="append", metavar=("CORNER", "LIB"))
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--power-report")
    parser.add_argument("--power-limit", type=float, default=83.0)
    parser.add_argument("--breakdown", nargs="*", default=[])
    parser.add_argument("--bench-report")
    parser.add_argument("--bench-log")
    parser.add_argument("--mbist-cycles", type=int, default=5128)
    parser.add_argument("--bench-march", choices=MARCH_RELEASES, default="1.2",
                        help="release whose bank march and test=mbist run the log is judged by")
    parser.add_argument("--self-test", choices=MARCH_RELEASES, metavar="RELEASE",
                        help="compare the march model of --bench-march with this release's table, and stop")
    parser.add_argument("--self-test-pairs", type=int, default=2000,
                        help="random address pairs of each memory in the self-test, 0 for every pair")
    parser.add_argument("--workers", type=int, default=4, help="processes of the self-test")
    parser.add_argument("--report")
    args = parser.parse_args()

    # Self-test of the march model
    if args.self_test:
        lines, problems = self_test(args.bench_march, args.self_test, args.self_test_pairs, args.workers)
        print("\n".join(lines))
        print("\n".join(f"problem: self-test: {problem}" for problem in problems))
        verdict = "FAIL" if problems else "PASS"
        print(f"SELF-TEST {verdict} march of release {args.bench_march} against the table of release "
              f"{args.self_test}")
        return 1 if problems else 0
    if not args.report:
        parser.error("--report is required")

    items = args.items
    state = {}
    results = []
    text = []
    for item in items:
        print(f"checking {item}", flush=True)
        try:
            lines, problems, summary = CHECKS[item](args, state)
        except (OSError, Unreadable, liberty.Unparsed) as error:
            lines, problems, summary = [], [f"cannot run: {error}"], "cannot run"
        verdict = "FAIL" if problems else "PASS"
        results.append((item, verdict, summary))
        text.append(f"== {item}")
        text.extend(lines)
        text.extend(f"problem: {item}: {problem}" for problem in problems)
        text.append(f"{item} {verdict}: {summary}")
        text.append("")

    failed = [item for item, verdict, _ in results if verdict == "FAIL"]
    text.append(f"{'item':10} {'result':6}  summary")
    text.extend(f"{item:10} {verdict:6}  {summary}" for item, verdict, summary in results)
    if failed:
        text.append(f"ECO2 FAIL {len(failed)} of {len(results)} items: {', '.join(failed)}")
    else:
        text.append(f"ECO2 PASS {len(results)} items")
    with open(args.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    shown = [line for line in text if line.startswith("problem: ")]
    print("\n".join(shown[:40]))
    if len(shown) > 40:
        print(f"{len(shown) - 40} more problems in {args.report}")
    print("\n".join(text[text.index(f"{'item':10} {'result':6}  summary"):]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
