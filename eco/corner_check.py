# Corner spacing between newly routed wires and held wiring, for the ECO's held route.
#
# The router holds its own wires to the technology LEF's LEF58_CORNERSPACING rule, but not
# against special wiring: route C of run r18 left 286 corner-spacing markers on M2 to M4, every
# one between a held net and a routed one. route_held.py calls clashes() after each round and
# releases the held nets that it names, as it does for the router's own markers.
#
# Two shapes of different nets clash when they do not overlap in either projection and lie less
# than the layer's corner spacing apart in both x and y (a square, which holds the rule's
# distance whichever metric the rule uses), at a corner that is convex in its own net's metal,
# unless the other net's metal near that corner also runs along one of the corner's edges: the
# two nets then face each other edge to edge, which the router already checks against held
# wires (the rule's corner region excludes the edges' projections).
#
# Plain Python, without odb, so that tests/corner_check/run.sh can run it on its own cases.
import re

BUCKET = 1000   # database units, one micron on this kit


def corner_rules(lef_path):
    """{layer: spacing in microns} from each routing layer's LEF58_CORNERSPACING property.

    Every statement of the property is read; the largest SPACING of a layer is taken.
    """
    rules = {}
    layer = None
    text = open(lef_path).read()
    for match in re.finditer(r'^\s*LAYER\s+(\S+)|PROPERTY\s+LEF58_CORNERSPACING\s+"([^"]*)"', text, re.M):
        if match.group(1):
            layer = match.group(1)
            continue
        values = [float(v) for v in re.findall(r'\bSPACING\s+([0-9.]+)', match.group(2))]
        if not values or layer is None:
            raise ValueError(f'LEF58_CORNERSPACING of layer {layer} has no SPACING: {match.group(2)!r}')
        rules[layer] = max(values + [rules.get(layer, 0.0)])
    if not rules:
        raise ValueError(f'{lef_path} has no LEF58_CORNERSPACING property')
    return rules


class ShapeIndex:
    """Rectangles (x1, y1, x2, y2, net) by layer, in buckets of BUCKET database units."""

    def __init__(self):
        self.buckets = {}
        self.count = 0

    def add(self, layer, x1, y1, x2, y2, net):
        shape = (x1, y1, x2, y2, net)
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.buckets.setdefault((layer, bx, by), []).append(shape)
        self.count += 1

    def near(self, layer, x1, y1, x2, y2):
        """Each shape whose bucket the box touches, once."""
        seen = set()
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for shape in self.buckets.get((layer, bx, by), ()):
                    if id(shape) not in seen:
                        seen.add(id(shape))
                        yield shape


def convex(index, layer, net, x, y, sx, sy):
    """Whether (x, y) is a convex corner of net's metal whose outside faces (sx, sy).

    The shape that owns the corner fills the unit cell at (-sx, -sy); the corner is convex when
    none of the net's shapes fills any of the three other unit cells around it.
    """
    cells = [(x if sx > 0 else x - 1, y if sy > 0 else y - 1),
             (x if sx < 0 else x - 1, y if sy > 0 else y - 1),
             (x if sx > 0 else x - 1, y if sy < 0 else y - 1)]
    for x1, y1, x2, y2, owner in index.near(layer, x - 1, y - 1, x + 1, y + 1):
        if owner != net:
            continue
        for cx, cy in cells:
            if x1 <= cx and cx + 1 <= x2 and y1 <= cy and cy + 1 <= y2:
                return False
    return True


def along_edge(index, layer, net, x, y, sx, sy, space):
    """Whether net's metal within space of the corner (x, y), facing (sx, sy), crosses the line of
    either of the corner's edges on its outer side, so that it faces that edge."""
    for x1, y1, x2, y2, owner in index.near(layer, x - space, y - space, x + space, y + space):
        if owner != net:
            continue
        # into the corner's frame: the corner at the origin, its outside towards +x and +y
        ax1, ax2 = sorted((sx * (x1 - x), sx * (x2 - x)))
        ay1, ay2 = sorted((sy * (y1 - y), sy * (y2 - y)))
        if not (ax1 < space and ax2 > -space and ay1 < space and ay2 > -space):
            continue
        if (ax1 < 0 and ay2 > 0) or (ay1 < 0 and ax2 > 0):
            return True
    return False


def clashes(routed, held, rules, dbu):
    """(layer, routed net, held net, x, y) for each corner clash, x and y in database units.

    routed and held are ShapeIndex objects; rules maps a layer to its spacing in microns.
    """
    found = []
    seen = set()
    for (layer, _, _), shapes in routed.buckets.items():
        if layer not in rules:
            continue
        space = round(rules[layer] * dbu)
        for r in shapes:
            rx1, ry1, rx2, ry2, rnet = r
            for h in held.near(layer, rx1 - space, ry1 - space, rx2 + space, ry2 + space):
                hx1, hy1, hx2, hy2, hnet = h
                dx = max(hx1 - rx2, rx1 - hx2)
                dy = max(hy1 - ry2, ry1 - hy2)
                if dx < 0 or dy < 0 or (dx == 0 and dy == 0) or dx >= space or dy >= space:
                    continue
                key = (id(r), id(h))
                if key in seen:
                    continue
                seen.add(key)
                sx = 1 if hx1 >= rx2 else -1
                sy = 1 if hy1 >= ry2 else -1
                rx, ry = (rx2 if sx > 0 else rx1), (ry2 if sy > 0 else ry1)
                hx, hy = (hx1 if sx > 0 else hx2), (hy1 if sy > 0 else hy2)
                if (convex(routed, layer, rnet, rx, ry, sx, sy)
                        and not along_edge(held, layer, hnet, rx, ry, sx, sy, space)) or \
                        (convex(held, layer, hnet, hx, hy, -sx, -sy)
                         and not along_edge(routed, layer, rnet, hx, hy, -sx, -sy, space)):
                    found.append((layer, rnet, hnet, (rx + hx) // 2, (ry + hy) // 2))
    return found
