#!/usr/bin/env python3
"""Clock-gated flop share and SLVT share of a kainji_eq database."""

import argparse
import os
import sys
from collections import Counter

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-threads", "2", "-python", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])

CLOCK_BUFFERS = ("BUF", "INV", "CKINV", "HB")
FLOPS = ("DFF", "SDF")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def clock_source(net, cache):
    """Walk back from a clock net through buffers and inverters to the cell or port that drives it."""
    seen = []
    while net is not None and net.getId() not in cache:
        seen.append(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            source = "port " + net.getBTerms()[0].getName() if net.getBTerms() else f"{len(drivers)} drivers"
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        inputs = [iterm for iterm in inst.getITerms()
                  if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]
        if master.startswith(CLOCK_BUFFERS) and len(inputs) == 1 and len(seen) < 200:
            net = inputs[0].getNet()
            continue
        source = "gate" if master.startswith("ICG") else master
        break
    else:
        source = cache[net.getId()] if net is not None else "unconnected"
    for net_id in seen:
        cache[net_id] = source
    return source


def prefix(name, depth=2):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--min-gated", type=float, default=0.85)
    parser.add_argument("--max-slvt", type=float, default=0.32)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if not os.path.isfile(args.odb) or odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"FAIL  cannot read {args.odb}")
    block = db.getChip().getBlock()
    failures = 0

    # clock gating
    cache = {}
    flops = 0
    ungated = Counter()
    sources = Counter()
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(FLOPS):
            continue
        flops += 1
        clock = inst.findITerm("CLK")
        source = clock_source(clock.getNet() if clock else None, cache)
        if source != "gate":
            ungated[prefix(inst.getName())] += 1
            sources[source] += 1
    if flops == 0:
        sys.exit(f"FAIL  no flops in {args.odb}")
    gated = flops - sum(ungated.values())
    ok = gated >= args.min_gated * flops
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  gated flops   {gated} of {flops} ({100 * gated / flops:.2f}%), "
          f"at least {100 * args.min_gated:g}%")
    if ungated:
        print("      ungated flops by source: " + ", ".join(f"{s} {n}" for s, n in sources.most_common()))
        for group, count in ungated.most_common():
            print(f"      {count:7d}  {group}")

    # threshold voltage
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        cells += 1
        slvt += master.getName().endswith("_ASAP7_75t_SL")
    ok = cells > 0 and slvt <= args.max_slvt * cells
    failures += not ok
    share = 100 * slvt / cells if cells else 0
    print(f"{'PASS' if ok else 'FAIL'}  slvt cells    {slvt} of {cells} ({share:.2f}%), "
          f"at most {100 * args.max_slvt:g}%")

    print(f"{failures} checks failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)


main()
