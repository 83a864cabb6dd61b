#!/usr/bin/env python3
"""Pin, strap and blockage tables of an abstract LEF."""
import re
import sys
from collections import defaultdict


def read_macro(path):
    """Return the size, the pins and the blockages of the LEF's one macro."""
    size = None
    pins = {}
    blockages = defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    for raw in open(path):
        line = raw.split("#")[0].strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(v) for v in words[-4:])
            if in_obs:
                blockages[layer].append(box)
            elif pin:
                pin["rects"].append((layer,) + box)
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1 and layer is not None:
            in_obs = False
    if size is None:
        sys.exit(f"no SIZE in {path}")
    return size, pins, blockages


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def port_list(names):
    """Name each bus once, with its bit range where the bits run on."""
    bits = defaultdict(list)
    for name in names:
        index = re.search(r"\[(\d+)\]$", name)
        bits[bus_name(name)].append(int(index[1]) if index else None)
    words = []
    for bus in sorted(bits):
        indices = sorted(index for index in bits[bus] if index is not None)
        if not indices:
            words.append(f"``{bus}``")
        elif indices == list(range(indices[0], indices[-1] + 1)):
            words.append(f"``{bus}[{indices[-1]}:{indices[0]}]``")
        else:
            words.append(", ".join(f"``{bus}[{index}]``" for index in indices))
    return ", ".join(words)


def covered_area(boxes):
    """Area of the union of rectangles, by sweeping the distinct x bands."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        length = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


if len(sys.argv) != 2:
    sys.exit("usage: lef_summary.py BLOCK.lef")
path = sys.argv[1]
print(f"reading {path}", file=sys.stderr)
(width, height), pins, blockages = read_macro(path)
print(f"block {width:.2f} x {height:.2f} um, {len(pins)} pins, "
      f"blockages on {len(blockages)} layers", file=sys.stderr)

supplies = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
if not supplies or len(supplies) == len(pins):
    sys.exit(f"{path} needs both signal and supply pins, found {len(pins) - len(supplies)} and {len(supplies)}")

# Group signal pins by edge and layer, then into clusters along the edge
CLUSTER_GAP = 20.0
placed = defaultdict(list)
for pin in pins.values():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if not pin["rects"]:
        sys.exit(f"pin {pin['name']} has no shape")
    layer, *box = pin["rects"][0]
    edge = edge_of(box, width, height)
    along = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
    placed[(edge, layer)].append((along[0], along[1], pin["name"]))


order = ["north", "west", "east", "south"]
rows = []
for (edge, layer) in sorted(placed, key=lambda key: (order.index(key[0]), key[1])):
    axis = "y" if edge in ("west", "east") else "x"
    clusters = []
    for low, high, name in sorted(placed[(edge, layer)]):
        if clusters and low - clusters[-1]["high"] <= CLUSTER_GAP:
            clusters[-1]["high"] = max(clusters[-1]["high"], high)
            clusters[-1]["names"].append(name)
        else:
            clusters.append({"low": low, "high": high, "names": [name]})
    for cluster in clusters:
        rows.append([
            edge.capitalize(),
            layer,
            str(len(cluster["names"])),
            f"{axis} = {cluster['low']:.2f} to {cluster['high']:.2f}",
            port_list(cluster["names"]),
        ])
print(table("Signal pins", ["Edge", "Layer", "Pins", "Span (um)", "Ports"], rows))
print()

# Supply straps by net
rows = []
for pin in sorted(pins.values(), key=lambda pin: pin["name"]):
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    by_layer = defaultdict(list)
    for layer, x1, y1, x2, y2 in pin["rects"]:
        by_layer[layer].append((x1, y1, x2, y2))
    for layer, boxes in sorted(by_layer.items()):
        boxes = [box for box in boxes if not any(
            other != box and other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
            for other in boxes)]
        vertical = [box for box in boxes if box[3] - box[1] > box[2] - box[0]]
        widths = sorted({round(box[2] - box[0], 3) for box in vertical})
        centers = sorted((box[0] + box[2]) / 2 for box in vertical)
        pitches = sorted({round(b - a, 2) for a, b in zip(centers, centers[1:])})
        lengths = sorted({round(box[3] - box[1], 2) for box in vertical})
        if len(boxes) > len(vertical):
            print(f"{pin['name']} {layer}: {len(boxes) - len(vertical)} shapes that are not vertical straps left out",
                  file=sys.stderr)
        rows.append([
            f"``{pin['name']}``",
            layer,
            str(len(vertical)),
            " / ".join(f"{value:g}" for value in widths),
            " / ".join(f"{value:g}" for value in pitches) if pitches else "",
            f"{centers[0]:.2f}" if centers else "",
            " / ".join(f"{value:g}" for value in lengths),
        ])
print(table("Supply straps", ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First center x (um)", "Length (um)"], rows))
print()


# Blockages by layer, with the share of the block they cover
rows = []
for layer in blockages:
    boxes = blockages[layer]
    share = 100.0 * covered_area(boxes) / (width * height)
    rows.append([layer, str(len(boxes)), f"{share:.1f} %"])
print(table("Blockages", ["Layer", "Blockage shapes", "Share of the block"], rows))
