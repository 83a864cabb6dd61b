#!/usr/bin/env python3
"""Writes the design description of a patched copy.

The copy's own description names its files from the copy's root. The
sign-off command reads them from the project's root, so every file and data
folder gets the copy's path in front.

usage: eco_design.py COPY/design.json COPY OUT.json
"""
import json
import os
import sys

source, root, out = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    full = os.path.join(root, path)
    if not os.path.exists(full):
        sys.exit(f"eco_design: {full} does not exist")
    return full


design["files"] = [moved(p) for p in design["files"]]
design["inc"] = [moved(p) for p in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(p) for p in bench["files"]]
bench["inc"] = [moved(p) for p in bench["inc"]]
bench["data"] = [moved(p) for p in bench["data"]]
design["model"] = moved(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"wrote {out}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs")
