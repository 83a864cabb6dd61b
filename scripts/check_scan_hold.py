#!/usr/bin/env python3
"""Hold buffers shared by scan and function"""
import argparse
import re
import sys
import time

# Cells that pass a signal on unchanged, with their input and output pins
PASS_CELLS = [(re.compile(r"sg13g2_(buf|dlygate4sd\d|dlyb)\w*$"), "A", "X"),
              (re.compile(r"sg13g2_inv_\w+$"), "A", "Y")]
SCAN_INPUTS = {"SCD"}
IGNORED_PINS = {"SCE", "CLK", "GATE", "RESET_B", "SET_B"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def pass_pins(master):
    for pattern, input_pin, output_pin in PASS_CELLS:
        if pattern.match(master):
            return input_pin, output_pin
    return None


def read_def(path):
    """Masters by instance, and the connections of every net."""
    masters = {}
    nets = []
    section = None
    current = None
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(1)] = match.group(2)
                continue

            # Connections stand between the net's name and its first property
            if stripped.startswith("- "):
                current = []
                nets.append(current)
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if current is None:
                continue
            connections, _, rest = stripped.partition("+")
            current.extend(CONNECTION.findall(connections))
            if rest or stripped.endswith(";"):
                current = None
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of the hold repair's cells")
    args = parser.parse_args()

    start = time.time()
    print(f"reading {args.def_file}", flush=True)
    try:
        masters, nets = read_def(args.def_file)
    except OSError as error:
        print(f"SCAN_HOLD FAIL cannot read: {error.strerror}")
        return 1
    print(f"{len(masters)} components, {len(nets)} nets read in {time.time() - start:.0f} s", flush=True)
    if not masters or not nets:
        print("SCAN_HOLD FAIL no components or nets in the DEF")
        return 1

    # Index the loads of every driving pin
    loads_of = {}
    scan_inputs = 0
    for connections in nets:
        driver = None
        loads = []
        for inst, pin in connections:
            if inst == "PIN":
                loads.append((inst, pin))
                continue
            passing = pass_pins(masters.get(inst, ""))
            if passing and pin == passing[1] or pin in ("Q", "Q_N", "X", "Y", "GCLK"):
                driver = (inst, pin)
            else:
                loads.append((inst, pin))
            if pin in SCAN_INPUTS:
                scan_inputs += 1
        if driver:
            loads_of[driver] = loads
    if scan_inputs == 0:
        print("SCAN_HOLD FAIL no scan input in the DEF")
        return 1

    # Follow each hold or delay cell's output through passing cells
    delay_cells = sorted(name for name, master in masters.items()
                         if name.startswith(args.hold_prefix) or re.match(r"sg13g2_(dlygate|dlyb)", master))
    print(f"{scan_inputs} scan inputs, {len(delay_cells)} hold or delay cells", flush=True)
    shared = []
    for cell in delay_cells:
        passing = pass_pins(masters[cell])
        if not passing:
            continue
        pending = [(cell, passing[1])]
        scan = []
        data = []
        while pending:
            for inst, pin in loads_of.get(pending.pop(), []):
                passing = pass_pins(masters.get(inst, ""))
                if passing and pin == passing[0]:
                    pending.append((inst, passing[1]))
                elif pin in SCAN_INPUTS:
                    scan.append(f"{inst}/{pin}")
                elif inst != "PIN" and pin not in IGNORED_PINS:
                    data.append(f"{inst}/{pin}")
        if scan and data:
            shared.append((cell, scan, data))

    for cell, scan, data in shared:
        print(f"shared  {cell} ({masters[cell]}): scan {', '.join(scan[:3])}; data {', '.join(data[:3])}"
              + (f" and {len(data) - 3} more" if len(data) > 3 else ""))
    if shared:
        print(f"SCAN_HOLD FAIL {len(shared)} of {len(delay_cells)} hold or delay cells feed a scan input and a data input")
        return 1
    print(f"SCAN_HOLD PASS none of {len(delay_cells)} hold or delay cells feeds both a scan input and a data input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
