#!/usr/bin/env python3
"""Hold a kainji_eq build to its floorplan, power and scan targets."""

import os
import sys

try:
    import odb
except ImportError:
    # plain python has no odb, so run again inside OpenROAD
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
MAX_DIE_AREA_UM2 = 26600
HALO_UM = 2.0
MIN_ROW_UM = 14.0
CLOCK_OFFSET_UM = 1.0
# the pin pitch that the integration notes promise the SoC, centre to centre on one layer
PIN_PITCH_UM = 0.24
MAX_SLVT_SHARE = 0.32
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
SIDES = [
    ("smp_", "west"),
    ("dec_", "east"),
    ("pkt_", "north"),
    ("rsp_", "north"),
    ("scan_", "south"),
    ("rst_n", "south"),
    ("clk", "south"),
]
CHAINS = 16
MAX_CHAIN_NETS = 20000
NON_SCAN_PREFIX = "u_reset_sync."
# The global route stage fills the rows with decaps ahead of fillers, and the routed block of
# run r13 had 89% of its fill area in decaps; its ECO stage put back fillers alone (0%).
MIN_DECAP_SHARE = 0.75

PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")

failures = 0
open_items = 0


def pending_keys():
    keys = set()
    with open(PENDING) as rows:
        for row in rows:
            fields = row.split()
            if fields and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


# A miss listed in signoff/pending (key floorplan_NAME) is printed as OPEN and does not fail the
# run, and a listed item that passes fails it, so that the row is removed.
OPEN_KEYS = pending_keys()


def report(name, ok, detail):
    global failures, open_items
    key = "floorplan_" + name.replace(" ", "_")
    if key in OPEN_KEYS and ok:
        print(f"FAIL  {name:<18} {detail}; passes, but signoff/pending lists {key}")
        failures += 1
    elif key in OPEN_KEYS:
        print(f"OPEN  {name:<18} {detail}; listed in signoff/pending as {key}")
        open_items += 1
    else:
        print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {detail}")
        if not ok:
            failures += 1


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def bounds(obj):
    box = obj.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_physical(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def side_of(box, outline):
    distances = {
        "west": box.xMin() - outline.xMin(),
        "east": outline.xMax() - box.xMax(),
        "south": box.yMin() - outline.yMin(),
        "north": outline.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_floorplan(block):
    core = block.getCoreArea()
    check_outline(block)
    area = 0
    for inst in block.getInsts():
        if not is_physical(inst.getMaster()):
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    utilization = area / (core.dx() * core.dy())
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% of the core at floorplan, target {100 * UTILIZATION:.0f}%")


def check_outline(block):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, {aspect:.4f}:1, target {ASPECT}:1")
    area = um(block, die.dx()) * um(block, die.dy())
    report("die area", area <= MAX_DIE_AREA_UM2, f"{area:.1f} um2, at most {MAX_DIE_AREA_UM2}")


def check_rows(block):
    lengths = [(row.getName(), um(block, bounds(row).dx())) for row in block.getRows()]
    short = [(name, length) for name, length in lengths if length < MIN_ROW_UM]
    detail = f"{len(lengths)} rows, shortest {min(length for _, length in lengths):.2f} um"
    if short:
        detail += f"; under {MIN_ROW_UM} um: " + ", ".join(f"{n} {l:.2f}" for n, l in short[:5])
    report("rows", not short, detail)


def check_macros(block):
    core = block.getCoreArea()
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    # logic cells, not fill
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
    for macro in macros:
        name = macro.getName()
        box = bounds(macro)
        keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        intruders = [c.getName() for c in cells if overlap(bounds(c), keepout)]
        report("halo", not intruders,
               f"{name}: {len(intruders)} cells within {HALO_UM} um" + (f" ({intruders[0]})" if intruders else ""))

        flush = box.yMin() == core.yMin() or box.yMax() == core.yMax()
        report("flush", flush, f"{name}: {um(block, box.yMin()):.3f} to {um(block, box.yMax()):.3f} um, "
                               f"core {um(block, core.yMin()):.3f} to {um(block, core.yMax()):.3f} um")

        # pin side against the cells that the macro's signal pins connect to
        sides = {}
        xs, ys, count = 0, 0, 0
        for iterm in macro.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = bounds(iterm)
            side = side_of(pin_box, box)
            sides[side] = sides.get(side, 0) + 1
            for other in net.getITerms():
                inst = other.getInst()
                if inst.getMaster().isBlock():
                    continue
                x, y = inst.getLocation()
                xs, ys, count = xs + x, ys + y, count + 1
        pin_side = max(sides, key=sides.get)
        centre_x, centre_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        towards = {"west": centre_x - xs / count, "east": xs / count - centre_x,
                   "south": centre_y - ys / count, "north": ys / count - centre_y}[pin_side]
        on_edge = {"west": box.xMin() == core.xMin(), "east": box.xMax() == core.xMax(),
                   "south": box.yMin() == core.yMin(), "north": box.yMax() == core.yMax()}[pin_side]
        report("orientation", towards > 0 and not on_edge,
               f"{name} {macro.getOrient()}: pins {pin_side}, logic centre "
               f"{um(block, xs / count):.1f}, {um(block, ys / count):.1f} um")


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next(side for prefix, side in SIDES if name.startswith(prefix))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
                actual = side_of(box, die)
                if actual != expected:
                    wrong.append(f"{name} {actual}")
                if box.getTechLayer().getName() not in PIN_LAYERS:
                    wrong.append(f"{name} on {box.getTechLayer().getName()}")
    report("pins", not wrong, f"layers {' '.join(sorted(layers))}" + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))

    check_pin_spacing(block)

    clock_box = block.findBTerm("clk").getBPins()[0].getBoxes()[0]
    offset = um(block, (clock_box.xMin() + clock_box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
    report("clock pin", abs(offset) <= CLOCK_OFFSET_UM, f"{offset:+.2f} um from the middle of the south edge")


def check_pin_spacing(block):
    """Every two signal pins on one layer are at least a pin pitch apart, centre to centre."""
    pitch = round(PIN_PITCH_UM * block.getDbUnitsPerMicron())
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin() + box.xMax(), box.yMin() + box.yMax(), bterm.getName()))
    close = []
    for layer, centres in sorted(layers.items()):
        # doubled coordinates, so that a centre stays whole
        centres.sort()
        for i, (x, y, name) in enumerate(centres):
            for other_x, other_y, other in centres[i + 1:]:
                if other_x - x >= 2 * pitch:
                    break
                if other != name and (other_x - x) ** 2 + (other_y - y) ** 2 < (2 * pitch) ** 2:
                    distance = ((other_x - x) ** 2 + (other_y - y) ** 2) ** 0.5 / 2
                    close.append(f"{name} and {other} on {layer} {um(block, distance):.3f} um")
    report("pin spacing", bool(layers) and not close,
           f"{sum(len(c) for c in layers.values())} pins, at least {PIN_PITCH_UM} um apart on each layer"
           + (f"; closer: {', '.join(close[:4])}" if close else ""))


def check_supply(block):
    wrong = set()
    pins = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                # DRCFILL patches are the landing pads of the via stacks
                if box.isVia() or box.getWireShapeType() == "DRCFILL":
                    continue
                if box.getTechLayer().getName() not in SUPPLY_LAYERS:
                    wrong.add(box.getTechLayer().getName())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                pins.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    report("supply layers", not wrong,
           f"wires on {' '.join(sorted(SUPPLY_LAYERS - wrong))} only" if not wrong else f"wires on {' '.join(sorted(wrong))}")
    report("supply pins", pins == {"M9"}, f"block pins on {' '.join(sorted(pins)) or 'nothing'}")

    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 7:
                high.add(layer.getName())
    report("signal layers", not high, "no signal wire above M7" if not high else f"signal wires on {' '.join(sorted(high))}")


def check_cells(block, label):
    cells, slvt = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    report("slvt", slvt <= MAX_SLVT_SHARE * cells,
           f"{label}: {slvt} of {cells} cells SLVT ({100 * slvt / cells:.1f}%), at most {100 * MAX_SLVT_SHARE:.0f}%")


def next_scan_input(net):
    """The scan inputs and scan outputs that a net reaches through buffers and inverters alone.
    Exactly one is the chain's next step."""
    found, nets, visited = [], [net], 0
    while nets and visited < MAX_CHAIN_NETS:
        net = nets.pop()
        visited += 1
        found += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
                nets += [output.getNet() for output in iterm.getInst().getITerms()
                         if output.isOutputSignal() and output.getNet() is not None]
    return found[0] if len(found) == 1 and not nets else None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    scan = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
    plain = sorted(inst.getName() for inst in flops if inst.getName() not in scan)
    report("scan flops", all(name.startswith(NON_SCAN_PREFIX) for name in plain) and len(plain) <= 2,
           f"{len(scan)} scan flops, outside scan: {', '.join(plain) if plain else 'none'}")

    lengths, problems, seen = [], [], set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        target = f"scan_out[{chain}]"
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{chain}] missing or open")
            continue
        step = next_scan_input(port.getNet())
        length = 0
        while step is not None and not isinstance(step, str) and length <= len(scan):
            flop = step.getInst()
            if flop.getName() in seen:
                problems.append(f"{flop.getName()} reached twice")
                break
            seen.add(flop.getName())
            length += 1
            step = next_scan_input(flop.findITerm("QN").getNet())
        if step != target:
            problems.append(f"chain {chain} ends at {step if isinstance(step, str) else 'an open or a branch'} after {length} flops")
        lengths.append(length)
    missing = len(scan - seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report("scan chains", not problems and balanced,
           f"{CHAINS} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_fill(block):
    """Every row site holds a cell, and most of the fill is decap."""
    dbu2 = block.getDbUnitsPerMicron() ** 2
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu2
    cells = decap = filler = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / dbu2
        cells += area
        if master.getName().startswith("DECAP"):
            decap += area
        elif master.getName().startswith("FILLER"):
            filler += area
    report("fill", abs(cells - rows) <= 1e-4 * rows,
           f"{cells:.1f} um2 of cells in {rows:.1f} um2 of rows")
    fill = decap + filler
    share = decap / fill if fill else 0.0
    report("decap", share >= MIN_DECAP_SHARE,
           f"{decap:.1f} um2 of decap in {fill:.1f} um2 of fill ({100 * share:.1f}%), at least {100 * MIN_DECAP_SHARE:.0f}%")


def check_final(path):
    db, block = load(path)
    check_outline(block)
    check_rows(block)
    check_macros(block)
    check_pins(block)
    check_supply(block)
    check_scan(block)
    check_cells(block, "final")
    check_fill(block)


def check_build(build):
    _, block = load(os.path.join(build, "floorplan.odb"))
    check_floorplan(block)

    db, block = load(os.path.join(build, "place.odb"))
    check_rows(block)
    check_macros(block)
    check_pins(block)
    check_supply(block)
    check_scan(block)
    check_cells(block, "placed")

    repaired = os.path.join(build, "repair.odb")
    if os.path.exists(repaired):
        _, block = load(repaired)
        check_scan(block)
        check_cells(block, "repaired")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--final":
        check_final(sys.argv[2])
    elif len(sys.argv) == 2:
        check_build(sys.argv[1])
    else:
        sys.exit("usage: check_floorplan.py BUILD_DIR | --final ODB")

    opened = f", {open_items} open" if open_items else ""
    print(f"{failures} checks failed{opened}" if failures else f"all checks passed{opened}")
    sys.exit(1 if failures else 0)


main()
