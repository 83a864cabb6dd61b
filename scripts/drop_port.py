#!/usr/bin/env python3
"""Turns output ports of a flat Verilog netlist into plain wires.

usage: drop_port.py IN.v OUT.v PORT..
"""
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
open_at = text.index("(")
close_at = text.index(");")
names = [name.strip() for name in text[open_at + 1:close_at].split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"port {port} not in the module header")
    names.remove(port)
text = text[:open_at + 1] + ",\n    ".join(names) + text[close_at:]
for port in ports:
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    if not count:
        sys.exit(f"no output declaration of {port}")
open(target, "w").write(text)
print(f"dropped {', '.join(ports)}")
