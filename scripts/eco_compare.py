#!/usr/bin/env python3
"""ECO layout against its released start.

Compares the placed components of two DEF files and the pins of two LEF
abstracts. The ECO passes when no released cell other than fill moved or
changed its master, no removed cell lies outside the list of replaced
cells, and the abstract keeps its size, every pin, its direction, use and
shapes. Added and removed cells are counted by unit.

usage: eco_compare.py --released DEF --eco DEF --released-lef LEF --eco-lef LEF
                      --replaced LIST --report OUT
"""
import argparse
import re
import sys

UNITS = ["u_bank0", "u_bank1", "u_history", "u_rx_window", "u_regs"]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line.rstrip("\n")
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                sys.exit(f"eco_compare: cannot read the component line '{pending.strip()}' in {path}")
            name, master = match.groups()
            place = PLACE.search(pending)
            x, y, orient = place.groups() if place else (None, None, None)
            cells[name] = (master, x, y, orient)
            pending = ""
    if not cells:
        sys.exit(f"eco_compare: no component in {path}")
    return cells


def abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"shapes": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0]] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] in ("RECT", "POLYGON"):
                pins[pin]["shapes"].append((layer, " ".join(words)))
    if size is None or not pins:
        sys.exit(f"eco_compare: no macro size or no pin in {path}")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def is_fill(master):
    return master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_")


def kind_of(name, master):
    unit = unit_of(name)
    if unit:
        return unit
    if "clk" in name or master.startswith("sg13g2_buf") and "clk" in name:
        return "clock tree"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "ties"
    return "other (" + re.sub(r"_\d+$", "", master) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--released-lef", required=True)
    parser.add_argument("--eco-lef", required=True)
    parser.add_argument("--replaced", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--finish-log", required=True)
    args = parser.parse_args()

    problems = []
    lines = []
    print(f"reading {args.released} and {args.eco}", flush=True)
    before = components(args.released)
    after = components(args.eco)
    replaced = {}
    for line in open(args.replaced):
        words = line.split()
        if words and not words[0].startswith("#"):
            replaced[words[0]] = words[2] if len(words) > 2 else None

    # Released cells: kept, moved, resized or removed
    moved = []
    resized = []
    removed = {}
    fill_removed = 0
    for name, (master, x, y, orient) in before.items():
        if name not in after:
            if is_fill(master):
                fill_removed += 1
            else:
                removed.setdefault(replaced.get(name) or kind_of(name, master), []).append(name)
                if name not in replaced:
                    problems.append(f"released cell {name} ({master}) removed but not a replaced cell")
            continue
        new_master, new_x, new_y, new_orient = after[name]
        if (x, y, orient) != (new_x, new_y, new_orient):
            moved.append(name)
        if master != new_master:
            resized.append(name)
    for name in moved[:20]:
        problems.append(f"released cell {name} moved")
    if len(moved) > 20:
        problems.append(f"{len(moved) - 20} more released cells moved")
    for name in resized[:20]:
        problems.append(f"released cell {name} changed from {before[name][0]} to {after[name][0]}")
    if len(resized) > 20:
        problems.append(f"{len(resized) - 20} more released cells changed their master")

    # Added cells by unit
    added = {}
    fill_added = 0
    for name, (master, _, _, _) in after.items():
        if name in before:
            continue
        if is_fill(master):
            fill_added += 1
        else:
            added.setdefault(kind_of(name, master), []).append(name)

    lines.append(f"released cells {len(before)}, ECO cells {len(after)}")
    lines.append(f"released cells moved {len(moved)}, changed master {len(resized)}")
    lines.append(f"fill cells removed {fill_removed}, added {fill_added}")
    lines.append("")
    lines.append(f"{'unit or kind':36} {'added':>7} {'removed':>8}")
    for kind in sorted(set(added) | set(removed)):
        lines.append(f"{kind:36} {len(added.get(kind, [])):7d} {len(removed.get(kind, [])):8d}")
    lines.append(f"{'total':36} {sum(map(len, added.values())):7d} {sum(map(len, removed.values())):8d}")
    lines.append("")

    # Abstract: size and pins
    size_before, pins_before = abstract(args.released_lef)
    size_after, pins_after = abstract(args.eco_lef)
    if size_before != size_after:
        problems.append(f"abstract size {size_after} differs from the released {size_before}")
    for pin in sorted(set(pins_before) | set(pins_after)):
        if pin not in pins_after:
            problems.append(f"pin {pin} missing from the ECO's abstract")
        elif pin not in pins_before:
            problems.append(f"pin {pin} not in the released abstract")
        elif pins_before[pin] != pins_after[pin]:
            problems.append(f"pin {pin} differs in direction, use or shapes")
    lines.append(f"abstract pins {len(pins_after)} against {len(pins_before)} released, size {size_after}")

    # Clock insertion against the released range, as the finish stage logged it
    insertion = [line.strip() for line in open(args.finish_log) if "insertion" in line and "range" in line
                 and not line.startswith("insertion ")]
    outside = [line for line in open(args.finish_log) if re.match(r"^\d+ insertions outside the released range", line)]
    if not insertion or len(outside) != 1:
        problems.append(f"no clock insertion summary in {args.finish_log}")
    else:
        lines.extend(insertion)
        count = int(outside[0].split()[0])
        if count:
            problems.append(f"{count} register clock insertions outside the released range")

    verdict = "ECO PASS" if not problems else f"ECO FAIL {len(problems)} problems"
    lines.extend(f"problem: {p}" for p in problems)
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
