#!/usr/bin/env python3
"""Bad timing views for the port arc check"""

import re
import sys

# The late clk_dsp arc of out_q[13], the group without an sdf_cond, has its
# cell_rise table shifted by 15 ps or removed. Or the input rx_valid and the
# output out_q[13] present 0.15 pF, which slows the transition that the
# driving cell gives the input and adds to the load of the output, without
# changing any table.
PIN = 'pin("out_q[13]") {'
SHIFT_NS = 0.015
LOADED_PINS = ('pin("rx_valid") {', 'pin("out_q[13]") {')
LOADED_PF = 0.15

# Or the clk_ring tree arrives 15 ps later: its clock tree arcs and the
# clock-to-output and hold arcs from clk_ring grow by 15 ps, its setup arcs
# shrink by 15 ps.
CLOCK = "clk_ring"
CLOCK_SIGNS = {"min_clock_tree_path": 1, "max_clock_tree_path": 1, "rising_edge": 1, "hold_rising": 1,
               "setup_rising": -1}


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("edit: a group is not closed")


def load_pins(text):
    for pin in LOADED_PINS:
        start = text.index(pin)
        end = text.index("timing()", start)
        attributes = re.sub(r"(\b(?:rise_|fall_)?capacitance(?:_range)?\s*[:(]\s*)[\d.]+(\s*,\s*)?([\d.]+)?",
                            lambda match: match.group(1) + f"{LOADED_PF}" + (f", {LOADED_PF}" if match.group(2) else ""),
                            text[start:end])
        text = text[:start] + attributes + text[end:]
    return text


def shift_values(block, shift):
    """Shift every number in the values of the delay and constraint tables of a timing group."""
    result, position = "", 0
    for match in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\) \{", block):
        end = group_end(block, match.start())
        values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + shift:.5f}",
                        block[match.start():end])
        result += block[position:match.start()] + values
        position = end
    return result + block[position:]


def delay_clock(text):
    result, position, count = "", 0, 0
    while True:
        start = text.find("timing() {", position)
        if start < 0:
            break
        end = group_end(text, start)
        block = text[start:end]
        kind = re.search(r"timing_type : (\w+);", block).group(1)
        related = re.search(r'related_pin : "([^"]+)";', block)
        pin = text.rfind('pin("', 0, start)
        owner = text[pin + 5:text.index('"', pin + 5)]
        if kind in CLOCK_SIGNS and (related.group(1) if related else owner) == CLOCK:
            block = shift_values(block, CLOCK_SIGNS[kind] * SHIFT_NS)
            count += 1
        result += text[position:start] + block
        position = end
    return result + text[position:], count


def main():
    mode, source, target = sys.argv[1:4]
    text = open(source).read()
    if mode == "clock":
        text, count = delay_clock(text)
        open(target, "w").write(text)
        print(f"{target}: {count} timing groups of {CLOCK} moved by its tree")
        return
    if mode == "load":
        open(target, "w").write(load_pins(text))
        print(f"{target}: rx_valid and out_q[13] present {LOADED_PF} pF")
        return
    pin_start = text.index(PIN)
    pin_end = group_end(text, pin_start)
    position = pin_start
    while True:
        timing_start = text.find("timing() {", position, pin_end)
        if timing_start < 0:
            raise SystemExit("edit: no late clk_dsp arc on out_q[13]")
        timing_end = group_end(text, timing_start)
        block = text[timing_start:timing_end]
        if 'related_pin : "clk_dsp"' in block and "sdf_cond" not in block:
            break
        position = timing_end
    table_start = block.index("cell_rise(")
    table_end = group_end(block, table_start)
    if mode == "shift":
        table = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) + SHIFT_NS:.5f}", block[table_start:table_end])
        block = block[:table_start] + table + block[table_end:]
    elif mode == "drop":
        block = block[:table_start] + block[table_end:]
    else:
        raise SystemExit(f"edit: mode {mode} unknown")
    open(target, "w").write(text[:timing_start] + block + text[timing_end:])
    print(f"{target}: {mode} of the out_q[13] cell_rise table from clk_dsp")


if __name__ == "__main__":
    main()
