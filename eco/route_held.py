# Detailed route of the functional ECO with the unchanged wiring held (run by openroad -python).
#
# eco_guided.odb has wires on the nets that the edit left alone and global-route guides on the
# nets that it changed. On a reloaded routed block the router stops with DRT-1231 at pins whose
# nets nobody touched (runs r11 to r13, and r17's first two attempts), and routing every net again
# from its guides rewires some 40,000 nets. Here the changed nets are routed in a scratch database
# in which every other signal net is special wiring, so the router cannot move it:
#   1. Nets that lost their wires only because a cell on them changed flavour (L to SL: the same
#      pins, only the implant differs) get the release's wiring back from its final.odb.
#   2. The block is written as DEF and read into a scratch database with the kit's LEFs, where
#      every wired signal net becomes a special net whose shapes are special wires, and the
#      changed nets get their guides from eco_guided.odb. In round 1, held nets with metal
#      within a pitch of a new cell's metal are routed too (clashing_nets).
#   3. The router routes the changed nets with the route stage's settings.
#   4. The wiring of every routed net is copied into the target, which is written as
#      held/roundN.odb.
#   5. A net that the router's markers name (mostly a held M2 wire over a new cell's pin), or a
#      held net whose metal breaks the corner-spacing rule against a routed wire (a rule that the
#      router does not hold against special wiring: eco/corner_check.py), is routed again in the
#      next round, together with the routed net of that clash, so that the router sees both as
#      its own wires: the round ends with exit code 3, the make target runs the next round, and
#      there only these nets lose their wiring and get guides along their present route, while
#      every other net, those routed in earlier rounds too, is held. When no marker or corner
#      names a net, or after the last round, the round's database becomes eco_routed.odb.
#
# Run r19 first ran every round from eco_guided.odb with all released nets routed again: each
# round's new wires made as many corner clashes with other held nets as the round before
# (882 in round 1, 660 in round 2), so that scheme did not converge; routing only the nets named
# by the previous round shrinks the set from round to round. With only the held net of a clash
# routed again, more than half of round 4's nets had been routed in round 2 and clashed with
# wires of round 3, which the router could not see: a clash's two nets now go together.
import bisect
import os
import re
import shutil
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import corner_check  # noqa: E402

build_dir = os.environ['BUILD_DIR']
release_dir = os.environ['RELEASE_DIR']
report_dir = os.path.join(build_dir, 'reports')
work = os.path.join(build_dir, 'held')
threads = int(os.environ['THREADS'])
round_number = int(os.environ['ECO_ROUTE_ROUND'])
last_round = int(os.environ['ECO_ROUTE_ROUNDS'])
# held nets released in any round so far (their wiring is new), and this round's nets to route again
released_file = os.path.join(report_dir, 'eco_released_nets.txt')
changed_file = os.path.join(report_dir, 'eco_changed_nets.txt')
restored_file = os.path.join(report_dir, 'eco_restored_nets.txt')


def reroute_file(number):
    return os.path.join(report_dir, f'eco_reroute_round{number}.txt')


def round_db(number):
    return os.path.join(work, f'round{number}.odb')


released = set()
reroute = set()
if round_number > 1:
    released = set(open(released_file).read().split())
    reroute = set(open(reroute_file(round_number)).read().split())
platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
os.makedirs(work, exist_ok=True)
start = time.time()


def say(text):
    print(f'eco route: round {round_number}: {text} ({time.time() - start:.0f} s)', flush=True)


def signal(net):
    return not net.isSpecial() and net.getSigType() not in ('POWER', 'GROUND')


def flavourless(master):
    return re.sub(r'_ASAP7_75t_(L|SL)$', '', master.getName())


def raw_rects(wire):
    """The deltas of the wire's RECT patches, in order.

    The Python binding's dbWireDecoder.getRect() cannot return its four deltas, so they are read
    from the wire's own stream: each RECT opcode (14 in the low five bits) holds deltaX1, and the
    three OPERAND entries (11) after it hold deltaY1, deltaX2 and deltaY2.
    """
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1f == 14:
            if any(wire.getOpcode(index + k) & 0x1f != 11 for k in (1, 2, 3)):
                raise RuntimeError(f'RECT on net {wire.getNet().getName()} without its three operands')
            rects.append([wire.getData(index + k) for k in range(4)])
    return rects


def patches(wire):
    """The RECT patches of a wire as (layer, box): dbWirePathItr leaves them out.

    A patch lies at the last point of its path, on the path's layer at that point.
    """
    deltas = raw_rects(wire)
    deltas.reverse()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    D = odb.dbWireDecoder
    points = {}
    layer = None
    x = y = None
    found = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            layer = decoder.getLayer()
        elif op == D.JUNCTION:
            x, y, _ = points[decoder.getJunctionValue()]
            layer = decoder.getLayer()
        elif op in (D.POINT, D.POINT_EXT):
            x, y = decoder.getPoint() if op == D.POINT else decoder.getPoint_ext()[:2]
            points[decoder.getJunctionId()] = (x, y, layer)
        elif op in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            points[decoder.getJunctionId()] = (x, y, layer)
        elif op == D.RECT:
            dx1, dy1, dx2, dy2 = deltas.pop()
            found.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
    if deltas:
        raise RuntimeError(f'net {wire.getNet().getName()}: {len(deltas)} RECTs were not decoded')
    return found


def copy_wire(src_net, dst_block):
    """The wire of src_net, rebuilt on the net of the same name in dst_block."""
    dst_tech = dst_block.getDb().getTech()
    dst_net = dst_block.findNet(src_net.getName())
    if dst_net is None or dst_net.getWire() is not None:
        raise RuntimeError(f'net {src_net.getName()} missing or already wired in the target')
    src_wire = src_net.getWire()
    rects = raw_rects(src_wire)
    rects.reverse()
    decoder = odb.dbWireDecoder()
    decoder.begin(src_wire)
    wire = odb.dbWire.create(dst_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    D = odb.dbWireDecoder
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION):
            # a path on a non-default rule (the clock nets) carries a RULE right after it
            start = (dst_tech.findLayer(decoder.getLayer().getName()) if op == D.PATH
                     else junctions[decoder.getJunctionValue()])
            wire_type = decoder.getWireType()
            if decoder.peek() == D.RULE:
                decoder.next()
                rule = decoder.getRule()
                name = rule.getNonDefaultRule().getName()
                ndr = dst_block.findNonDefaultRule(name) or dst_tech.findNonDefaultRule(name)
                dst_rule = ndr.getLayerRule(dst_tech.findLayer(rule.getLayer().getName())) if ndr else None
                if dst_rule is None:
                    raise RuntimeError(f'rule {name} of net {src_net.getName()} missing in the target')
                encoder.newPath(start, wire_type, dst_rule)
            else:
                encoder.newPath(start, wire_type)
        elif op == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == D.TECH_VIA:
            via = dst_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise RuntimeError(f'tech via {decoder.getTechVia().getName()} missing in the target')
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == D.VIA:
            via = dst_block.findVia(decoder.getVia().getName())
            if via is None:
                raise RuntimeError(f'block via {decoder.getVia().getName()} missing in the target')
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == D.RECT:
            encoder.addRect(*rects.pop())
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            inst = dst_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == D.BTERM:
            encoder.addBTerm(dst_block.findBTerm(decoder.getBTerm().getName()))
        else:
            # SHORT, VWIRE and RULE do not occur in the router's output; refuse rather than guess
            raise RuntimeError(f'wire opcode {op} on net {src_net.getName()} is not copied')
    encoder.end()
    if rects:
        raise RuntimeError(f'net {src_net.getName()}: {len(rects)} RECTs in the stream were not decoded')
    # the copy has the same opcodes, and the same coordinates (X, Y, OPERAND and RECT entries)
    if wire.length() != src_wire.length() or any(
            wire.getOpcode(i) != src_wire.getOpcode(i)
            or (src_wire.getOpcode(i) & 0x1f in (4, 5, 11, 14) and wire.getData(i) != src_wire.getData(i))
            for i in range(src_wire.length())):
        raise RuntimeError(f'net {src_net.getName()}: the copied wire differs from its source')


# 1. the target (the placement stage's database in round 1, the last round's after it), and in
#    round 1 the release's wiring of nets whose cells only changed flavour
target_db = odb.dbDatabase.create()
odb.read_db(target_db, os.path.join(build_dir, 'eco_guided.odb') if round_number == 1
            else round_db(round_number - 1))
target = target_db.getChip().getBlock()
release_db = odb.dbDatabase.create()
odb.read_db(release_db, os.path.join(release_dir, 'final.odb'))
release = release_db.getChip().getBlock()
touched = set(open(os.path.join(report_dir, 'eco_touched_nets.txt')).read().split())


def same_pins(net, old):
    """The same pins on cells at the same place, with masters that differ in flavour at most."""
    pins = sorted((i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms())
    old_pins = sorted((i.getInst().getName(), i.getMTerm().getName()) for i in old.getITerms())
    if pins != old_pins or sorted(b.getName() for b in net.getBTerms()) != sorted(b.getName() for b in old.getBTerms()):
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        old_inst = release.findInst(inst.getName())
        if (inst.getLocation() != old_inst.getLocation() or inst.getOrient() != old_inst.getOrient()
                or flavourless(inst.getMaster()) != flavourless(old_inst.getMaster())):
            return False
    return True


restored = []
open_nets = []
if round_number == 1:
    for net in target.getNets():
        if not signal(net) or net.getWire() is not None:
            continue
        old = release.findNet(net.getName())
        name = net.getName().replace('\\', '')
        if name not in touched and old is not None and old.getWire() is not None and same_pins(net, old):
            copy_wire(old, target)
            restored.append(net.getName())
        elif len(list(net.getGuides())):
            open_nets.append(net.getName())
    say(f'{len(restored)} nets given back the release wiring (their cells changed flavour only)')
    with open(restored_file, 'w') as file:
        file.write(''.join(f'{name}\n' for name in sorted(restored)))
    with open(changed_file, 'w') as file:
        file.write(''.join(f'{name}\n' for name in sorted(open_nets)))
else:
    restored = open(restored_file).read().split()
    unwired = [net.getName() for net in target.getNets() if signal(net) and net.getWire() is None
               and len(list(net.getGuides()))]
    if unwired:
        raise RuntimeError(f'{len(unwired)} nets of round {round_number - 1} have no wiring, such as {unwired[:5]}')
changed = set(open(changed_file).read().split())
missing = [name for name in reroute if target.findNet(name) is None or target.findNet(name).getWire() is None]
if missing:
    raise RuntimeError(f'nets to route again without wiring in the target: {missing[:5]}')
say(f'{len(open_nets)} changed nets and {len(reroute)} nets of earlier rounds to route')
def_path = os.path.join(work, 'guided.def')
odb.write_def(target, def_path)

# 2. the scratch database, with the held nets as special wiring
tech = Tech()
tech.readLef(os.path.join(platform, 'lef', 'asap7_tech_1x_201209.lef'))
for lef in ('asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
            'fakeregfile_128x64.lef', 'fakeram_256x64.lef'):
    tech.readLef(os.path.join(platform, 'lef', lef))
design = Design(tech)
design.readDef(def_path)
scratch = design.getBlock()
scratch_tech = design.getDb().getTech()

grid = scratch.getGCellGrid()
grid_x = sorted(grid.getGridX())
grid_y = sorted(grid.getGridY())
die = scratch.getDieArea()


def gcell_box(x1, y1, x2, y2):
    """The box grown to the global-route cells that it touches."""
    lx = grid_x[max(bisect.bisect_right(grid_x, min(x1, x2)) - 1, 0)]
    ly = grid_y[max(bisect.bisect_right(grid_y, min(y1, y2)) - 1, 0)]
    ux_index = bisect.bisect_right(grid_x, max(x1, x2))
    uy_index = bisect.bisect_right(grid_y, max(y1, y2))
    ux = grid_x[ux_index] if ux_index < len(grid_x) else die.xMax()
    uy = grid_y[uy_index] if uy_index < len(grid_y) else die.yMax()
    return odb.Rect(lx, ly, ux, uy)




def held_shapes(net):
    """(layer, box) of every shape of a net's wire: segments, the layer boxes of vias, patches."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    found.append((box.getTechLayer(), box.xMin() + x, box.yMin() + y,
                                  box.xMax() + x, box.yMax() + y))
            else:
                found.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found + patches(net.getWire())


def clashing_nets(block):
    """Held nets with metal on or within a pitch of the metal of a cell that the release lacks.

    New cells stand where fill stood, and some masters have pins on M2 (the scan flop's D, SI
    and SE). A released wire across such a cell is a short between two fixed objects, which the
    router neither reports nor mends (the first routes of run r18 left 56 shorts that LVS found).
    Cells whose master changed in more than flavour, or that moved, count as new.
    """
    bucket = 1000
    index = {}
    new_cells = 0
    for inst in block.getInsts():
        old = release.findInst(inst.getName())
        if old is not None and old.getLocation() == inst.getLocation() \
                and old.getOrient() == inst.getOrient() \
                and flavourless(old.getMaster()) == flavourless(inst.getMaster()):
            continue
        master = inst.getMaster()
        if master.getType() in ('CORE_SPACER', 'CORE_WELLTAP') or master.getName().startswith(('FILLER', 'DECAP')):
            continue
        new_cells += 1
        transform = inst.getTransform()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            if mterm.getSigType() in ('POWER', 'GROUND'):
                continue
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getType() not in ('ROUTING', 'CUT'):
                continue
            # the binding applies a transform to points only
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.getX() for corner in corners)
            ys = sorted(corner.getY() for corner in corners)
            margin = layer.getPitch() if layer.getType() == 'ROUTING' else layer.getSpacing()
            grown = (xs[0] - margin, ys[0] - margin, xs[1] + margin, ys[1] + margin)
            for bx in range(grown[0] // bucket, grown[2] // bucket + 1):
                for by in range(grown[1] // bucket, grown[3] // bucket + 1):
                    index.setdefault((layer.getName(), bx, by), []).append(grown)
    clashing = set()
    for net in block.getNets():
        if not signal(net) or net.getWire() is None or net.getName() in released:
            continue
        for layer, x1, y1, x2, y2 in held_shapes(net):
            hit = False
            for bx in range(x1 // bucket, x2 // bucket + 1):
                for by in range(y1 // bucket, y2 // bucket + 1):
                    for gx1, gy1, gx2, gy2 in index.get((layer.getName(), bx, by), ()):
                        if x1 < gx2 and gx1 < x2 and y1 < gy2 and gy1 < y2:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                clashing.add(net.getName())
                break
    return clashing, new_cells


if round_number == 1:
    clashing, new_cells = clashing_nets(scratch)
    say(f'{len(clashing)} held nets have metal within a pitch of the metal of {new_cells} new or changed '
        f'cells, and are released')
    with open(os.path.join(report_dir, 'eco_clashing_nets.txt'), 'w') as file:
        file.write(''.join(f'{name}\n' for name in sorted(clashing)))
    reroute = clashing
# the nets of this round that have wiring now and lose it: guides along their present route
released |= reroute - changed
if os.environ.get('ECO_ROUTE_PROBE'):
    # a dry run that stops before the router, for reading the counts above
    sys.exit(0)

held = shapes = patch_count = 0
released_guides = 0
tech_lef = os.path.join(platform, 'lef', 'asap7_tech_1x_201209.lef')
corner_rules = corner_check.corner_rules(tech_lef)
held_index = corner_check.ShapeIndex()


def hold_shape(layer, x1, y1, x2, y2, name):
    if layer.getType() == 'ROUTING' and layer.getName() in corner_rules:
        held_index.add(layer.getName(), x1, y1, x2, y2, name)
        if layer.getName() in KEEPOUT_LAYERS:
            line_shapes.append((layer, x1, y1, x2, y2))


# The router does not hold its wires to the corner rule against held wiring, and most clashes
# are line ends on neighbouring tracks that stop a few nm apart. Each held line end on these
# layers gets a keep-out in the scratch database only: a special box of the held net, 1 nm wider
# than the wire on each side, reaching the layer's corner spacing beyond the end, which the
# router keeps its ordinary spacing from. It also bars a wire on the next track from passing the
# end, which the rule would allow. The copy back takes only the routed nets' wiring, so the
# boxes never reach the block. M2 has none: there the box would also push a wire on the same
# track 7 nm further off than the end-to-end rule does, next to the cells' pin access.
# The keep-outs start late, at the rounds of run r19 (M3 from round 9, M4 from round 11), where
# only a few nets are left: with them from round 1 the router's first two rounds ended with
# more markers (275 and 44, against 204 and 11) and took all their passes, and the route did not
# shrink faster. ECO_KEEPOUT_FROM (such as "M3:9,M4:11") sets other rounds.
KEEPOUT_FROM = dict((layer, int(first)) for layer, first in
                    (item.split(':') for item in os.environ.get('ECO_KEEPOUT_FROM', 'M3:9,M4:11').split(',')))
KEEPOUT_LAYERS = tuple(layer for layer, first in sorted(KEEPOUT_FROM.items()) if round_number >= first)
line_shapes = []
keepouts = 0


def line_end_keepouts(swire):
    """Keep-out boxes at the line ends of the held net's vertical shapes in line_shapes."""
    global keepouts
    rects = [(layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in line_shapes]
    for layer, x1, y1, x2, y2 in line_shapes:
        name = layer.getName()
        reach = round(corner_rules[name] * scratch.getDbUnitsPerMicron())
        vertical = layer.getDirection() == 'VERTICAL'
        # along the layer's direction a is the coordinate of the ends, b the one across
        a1, a2, b1, b2 = (y1, y2, x1, x2) if vertical else (x1, x2, y1, y2)
        for end, beyond in ((a2, 1), (a1, -1)):
            # the unit cells just beyond both corners of the end are outside the net's metal
            outer = end if beyond > 0 else end - 1
            cells = [(b, outer) for b in (b1, b2 - 1)]
            if not vertical:
                cells = [(outer, b) for b in (b1, b2 - 1)]
            if any(rname == name and rx1 <= cx and cx + 1 <= rx2 and ry1 <= cy and cy + 1 <= ry2
                   for rname, rx1, ry1, rx2, ry2 in rects for cx, cy in cells):
                continue
            lo, hi = min(end, end + beyond * reach), max(end, end + beyond * reach)
            if vertical:
                odb.dbSBox.create(swire, layer, b1 - 1, lo, b2 + 1, hi, 'NONE')
            else:
                odb.dbSBox.create(swire, layer, lo, b1 - 1, hi, b2 + 1, 'NONE')
            keepouts += 1


for net in scratch.getNets():
    if not signal(net) or net.getWire() is None:
        continue
    wire = net.getWire()
    release_net = net.getName() in reroute
    line_shapes = []
    if not release_net:
        swire = odb.dbSWire.create(net, 'ROUTED')
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    boxes = set()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                if release_net:
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        box = gcell_box(x, y, x, y)
                        boxes.add((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                else:
                    odb.dbSBox.create(swire, via, x, y, 'NONE')
                    for box in via.getBoxes():
                        hold_shape(box.getTechLayer(), box.xMin() + x, box.yMin() + y,
                                   box.xMax() + x, box.yMax() + y, net.getName())
            elif release_net:
                box = gcell_box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                boxes.add((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), 'NONE')
                hold_shape(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                           net.getName())
            shapes += 1
    for layer, x1, y1, x2, y2 in patches(wire):
        if release_net:
            box = gcell_box(x1, y1, x2, y2)
            boxes.add((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        else:
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, 'NONE')
            hold_shape(layer, x1, y1, x2, y2, net.getName())
        patch_count += 1
    if not release_net:
        line_end_keepouts(swire)
    odb.dbWire.destroy(wire)
    if release_net:
        # guides along the old route, one global-route cell wide
        for layer_name, x1, y1, x2, y2 in sorted(boxes):
            layer = scratch_tech.findLayer(layer_name)
            odb.dbGuide.create(net, layer, layer, odb.Rect(x1, y1, x2, y2), False)
            released_guides += 1
        continue
    net.setSpecial()
    held += 1
say(f'{len(reroute)} nets unwired, with {released_guides} guides along their present routes')
say(f'{held} nets held as special wiring, {shapes} shapes and {patch_count} patches, '
    f'{keepouts} line-end keep-outs on {", ".join(KEEPOUT_LAYERS) or "no layer"}')

guides = 0
for name in open_nets:
    net = scratch.findNet(name)
    if net is None or net.isSpecial():
        raise RuntimeError(f'net {name} to route is missing or held in the scratch database')
    for guide in target.findNet(name).getGuides():
        via_layer = guide.getViaLayer()
        odb.dbGuide.create(net, scratch_tech.findLayer(guide.getLayer().getName()),
                           scratch_tech.findLayer(via_layer.getName()) if via_layer else None,
                           guide.getBox(), guide.isCongested())
        guides += 1
say(f'{guides} guides copied')

# 3. detailed route, with the route stage's settings
design.evalTclString(f'set_thread_count {threads}')
design.evalTclString('set_routing_layers -signal M2-M7 -clock M4-M7')
drc_file = os.path.join(report_dir, f'eco_drc_round{round_number}.rpt')
design.evalTclString(f'detailed_route -output_drc {drc_file} -drc_report_iter_step 1 '
                     '-droute_end_iter 10 -verbose 1')
say('detailed route done')

# 4. markers: the signal nets that they name are routed again in the next round
markers = re.findall(r'violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n', open(drc_file).read())
routed_names = set(open_nets) | reroute
named = set()
for kind, sources in markers:
    for source in sources.split():
        if source.startswith('net:'):
            net = scratch.findNet(source[4:])
            if net is None:
                raise RuntimeError(f'marker source {source} is not a net of the scratch database')
            # a marker on a supply net stays for the router's later passes
            if net.getSigType() not in ('POWER', 'GROUND'):
                named.add(net.getName())
say(f'{len(markers)} markers, {len(named - routed_names)} held and {len(named & routed_names)} routed '
    f'signal nets named in them')

# 4b. corner spacing between the routed wires and the held ones
routed_index = corner_check.ShapeIndex()
for name in sorted(routed_names):
    net = scratch.findNet(name)
    if net.getWire() is None:
        continue
    for layer, x1, y1, x2, y2 in held_shapes(net):
        if layer.getType() == 'ROUTING' and layer.getName() in corner_rules:
            routed_index.add(layer.getName(), x1, y1, x2, y2, name)
# sorted, so that the report reads the same in every run
corners = sorted(corner_check.clashes(routed_index, held_index, corner_rules, scratch.getDbUnitsPerMicron()))
cornered = set(held_net for _, _, held_net, _, _ in corners) - routed_names
with open(os.path.join(report_dir, f'eco_corners_round{round_number}.txt'), 'w') as file:
    unit = scratch.getDbUnitsPerMicron()
    file.write(''.join(f'{layer} {routed_net} {held_net} {x / unit:.3f} {y / unit:.3f}\n'
                       for layer, routed_net, held_net, x, y in corners))
say(f'{len(corners)} corner clashes between {routed_index.count} routed and {held_index.count} held '
    f'shapes, {len(cornered)} held nets in them ({len(cornered - named)} not named by markers)')
cornering = set(routed_net for _, routed_net, _, _, _ in corners)
next_round = named | cornered | cornering

# 5. the new wiring into the target
unrouted = []
for name in sorted(routed_names):
    net = scratch.findNet(name)
    if net.getWire() is None:
        unrouted.append(name)
        continue
    old_wire = target.findNet(name).getWire()
    if old_wire is not None:
        odb.dbWire.destroy(old_wire)
    copy_wire(net, target)
if unrouted:
    raise RuntimeError(f'{len(unrouted)} nets left without wires, such as {unrouted[:5]}')
odb.write_db(target_db, round_db(round_number))
with open(released_file, 'w') as file:
    file.write(''.join(f'{name}\n' for name in sorted(released)))
say(f'{len(routed_names)} nets routed in this round, copied into {round_db(round_number)}')
if next_round:
    # written in the last round too, so that more rounds can be resumed from it
    with open(reroute_file(round_number + 1), 'w') as file:
        file.write(''.join(f'{name}\n' for name in sorted(next_round)))
    say(f'{len(next_round)} nets to route again in round {round_number + 1}')
    if round_number < last_round:
        sys.exit(3)
    say(f'round {round_number} is the last (ECO_ROUTE_ROUNDS): the markers and corner clashes stay')

new_wiring = changed | released
shutil.copyfile(round_db(round_number), os.path.join(build_dir, 'eco_routed.odb'))
with open(os.path.join(report_dir, 'eco_routed_nets.txt'), 'w') as file:
    file.write(''.join(f'{name}\n' for name in sorted(new_wiring)))
say(f'{len(new_wiring)} nets with new wiring in eco_routed.odb ({len(changed)} changed, '
    f'{len(released)} held nets released), {len(restored)} with the release wiring, {held} held in '
    f'the last round, {len(markers)} markers and {len(corners)} corner clashes left')
