#!/usr/bin/env python3
"""Placement picture of kainji_eq, cells coloured by unit: plot_place.py DATABASE PNG"""

import os
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

SCALE = 4
UNIT_COLOURS = {
    "u_mlse": (220, 70, 60),
    "u_ffe": (60, 120, 220),
    "u_trainer": (60, 180, 90),
    "u_delay_line": (230, 170, 40),
    "u_burst_ctrl": (160, 80, 200),
    "u_pkt_decoder": (200, 90, 160),
    "u_smp_input": (40, 190, 200),
    "u_dec_output": (130, 130, 40),
}
OTHER = (150, 150, 150)
MACRO = (40, 40, 40)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour_of(inst):
    if inst.getMaster().isBlock():
        return MACRO
    name = inst.getName()
    for prefix, colour in UNIT_COLOURS.items():
        if name.startswith(prefix + "."):
            return colour
    return OTHER


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE) + 1
    height = int(die.dy() / dbu * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    # macros first, cells over them
    insts = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
    for inst in insts:
        if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        box = inst.getBBox()
        colour = colour_of(inst)
        x0 = int((box.xMin() - die.xMin()) / dbu * SCALE)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * SCALE))
        y0 = int((box.yMin() - die.yMin()) / dbu * SCALE)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * SCALE))
        for y in range(y0, min(y1, height)):
            row = (height - 1 - y) * width
            for x in range(x0, min(x1, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    write_png(sys.argv[2], width, height, pixels)
    print(f"wrote {sys.argv[2]}: {width} x {height} pixels")


main()
