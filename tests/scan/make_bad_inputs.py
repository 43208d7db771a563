#!/usr/bin/env python3
"""Writes a broken chain file and a broken netlist, each of which the scan shift run must reject."""
import os
import re
import sys

netlist_path, chains_path, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)

rows = [line.split() for line in open(chains_path) if line.strip() and not line.startswith("#")]
names = {(int(chain), int(position)): name for chain, position, name in rows}

# chain file: the last flop of chain 3 is listed at the end of chain 4
last_of_3 = max(position for chain, position in names if chain == 3)
length_of_4 = sum(1 for chain, _ in names if chain == 4)
with open(os.path.join(out, "chains.txt"), "w") as chains_file:
    for chain, position, name in rows:
        if (int(chain), int(position)) == (3, last_of_3):
            chain, position = "4", str(length_of_4)
        chains_file.write(f"{chain} {position} {name}\n")

# netlist: the flop at position 10 of chain 5 takes its SI from the net of position 9,
# so that position 9 drops out of the chain
text = open(netlist_path).read()


def instance(name):
    match = re.search(r"(?<![\w$.\[\]])\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{name} not found in {netlist_path}")
    return match


skipped = instance(names[(5, 9)])
target = instance(names[(5, 10)])
source_net = re.search(r"\.SI\(([^)]*)\)", skipped.group(1)).group(1)
rewired = re.sub(r"\.SI\([^)]*\)", f".SI({source_net})", target.group(0))
with open(os.path.join(out, "netlist.v"), "w") as netlist_file:
    netlist_file.write(text[:target.start()] + rewired + text[target.end():])
print(f"{names[(5, 10)]}: SI now {source_net.strip()}")
