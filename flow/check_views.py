#!/usr/bin/env python3
"""Hold the hand-off views of kainji_eq to their LEF: check_views.py LEF [FILE...]"""

import os
import re
import sys

DESIGN = "kainji_eq"
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
# the pin pitch that the integration notes promise the SoC, centre to centre on one layer, in nm
PIN_PITCH_NM = 240
failures = 0


def report(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    if not ok:
        failures += 1


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        report(os.path.basename(path), False, error.strerror)
        return None


def lef_pins(text):
    signal, supply = {}, {}
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}", text, re.M | re.S)
    if not macro:
        return signal, supply
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supply[name] = direction
        else:
            signal[name] = direction
    return signal, supply


def lef_pin_centres(text):
    """Centres of the signal pins' shapes by layer, in nm doubled so that they stay whole."""
    layers = {}
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}", text, re.M | re.S)
    if not macro:
        return layers
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            if found := re.match(r"\s*LAYER (\S+) ;", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
                x0, y0, x1, y1 = (round(1000 * float(value)) for value in found.groups())
                layers.setdefault(layer, []).append((x0 + x1, y0 + y1, name))
            elif line.split() and line.split()[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                layers.setdefault(None, []).append((0, 0, f"{name}: unread line {line.strip()}"))
    return layers


def check_pin_spacing(layers):
    unread = [name for _, _, name in layers.pop(None, [])]
    close = []
    for layer, centres in sorted(layers.items()):
        centres.sort()
        for i, (x, y, name) in enumerate(centres):
            for other_x, other_y, other in centres[i + 1:]:
                if other_x - x >= 2 * PIN_PITCH_NM:
                    break
                if other != name and (other_x - x) ** 2 + (other_y - y) ** 2 < (2 * PIN_PITCH_NM) ** 2:
                    distance = ((other_x - x) ** 2 + (other_y - y) ** 2) ** 0.5 / 2000
                    close.append(f"{name} and {other} on {layer} {distance:.3f} um")
    count = sum(len(centres) for centres in layers.values())
    report("  pin spacing", count > 0 and not close and not unread,
           f"{count} pin shapes, at least {PIN_PITCH_NM / 1000} um apart on each layer"
           + (f"; closer: {', '.join(close[:4])}" if close else "")
           + (f"; {', '.join(unread[:2])}" if unread else ""))


# A bus states its direction once, ahead of its bits.
def liberty_pins(text):
    pins = {}
    cell = re.search(rf'^\s*cell \("?{DESIGN}"?\) {{', text, re.M)
    if not cell:
        return pins
    bus_direction = None
    last = None
    for line in text[cell.end():].splitlines():
        if re.match(r"\s*bus\(", line):
            last = None
        elif found := re.match(r'\s*pin\("?([^")]+)"?\)', line):
            last = found.group(1)
            pins[last] = bus_direction if "[" in last else None
        elif found := re.match(r"\s*direction\s*:\s*(\w+)", line):
            if last:
                pins[last] = found.group(1)
            else:
                bus_direction = found.group(1)
    return pins


def verilog_ports(text):
    ports = {}
    module = re.search(rf"^module {DESIGN} \((.*?)^endmodule", text, re.M | re.S)
    if not module:
        return ports
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", module.group(1), re.M)
    for direction, msb, lsb, name in declarations:
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def compare(pins, reference):
    differ = sorted(set(pins) ^ set(reference))
    turned = sorted(pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin])
    report("  against the LEF", pins and not differ and not turned,
           f"{len(pins)} signal pins, {len(differ)} differ in name {differ[:4]}, {len(turned)} in direction {turned[:4]}")


def main():
    lef = read(sys.argv[1]) if sys.argv[1:] and sys.argv[1].endswith(".lef") else None
    if lef is None:
        sys.exit("FAIL  the first file must be the block's LEF")
    signal, supply = lef_pins(lef)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
    report(os.path.basename(sys.argv[1]), bool(signal and size),
           f"macro {DESIGN}, {' x '.join(size.groups()) if size else 'no size'} um, "
           f"{len(signal)} signal pins, supplies {sorted(supply)}")
    check_pin_spacing(lef_pin_centres(lef))

    for path in sys.argv[2:]:
        name = os.path.basename(path)
        text = read(path)
        if text is None:
            continue
        if path.endswith(".lib"):
            pins = liberty_pins(text)
            library = re.search(r"^library \((\S+)\)", text, re.M)
            arcs = text.count("timing()")
            report(name, bool(pins) and arcs > 0,
                   f"library {library.group(1) if library else '?'}, cell {DESIGN} with {len(pins)} pins, {arcs} arcs")
            compare({pin: direction for pin, direction in pins.items() if pin not in supply}, signal)
        elif path.endswith(".v"):
            ports = verilog_ports(text)
            instances = {macro: len(re.findall(rf"^\s*{macro} ", text, re.M)) for macro in MACROS}
            report(name, bool(ports), f"module {DESIGN}, macro instances {instances}")
            report("  no supply ports", not set(supply) & set(ports), f"{sorted(set(supply) & set(ports))}")
            compare(ports, signal)
        elif path.endswith(".spef"):
            nets = text.count("*D_NET")
            report(name, f'*DESIGN "{DESIGN}"' in text and nets > 0, f"{nets} nets")
        elif path.endswith(".sdc"):
            clocks = len(re.findall(r"^create_clock ", text, re.M))
            report(name, clocks > 0, f"{clocks} clocks, {len(text.splitlines())} lines")
        else:
            report(name, False, "unknown kind of view")

    if failures:
        sys.exit(f"{failures} checks failed")


main()
