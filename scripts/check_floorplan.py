#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout.

usage: check_floorplan.py --config flow/config.mk --lef LEF.. --floorplan SWAPPED.def PLACED.def
       check_floorplan.py --write-pin-order ORDER.txt PLACED.def
"""
import argparse
import fnmatch
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("--floorplan", help="the layout right after the scan swap; default the placed one")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--lef", nargs="+")
parser.add_argument("--pin-order", help="pin order to keep on every edge; default the PIN_ORDER setting, if any")
parser.add_argument("--write-pin-order", metavar="ORDER", help="write the pin order of the layout and stop")
args = parser.parse_args()
if not args.lef and not args.write_pin_order:
    parser.error("--lef is needed to check a layout")

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# Read the flow settings as make does: includes in place, and an override
# holds against every later plain assignment
settings = {}
overridden = set()


def read_settings(path):
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        include = re.match(r"-?include\s+(\S+)\s*$", line)
        if include:
            read_settings(include[1])
            continue
        match = re.match(r"(override\s+)?(\w+)\s*(:?=|\?=)\s*(.*)", line)
        if not match:
            continue
        name, value = match[2], match[4].strip()
        if match[1]:
            overridden.add(name)
        elif name in overridden or match[3] == "?=" and name in settings:
            continue
        settings[name] = value


def edge_order(layout):
    """Signal pins on each edge, west to east on the north and south edges and south to north on the others."""
    die = layout["die"]
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, (x, y, _) in layout["pins"].items():
        if abs(y - die[3]) < 1:
            edges["north"].append((x, name))
        elif abs(y - die[1]) < 1:
            edges["south"].append((x, name))
        elif abs(x - die[0]) < 1:
            edges["west"].append((y, name))
        elif abs(x - die[2]) < 1:
            edges["east"].append((y, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


# Read the cell sizes
sizes = {}
for lef in args.lef or []:
    master = None
    for line in open(lef):
        start = re.match(r"\s*MACRO (\S+)", line)
        if start:
            master = start[1]
        size = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if master and size:
            sizes[master] = (float(size[1]), float(size[2]))
            master = None


def read_def(path):
    text = open(path).read()
    layout = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    layout["design"] = re.search(r"\nDESIGN (\S+) ;", text)[1]
    units = layout["units"]
    layout["die"] = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    layout["rows"] = [(int(x) / units, int(y) / units, int(n) * int(sx) / units) for x, y, n, _, sx, _ in rows]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, rest in re.findall(r"\n\s*- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {"master": master, "place": (int(place[2]) / units, int(place[3]) / units, place[4]) if place else None}
    layout["components"] = components
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for name, rest in re.findall(r"\n\s*- (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        if place and layer and "USE SIGNAL" in rest or place and "USE" not in rest:
            pins[name] = (int(place[1]) / units, int(place[2]) / units, layer[1] if layer else None)
    layout["pins"] = pins
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for name, rest in re.findall(r"\n\s*- (\S+)(.*?);", section, re.S):
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", rest, maxsplit=1)[0])
    layout["nets"] = nets
    return layout


def area(layout, kind):
    total = 0.0
    for component in layout["components"].values():
        width, height = sizes[component["master"]]
        is_macro = component["master"].startswith("RM_")
        if (kind == "macro") == is_macro:
            total += width * height
    return total


def core_box(layout):
    xs = [r[0] for r in layout["rows"]] + [r[0] + r[2] for r in layout["rows"]]
    ys = [r[1] for r in layout["rows"]]
    return min(xs), min(ys), max(xs), max(ys) + 3.78


if args.write_pin_order:
    reference = read_def(args.placed)
    order = edge_order(reference)
    with open(args.write_pin_order, "w") as out:
        out.write(f"# Signal pins along each edge of the placed {reference['design']}, west to east and south to north\n")
        out.write("# Generated by scripts/check_floorplan.py --write-pin-order; do not edit\n")
        for edge in ("north", "south", "west", "east"):
            for name in order[edge]:
                out.write(f"{edge} {name}\n")
    print(f"wrote {args.write_pin_order}: " + ", ".join(f"{len(order[e])} {e}" for e in order))
    sys.exit(0)

read_settings(args.config)
utilization_target = float(settings["CORE_UTILIZATION"])
aspect_target = float(settings["CORE_ASPECT"])
halo = float(settings["MACRO_HALO"])
mid_span = float(settings["PIN_SPAN_MID_HEIGHT"])
dsp_chains = int(settings["SCAN_CHAINS_DSP"])
ring_chains = int(settings["SCAN_CHAINS_RING"])
sync_first = settings["SYNC_FIRST_STAGE"]

placed = read_def(args.placed)
floorplan = read_def(args.floorplan) if args.floorplan else placed
print(f"checking {args.placed}")

# Outline and utilization
die = placed["die"]
core = [die[0] + float(settings["CORE_MARGIN"]), die[1], die[2], die[3]]
macros = {n: c for n, c in placed["components"].items() if c["master"].startswith("RM_")}
left, bottom, right, top = core_box(floorplan)
for component in macros.values():
    x, y, _ = component["place"]
    width, height = sizes[component["master"]]
    left, bottom = min(left, x), min(bottom, y)
    right, top = max(right, x + width), max(top, y + height)
core_area = (right - left) * (top - bottom)
aspect = (right - left) / (top - bottom)
check(abs(aspect - aspect_target) < 0.02, f"core aspect {aspect:.3f}, target {aspect_target}")
utilization = 100 * (area(floorplan, "cell") + area(floorplan, "macro")) / core_area
check(abs(utilization - utilization_target) < 1.0, f"utilization after the scan swap {utilization:.1f} %, target {utilization_target} %")
print(f"      utilization placed {100 * (area(placed, 'cell') + area(placed, 'macro')) / core_area:.1f} %, "
      f"core {right - left:.1f} x {top - bottom:.1f} um")

# Memories in their corners, flush with the core, pins facing the logic
corners = {"u_bank0": ("west", "south", "FS"), "u_bank1": ("east", "south", "FS"),
           "u_history": ("west", "north", "N"), "u_rx_window": ("east", "north", "N")}
for wrapper, (side, end, orient) in corners.items():
    found = [n for n in macros if n.replace("\\", "").startswith(wrapper + ".")]
    if len(found) != 1:
        check(False, f"{wrapper}: {len(found)} macros found")
        continue
    x, y, placed_orient = macros[found[0]]["place"]
    width, height = sizes[macros[found[0]]["master"]]
    flush_x = abs(x - left) < 0.01 if side == "west" else abs(x + width - right) < 0.01
    flush_y = abs(y - bottom) < 0.01 if end == "south" else abs(y + height - top) < 0.01
    check(flush_x and flush_y and placed_orient == orient,
          f"{wrapper} {end}-{side} corner, flush {flush_x and flush_y}, orientation {placed_orient} (want {orient})")

# Keep-outs around the memories
intruders = []
for name, component in placed["components"].items():
    if component["master"].startswith("RM_") or component["place"] is None:
        continue
    x, y, _ = component["place"]
    width, height = sizes[component["master"]]
    for macro in macros.values():
        mx, my, _ = macro["place"]
        mw, mh = sizes[macro["master"]]
        if x < mx + mw + halo - 0.001 and x + width > mx - halo + 0.001 and y < my + mh + halo - 0.001 and y + height > my - halo + 0.001:
            intruders.append(name)
for name in intruders[:5]:
    print(f"      inside the keep-out: {name} {placed['components'][name]['master']} at {placed['components'][name]['place']}")
check(not intruders, f"no cell within the {halo:g} um keep-out ({len(intruders)} inside{', such as ' + intruders[0] if intruders else ''})")

# Pins by edge
north_gap = (max(macros[n]["place"][0] + sizes[macros[n]["master"]][0] for n in macros if n.startswith("u_history")) + halo,
             min(macros[n]["place"][0] for n in macros if n.startswith("u_rx_window")) - halo)
south_gap = (max(macros[n]["place"][0] + sizes[macros[n]["master"]][0] for n in macros if n.startswith("u_bank0")) + halo,
             min(macros[n]["place"][0] for n in macros if n.startswith("u_bank1")) - halo)
middle = ((die[1] + die[3]) / 2 - mid_span / 2, (die[1] + die[3]) / 2 + mid_span / 2)
edges = [("tx_*", "north", north_gap), ("rx_*", "west", middle), ("out_*", "east", middle),
         ("ring_*", "south", south_gap), ("clk_*", "south", south_gap), ("rst_*", "south", south_gap),
         ("scan_*", "south", south_gap)]
for pattern, edge, (low, high) in edges:
    misplaced = []
    names = [n for n in placed["pins"] if fnmatch.fnmatch(n, pattern)]
    for name in names:
        x, y, layer = placed["pins"][name]
        if edge == "north":
            good = abs(y - die[3]) < 1 and low <= x <= high
        elif edge == "south":
            good = abs(y - die[1]) < 1 and low <= x <= high
        elif edge == "west":
            good = abs(x - die[0]) < 1 and low <= y <= high
        else:
            good = abs(x - die[2]) < 1 and low <= y <= high
        if not good:
            misplaced.append(name)
    check(names and not misplaced, f"{len(names)} pins {pattern} on the {edge} edge within {low:.0f} to {high:.0f} um"
          + (f" ({len(misplaced)} not, such as {misplaced[0]})" if misplaced else ""))

# Pin order along each edge
order_file = args.pin_order or settings.get("PIN_ORDER", "")
if order_file:
    wanted = {}
    for line in open(order_file):
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            wanted.setdefault(edge, []).append(name)
    found = edge_order(placed)
    for edge in ("north", "south", "west", "east"):
        want, have = wanted.get(edge, []), found[edge]
        first = next((i for i, (a, b) in enumerate(zip(want, have)) if a != b), min(len(want), len(have)))
        differs = "" if want == have else (f", first difference at position {first}: {have[first] if first < len(have) else 'none'}"
                                           f" where {order_file} has {want[first] if first < len(want) else 'none'}")
        check(want == have, f"{len(have)} pins on the {edge} edge in the order of {order_file} ({len(want)} there){differs}")
else:
    print("      pin order not checked: no reference given and no PIN_ORDER in the settings")

# Routing layers
layers = {settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]}
check(layers == {"Metal1", "Metal5"}, f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
pin_layers = {p[2] for p in placed["pins"].values() if p[2]}
check(pin_layers <= {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}, f"pin layers {sorted(pin_layers)}")

# Scan chains
pins_of = {}
for net, terms in placed["nets"].items():
    for inst, pin in terms:
        pins_of.setdefault((inst, pin), net)
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def driver(net):
    for inst, pin in placed["nets"].get(net, []):
        if inst != "PIN" and pin in outputs:
            return inst, pin
    return None


def clock_port(inst):
    net = pins_of.get((inst, "CLK"))
    for _ in range(40):
        if net is None:
            return None
        ports = [pin for inst_name, pin in placed["nets"][net] if inst_name == "PIN"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        inst = source[0]
        net = pins_of.get((inst, "CLK")) or pins_of.get((inst, "A"))
    return None


flops = {n for n, c in placed["components"].items() if c["master"].startswith("sg13g2_sdf")}
plain = [n for n, c in placed["components"].items() if re.match(r"sg13g2_df", c["master"])]
check(not plain, f"every register is a scan flop ({len(plain)} plain)")


def next_on_chain(net, port):
    """The next flop's scan input or the scan output port behind a net, through buffers, delay cells and inverter pairs."""
    queue = [(net, 0)]
    for net, inverted in queue:
        if ("PIN", port) in placed["nets"][net] and not inverted:
            return "PIN"
        for inst, pin in placed["nets"][net]:
            if pin == "SCD" and not inverted:
                return inst
        for inst, pin in placed["nets"][net]:
            master = placed["components"].get(inst, {}).get("master", "")
            if pin == "A" and re.match(r"sg13g2_(buf_|inv_|dlygate)", master):
                further = pins_of.get((inst, "Y" if "inv" in master else "X"))
                step = (further, inverted ^ ("inv" in master))
                if further and step not in queue:
                    queue.append(step)
    return None


def sinks(net):
    """The cells behind a net, through buffers, delay cells and inverters."""
    found = set()
    queue = [net]
    for net in queue:
        for inst, pin in placed["nets"].get(net, []):
            master = placed["components"].get(inst, {}).get("master", "")
            if inst == "PIN" or pin in outputs:
                continue
            if pin == "A" and re.match(r"sg13g2_(buf_|inv_|dlygate)", master):
                further = pins_of.get((inst, "Y" if "inv" in master else "X"))
                if further and further not in queue:
                    queue.append(further)
            else:
                found.add(inst)
    return found


chains = []
index = 0
while f"scan_in[{index}]" in placed["pins"]:
    net = next((n for n, t in placed["nets"].items() if ("PIN", f"scan_in[{index}]") in t), None)
    chain = []
    complete = False
    while net is not None and len(chain) <= len(flops):
        step = next_on_chain(net, f"scan_out[{index}]")
        if step == "PIN":
            complete = True
            break
        if step is None:
            break
        chain.append(step)
        net = pins_of.get((step, "Q"))
    clocks = {clock_port(inst) for inst in chain}
    chains.append((index, chain, complete, clocks))
    index += 1
check(len(chains) == dsp_chains + ring_chains, f"{len(chains)} chains, {dsp_chains} on clk_dsp and {ring_chains} on clk_ring wanted")
for number, chain, complete, clocks in chains:
    want = "clk_dsp" if number < dsp_chains else "clk_ring"
    check(complete and clocks == {want}, f"chain {number}: {len(chain)} flops, complete {complete}, clocks {sorted(c or '?' for c in clocks)}")
    if chain:
        last = chain[-1].replace("\\", "")
        check(not fnmatch.fnmatch(last, sync_first), f"chain {number} ends on {last}, no synchronizer first stage")
    for position, inst in enumerate(chain[:-1]):
        if fnmatch.fnmatch(inst.replace("\\", ""), sync_first):
            follower = chain[position + 1]
            q_net = pins_of.get((inst, "Q"))
            loads = sinks(q_net) - {inst, follower} if q_net else {"other"}
            for load in set(loads):
                reached = set()
                for pin in outputs:
                    out_net = pins_of.get((load, pin))
                    if out_net:
                        reached |= sinks(out_net) - {load}
                if reached == {follower}:
                    loads.discard(load)
            check(q_net is not None and not loads, f"chain {number}: {inst} feeds only the next flop")
lengths = [len(c[1]) for c in chains[:dsp_chains]]
if lengths:
    spread = (max(lengths) - min(lengths)) / max(lengths) * 100 if max(lengths) else 100
    check(spread <= 5, f"clk_dsp chains balanced within 5 % ({min(lengths)} to {max(lengths)}, {spread:.1f} %)")
chained = sum(len(c[1]) for c in chains)
check(chained == len(flops), f"{chained} of {len(flops)} scan flops on a chain")

print(f"{len(failures)} failures")
if failures:
    print(f"FLOORPLAN FAIL {len(failures)} failures, first: {failures[0]}")
else:
    print("FLOORPLAN PASS outline, memories, pins, layers and scan chains as the settings ask")
sys.exit(1 if failures else 0)
