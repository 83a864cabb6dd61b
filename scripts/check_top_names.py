#!/usr/bin/env python3
"""Top name of every hand-off view"""
import argparse
import os
import re
import sys
import time

KINDS = ["netlist", "def", "gds", "lef", "liberty", "spef", "sdc"]
OPTIONAL = {"sdc"}

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
VERILOG_TOKENS = re.compile(r'\\\S+|"(?:[^"\\\n]|\\.)*"|//[^\n]*|/\*.*?\*/', re.S)
SPEF_SECTIONS = ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*PHYSICAL_PORTS", "*DEFINE", "*PDEFINE",
                 "*VARIABLES", "*D_NET", "*R_NET", "*D_PNET", "*R_PNET")
GDS_HEADER = b"\x00\x06\x00\x02"


class Unreadable(Exception):
    pass


def plain(name):
    """An escaped Verilog name equals its plain spelling."""
    return name[1:] if name.startswith("\\") else name


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def keep_names(match):
    text = match.group(0)
    return text if text[0] in '\\"' else " "


def netlist_top(path, top):
    text = open(path, encoding="latin-1").read()

    # Blank the comments, keeping escaped names and strings whole
    text = VERILOG_TOKENS.sub(keep_names, text)

    # Find the module declarations
    declared = []
    for match in re.finditer(r"\bmodule\s+" + IDENTIFIER, text):
        start = match.start()
        if start == 0 or text[start - 1] in " \t\r\n;)" or text[max(0, start - 5):start] == "macro":
            declared.append(plain(match.group(1)))
    if not declared:
        raise Unreadable("no module declaration")

    # Find the instances of declared modules
    # A name counts as an instance's type where it starts a statement and is
    # followed by a parameter list or by an instance name and its ports.
    names = sorted(set(declared), key=len, reverse=True)
    instance = re.compile(r"(" + "|".join(re.escape(name) for name in names) + r")(?=[\s#])\s*(?:#\s*\(|"
                          + IDENTIFIER + r"\s*(?:\[[^\]]*\]\s*)?\()")
    instantiated = set()
    for match in instance.finditer(text):
        start = match.start()
        if start > 0 and text[start - 1] == "\\":
            start -= 1
        if start > 0 and text[start - 1] not in " \t\r\n;)":
            continue
        if re.search(r"(^|\s)(macro)?module\s*$", text[max(0, start - 20):start]):
            continue
        instantiated.add(match.group(1))

    tops = sorted(set(declared) - instantiated)
    named = declared.count(top)
    summary = count(len(declared), "module")
    if named > 1:
        return False, f"{named} modules named {top}"
    if tops == [top] and named == 1:
        return True, f"top module {top} ({summary})"
    if not tops:
        return False, f"every module is instantiated, no top ({summary})"
    return False, f"top module {', '.join(tops)} ({summary})"


def def_design(path, top):
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "DESIGN":
                if len(words) < 2 or words[1] == ";":
                    raise Unreadable("DESIGN without a name")
                name = words[1]
                return name == top, f"DESIGN {name}"
            if words[0] in ("COMPONENTS", "NETS", "PINS", "END"):
                break
    raise Unreadable("no DESIGN statement before the design's contents")


def gds_top(path, top):
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise Unreadable("not a GDS stream (no HEADER record)")
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("no klayout module in this Python, run it with $PYTHON_EXE")

    # Read the cell tree alone, every layer left out
    options = db.LoadLayoutOptions()
    options.set_layer_map(db.LayerMap(), False)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unreadable(str(error).splitlines()[0])
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops == [top]:
        return True, f"top cell {top} ({layout.cells()} cells)"
    if not tops:
        return False, "no top cell"
    return False, f"top cell {', '.join(tops)} ({layout.cells()} cells)"


def lef_block(path, top):
    macros = []
    current = None
    properties = False
    for line in open(path, encoding="latin-1"):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue

        # Skip the property definitions, whose MACRO lines define no macro
        if properties:
            properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "PROPERTYDEFINITIONS":
            properties = True
        elif current is None:
            if words[0] == "MACRO" and len(words) > 1:
                current = {"name": words[1], "class": None, "open": True}
                macros.append(current)
        elif words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
            current = None
        elif words[0] in ("PIN", "OBS"):
            current["open"] = False
        elif words[0] == "CLASS" and current["open"] and current["class"] is None and len(words) > 1:
            current["class"] = words[1]
    if current is not None:
        raise Unreadable(f"MACRO {current['name']} has no END")
    if not macros:
        raise Unreadable("no MACRO")
    blocks = [macro["name"] for macro in macros if macro["class"] == "BLOCK"]
    others = len(macros) - len(blocks)
    note = f", {count(others, 'other macro')}" if others else ""
    if blocks == [top]:
        return True, f"MACRO {top} CLASS BLOCK{note}"
    if not blocks:
        return False, f"no MACRO of CLASS BLOCK ({count(len(macros), 'macro')})"
    return False, f"MACRO {', '.join(blocks)} CLASS BLOCK{note}"


def liberty_cells(path, top):
    text = open(path, encoding="latin-1").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    libraries = re.findall(r'\blibrary\s*\(\s*"?([^"\s)]+)"?\s*\)', text)
    if len(libraries) != 1:
        raise Unreadable(f"{len(libraries)} library groups")
    cells = re.findall(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)', text)
    if not cells:
        raise Unreadable(f"library {libraries[0]} has no cell")
    if cells == [top]:
        return True, f"cell {top} (library {libraries[0]})"
    return False, f"cell {', '.join(cells)} (library {libraries[0]})"


def spef_design(path, top):
    with open(path, encoding="latin-1") as stream:
        first = stream.readline()
        if not first.startswith("*SPEF"):
            raise Unreadable("not a SPEF file (no *SPEF line first)")
        for line in stream:
            words = line.split("//", 1)[0].split(None, 1)
            if not words:
                continue
            if words[0] == "*DESIGN":
                name = words[1].strip().strip('"') if len(words) > 1 else ""
                if not name:
                    raise Unreadable("*DESIGN without a name")
                return name == top, f"*DESIGN {name}"
            if words[0] in SPEF_SECTIONS:
                break
    raise Unreadable("no *DESIGN in the header")


def sdc_design(path, top):
    names = []
    for line in open(path, encoding="latin-1"):
        match = re.match(r"\s*current_design\s+(\S+)", line)
        if match:
            names.append(match.group(1).strip("{}\""))
    if not names:
        raise Unreadable("no current_design")
    if set(names) == {top}:
        return True, f"current_design {top}"
    return False, f"current_design {', '.join(sorted(set(names)))}"


READERS = {"netlist": netlist_top, "def": def_design, "gds": gds_top, "lef": lef_block,
           "liberty": liberty_cells, "spef": spef_design, "sdc": sdc_design}


def size_text(path):
    size = os.path.getsize(path)
    if size >= 1e5:
        return f"{size / 1e6:.1f} MB"
    return f"{size / 1e3:.1f} kB" if size >= 1e3 else f"{size} B"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
for kind in KINDS:
    parser.add_argument(f"--{kind}", nargs="+", default=[], metavar="FILE")
args = parser.parse_args()

print(f"top names of {args.top}", flush=True)
views = 0
failed = []
for kind in KINDS:
    paths = getattr(args, kind)
    if not paths and kind not in OPTIONAL:
        print(f"FAIL  {kind:8} no file given", flush=True)
        views += 1
        failed.append(kind)
    for path in paths:
        views += 1
        start = time.monotonic()
        try:
            if not os.path.isfile(path):
                raise Unreadable("missing")
            size = size_text(path)
            passed, detail = READERS[kind](path, args.top)
        except (Unreadable, OSError, UnicodeError) as error:
            passed, detail, size = False, f"cannot read: {error}", None
        seconds = time.monotonic() - start
        where = f"{path} ({size}, {seconds:.1f} s)" if size else path
        print(f"{'ok   ' if passed else 'FAIL '} {kind:8} {detail}  {where}", flush=True)
        if not passed:
            failed.append(f"{kind} {path}")

if failed:
    print(f"TOP_NAMES FAIL {len(failed)} of {views} views, top {args.top}: {'; '.join(failed)}")
    sys.exit(1)
print(f"TOP_NAMES PASS {views} views name {args.top}")
