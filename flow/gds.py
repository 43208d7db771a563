#!/usr/bin/env python3
"""Stream kainji_eq from DEF to GDS with the kit's cell layouts: gds.py DEF GDS"""

import collections
import os
import re
import sys

import pya

FLOW_HOME = os.environ["FLOW_HOME"]
PLATFORM = f"{FLOW_HOME}/platforms/asap7"
sys.path.insert(0, f"{FLOW_HOME}/util")
from def2stream import merge_gds  # noqa: E402

DESIGN = "kainji_eq"
FLAVOURS = ["L", "SL"]
MACROS = {"fakeram_256x64": 1, "fakeregfile_128x64": 4}
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
LEFS = [TECH_LEF] + [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in FLAVOURS] \
    + [f"{PLATFORM}/lef/{name}.lef" for name in MACROS]
VIA_LAYERS = {18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
CELL_GDS = [f"{PLATFORM}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in FLAVOURS]

failures = []


def check(ok, message):
    print(f"{'PASS' if ok else 'FAIL'}  {message}")
    if not ok:
        failures.append(message)


def write_tech(path):
    # The kit's .lyt names its LEFs relative to the DEF's folder, and KLayout drops every via
    # of a LEF it can't find with only a warning. We write them as absolute paths.
    with open(f"{PLATFORM}/KLayout/asap7.lyt") as template:
        text = template.read()
    lefs = "".join(f"<lef-files>{lef}</lef-files>" for lef in LEFS)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lefs, text)
    if count != 1:
        sys.exit(f"{PLATFORM}/KLayout/asap7.lyt: expected one <lef-files> entry, found {count}")
    with open(path, "w") as out:
        out.write(text)


def def_via_uses(text):
    with open(TECH_LEF) as source:
        names = set(re.findall(r"^VIA (\S+)", source.read(), re.M))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        names |= set(re.findall(r"^\s*- (\S+)", vias.group(1), re.M))
    uses = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not found:
            sys.exit(f"FAIL  the DEF has no {section} section")
        # A point may carry a stack of vias, written one after another ("( x y ) VIA12 VIA23").
        for stack in re.findall(r"\)((?:\s+[A-Za-z_][\w.]*)+)", found.group(1)):
            for word in stack.split():
                if word not in names:
                    break
                uses[word] += 1
    return uses


def main():
    def_path, gds_path = sys.argv[1:3]
    with open(def_path) as source:
        def_text = source.read()
    tech_path = os.path.join(os.path.dirname(os.path.abspath(gds_path)), "klayout.lyt")
    write_tech(tech_path)

    # merge
    # The SRAM macros have no layout, so they stay empty cells under their own names.
    allow_empty = "|".join(f"{name}$" for name in MACROS)
    errors = merge_gds(pya, tech_path, "", def_path, DESIGN, " ".join(CELL_GDS), "", gds_path, allow_empty)
    check(errors == 0, f"merge: {errors} errors")

    # top cell
    layout = pya.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [DESIGN], f"top cells {tops}")
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"FAIL  {gds_path} has no cell {DESIGN}")

    # cell and via placements
    placed = collections.Counter()
    for inst in top.each_inst():
        placed[inst.cell.name] += inst.size()
    cells = sum(count for name, count in placed.items() if not name.startswith("VIA_"))
    components = int(re.search(r"^COMPONENTS (\d+) ;", def_text, re.M).group(1))
    check(cells == components, f"cells: {components} in the DEF, {cells} placed in the GDS")
    for name, count in MACROS.items():
        empty = layout.cell(name) is not None and layout.cell(name).is_empty()
        check(placed[name] == count and empty, f"{name}: {placed[name]} placed, {'empty' if empty else 'not empty'}")
    cut_layers = {index for index in layout.layer_indexes() if layout.get_info(index).layer in VIA_LAYERS}
    expected = def_via_uses(def_text)
    by_layer = collections.Counter()
    differ = 0
    for name, count in expected.items():
        cell = layout.cell(f"VIA_{name}")
        layers = [index for index in cut_layers if cell is not None and not cell.shapes(index).is_empty()]
        found = placed[f"VIA_{name}"] if layers else 0
        differ += abs(count - found)
        for index in layers:
            by_layer[layout.get_info(index).layer] += found
    check(differ == 0, f"vias: {sum(expected.values())} in the DEF, {differ} missing or extra in the GDS")
    for number, count in sorted(by_layer.items()):
        print(f"      {VIA_LAYERS[number]} ({number}/0): {count} vias")
    check(all(by_layer[number] for number in list(VIA_LAYERS)[1:9]), "vias on every layer from V1 to V8")
    print(f"      {gds_path}: {os.path.getsize(gds_path)} bytes")

    if failures:
        sys.exit(f"{gds_path}: {len(failures)} of the checks failed")


main()
