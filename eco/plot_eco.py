#!/usr/bin/env python3
"""ECO cells on the routed block: plot_eco.py ECO_DATABASE RELEASED_DATABASE SVG"""

import base64
import os
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

SCALE = 4
LEGEND_WIDTH = 260
RELEASED = (205, 205, 205)
MACRO = (60, 60, 60)
NEW_LOGIC = (220, 40, 40)
NEW_FLOP = (30, 90, 230)
BACKGROUND = (255, 255, 255)
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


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


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def main():
    block = load(sys.argv[1])
    released = {inst.getName() for inst in load(sys.argv[2]).getInsts()}
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE) + 1
    height = int(die.dy() / dbu * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(box, colour, grow=0):
        x0 = int((box.xMin() - die.xMin()) / dbu * SCALE) - grow
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * SCALE)) + grow
        y0 = int((box.yMin() - die.yMin()) / dbu * SCALE) - grow
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * SCALE)) + grow
        for y in range(max(y0, 0), min(y1, height)):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), min(x1, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # released cells first, new ones drawn over them one pixel larger
    new_logic = []
    new_flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL_PREFIXES):
            continue
        if master.isBlock():
            paint(inst.getBBox(), MACRO)
        elif inst.getName() in released:
            paint(inst.getBBox(), RELEASED)
        elif master.isSequential() or master.getName().startswith("SDF"):
            new_flops.append(inst)
        else:
            new_logic.append(inst)
    for inst in new_logic:
        paint(inst.getBBox(), NEW_LOGIC, 1)
    for inst in new_flops:
        paint(inst.getBBox(), NEW_FLOP, 3)

    png = sys.argv[3] + ".tmp.png"
    write_png(png, width, height, pixels)
    with open(png, "rb") as source:
        image = base64.b64encode(source.read()).decode()
    os.remove(png)
    legend = [
        (f"ECO logic cell ({len(new_logic)})", NEW_LOGIC),
        (f"ECO scan flop ({len(new_flops)})", NEW_FLOP),
        ("release 1.2 cell", RELEASED),
        ("SRAM macro", MACRO),
    ]
    total = width + LEGEND_WIDTH
    lines = [
        f'<svg xmlns="http://www.w3.org/2000/svg" width="{total}" height="{height}" '
        f'viewBox="0 0 {total} {height}" font-family="sans-serif" font-size="14">',
        f'<rect width="{total}" height="{height}" fill="white"/>',
        f'<image width="{width}" height="{height}" href="data:image/png;base64,{image}"/>',
        f'<rect width="{width}" height="{height}" fill="none" stroke="black"/>',
    ]
    for row, (label, colour) in enumerate(legend):
        y = 20 + row * 24
        lines.append(f'<rect x="{width + 16}" y="{y}" width="16" height="16" '
                     f'fill="rgb{tuple(colour)}" stroke="black" stroke-width="0.5"/>')
        lines.append(f'<text x="{width + 40}" y="{y + 13}">{label}</text>')
    lines.append("</svg>")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {sys.argv[3]}: {len(new_logic)} new logic cells, {len(new_flops)} new flops")


main()
