#!/usr/bin/env python3
"""Writes signoff/power_sources.toml from a power-grid database: power_sources.py DATABASE TOML"""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

PITCH_UM = 40.0
LAYER = "M9"


def strap_boxes(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER and not box.isVia():
                boxes.append(box)
    # Connection points land on the widest straps (the mesh), not on the thin tap straps.
    width = max((min(box.getDX(), box.getDY()) for box in boxes), default=0)
    return [box for box in boxes if min(box.getDX(), box.getDY()) == width]


def snap(box, x, y):
    return (min(max(x, box.xMin()), box.xMax()), min(max(y, box.yMin()), box.yMax()))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # connection points on a 40 um grid over the core, centred
    columns = int((core.xMax() - core.xMin()) / dbu // PITCH_UM)
    rows = int((core.yMax() - core.yMin()) / dbu // PITCH_UM)
    x0 = core.xMin() + ((core.xMax() - core.xMin()) - columns * PITCH_UM * dbu) / 2 + PITCH_UM * dbu / 2
    y0 = core.yMin() + ((core.yMax() - core.yMin()) - rows * PITCH_UM * dbu) / 2 + PITCH_UM * dbu / 2
    points = [(x0 + i * PITCH_UM * dbu, y0 + j * PITCH_UM * dbu) for i in range(columns) for j in range(rows)]

    lines = [f"# Written by flow/power_sources.py from the power grid: one SoC connection point per",
             f"# rail on a {PITCH_UM:.0f} um grid, each on the nearest wide {LAYER} strap of its net.",
             "[power]"]
    for name in ("VDD", "VSS"):
        boxes = strap_boxes(block.findNet(name))
        if not boxes:
            sys.exit(f"no {LAYER} straps on {name}")
        sources = []
        for x, y in points:
            best = min(boxes, key=lambda box: abs(snap(box, x, y)[0] - x) + abs(snap(box, x, y)[1] - y))
            sx, sy = snap(best, x, y)
            sources.append(f'["{LAYER}", {sx / dbu:.3f}, {sy / dbu:.3f}]')
        lines.append(f"sources.{name} = [{', '.join(sources)}]")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {sys.argv[2]}: {len(points)} points per rail")


main()
