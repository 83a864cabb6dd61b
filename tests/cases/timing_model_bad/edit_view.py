#!/usr/bin/env python3
"""Bad timing views for the timing model check, made from a built view."""

import argparse
import re
import sys

SHIFT_PIN = "rx_i[3]"
SHIFT_NS = 0.1
DROP_PREFIX = "tx_"
RETYPE_PIN = "out_valid"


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


def shift(text):
    """Add SHIFT_NS to every value of one setup table."""
    start, end = pin_span(text, SHIFT_PIN)
    arc = text.index("timing_type : setup_rising;", start, end)
    table = text.index("rise_constraint(", arc, end)
    values = text.index("values(", table, end)
    close = text.index(");", values)
    body = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + SHIFT_NS:.5f}", text[values:close])
    print(f"shifted the setup rise table of {SHIFT_PIN} by {SHIFT_NS} ns")
    return text[:values] + body + text[close:]


def drop(text):
    """Remove every timing group of the pins named DROP_PREFIX*."""
    names = sorted(set(re.findall(rf'pin\("({DROP_PREFIX}[^"]*)"\)', text)))
    if not names:
        raise SystemExit(f"no pins {DROP_PREFIX}* in the view")
    for name in names:
        start, end = pin_span(text, name)
        body = text[start:end]
        while "timing()" in body:
            arc = body.index("timing()")
            body = body[:arc] + body[group_end(body, arc):]
        text = text[:start] + body + text[end:]
    print(f"dropped the timing of {len(names)} pins {DROP_PREFIX}*")
    return text


def retype(text):
    """Turn one clock-to-output arc into a falling-edge arc, which the check has no reading for."""
    start, end = pin_span(text, RETYPE_PIN)
    arc = text.index("timing_type : rising_edge;", start, end)
    print(f"changed the first clock-to-output arc of {RETYPE_PIN} to falling_edge")
    return text[:arc] + "timing_type : falling_edge;" + text[arc + len("timing_type : rising_edge;"):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=["shift", "drop", "retype"])
    parser.add_argument("view")
    parser.add_argument("output")
    options = parser.parse_args()
    text = open(options.view).read()
    edited = {"shift": shift, "drop": drop, "retype": retype}[options.edit](text)
    if edited == text:
        raise SystemExit("the edit changed nothing")
    open(options.output, "w").write(edited)
    return 0


if __name__ == "__main__":
    sys.exit(main())
