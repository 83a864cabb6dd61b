#!/usr/bin/env python3
"""Small GDS streams of the top-name check's cases"""
import os
import struct
import sys

HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x00, 0x01, 0x02, 0x03, 0x04
BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
BOUNDARY, SREF, LAYER, DATATYPE, XY, ENDEL, SNAME = 0x08, 0x0A, 0x0D, 0x0E, 0x10, 0x11, 0x12
NO_DATA, INT2, INT4, REAL8, ASCII = 0x00, 0x02, 0x03, 0x05, 0x06


def real8(value):
    """GDS excess-64 base-16 real."""
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return struct.pack(">Q", (exponent << 56) | round(value * 2 ** 56))


def record(kind, data_type, payload=b""):
    if data_type == ASCII and len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def integers(kind, values, size):
    return record(kind, INT2 if size == 2 else INT4, struct.pack(f">{len(values)}{'h' if size == 2 else 'i'}", *values))


def structure(name, references=(), box=(0, 0, 1000, 1000)):
    x0, y0, x1, y1 = box
    data = integers(BGNSTR, [0] * 12, 2) + record(STRNAME, ASCII, name.encode())
    data += record(BOUNDARY, NO_DATA) + integers(LAYER, [8], 2) + integers(DATATYPE, [0], 2)
    data += integers(XY, [x0, y0, x1, y0, x1, y1, x0, y1, x0, y0], 4) + record(ENDEL, NO_DATA)
    for child in references:
        data += record(SREF, NO_DATA) + record(SNAME, ASCII, child.encode())
        data += integers(XY, [2000, 2000], 4) + record(ENDEL, NO_DATA)
    return data + record(ENDSTR, NO_DATA)


def library(structures):
    data = integers(HEADER, [600], 2) + integers(BGNLIB, [0] * 12, 2) + record(LIBNAME, ASCII, b"cases")
    data += record(UNITS, REAL8, real8(1e-3) + real8(1e-9))
    return data + b"".join(structures) + record(ENDLIB, NO_DATA)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# Write the derivative's top over one leaf
good = library([structure("leaf"), structure("im2c_n16", ["leaf"], (0, 0, 100000, 62500))])
with open(os.path.join(out, "good.gds"), "wb") as stream:
    stream.write(good)

# Write a stream whose top has release 1.x's name
old_top = library([structure("leaf"), structure("im2c", ["leaf"], (0, 0, 100000, 62500))])
with open(os.path.join(out, "old_top.gds"), "wb") as stream:
    stream.write(old_top)

# Write a stream with release 1.x's top left beside the derivative's
two_tops = library([structure("leaf"), structure("im2c_n16", ["leaf"]), structure("im2c", ["leaf"])])
with open(os.path.join(out, "two_tops.gds"), "wb") as stream:
    stream.write(two_tops)

# Write the good stream cut inside its top structure
with open(os.path.join(out, "truncated.gds"), "wb") as stream:
    stream.write(good[:len(good) - 40])

print(f"wrote good.gds, old_top.gds, two_tops.gds and truncated.gds in {out}")
