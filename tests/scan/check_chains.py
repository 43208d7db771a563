#!/usr/bin/env python3
"""Checks a scan chain file against its netlist and writes the chain lengths for the testbench."""
import argparse
import re
import sys

CHAIN_COUNT = 16
SCAN_FLOP = re.compile(r"^\s*(SDFHx[1-4]_ASAP7_75t_S?L)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PLAIN_FLOP = re.compile(r"^\s*(DFF\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PINLESS = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", re.M)
POWER_PIN = re.compile(r"\.(VDD|VSS)\s*\(\s*[^()]*\)\s*,?")
SYNCHRONIZER = re.compile(r"u_reset_sync\.stage_(first|second)(\$.*)?$")


def plain(name):
    return name.replace("\\", "").strip()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("--lengths", required=True)
parser.add_argument("--netlist-out", required=True)
args = parser.parse_args()

# chain file
chains = {}
owner = {}
with open(args.chains) as chain_file:
    for number, line in enumerate(chain_file, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{args.chains}:{number}: cannot read '{line.strip()}'")
        chain, position, name = int(fields[0]), int(fields[1]), plain(fields[2])
        if name in owner:
            fail(f"{name} is on chain {owner[name][0]} and chain {chain}")
        owner[name] = (chain, position)
        chains.setdefault(chain, {})[position] = name

if sorted(chains) != list(range(CHAIN_COUNT)):
    fail(f"chains {sorted(chains)} in {args.chains}, expected 0 to {CHAIN_COUNT - 1}")
for chain, positions in sorted(chains.items()):
    if sorted(positions) != list(range(len(positions))):
        fail(f"chain {chain} positions are not 0 to {len(positions) - 1}")

# netlist flops
with open(args.netlist) as netlist_file:
    text = netlist_file.read()
scan_names = [plain(name) for _, name in SCAN_FLOP.findall(text)]
scan_flops = set(scan_names)
plain_flops = sorted(plain(name) for _, name in PLAIN_FLOP.findall(text))
print(f"netlist: {len(scan_names)} scan flops, other flops: {', '.join(plain_flops) or 'none'}")
print(f"chain file: {len(owner)} rows")

stages = sorted(SYNCHRONIZER.match(name).group(1) for name in plain_flops if SYNCHRONIZER.match(name))
if len(plain_flops) != 2 or stages != ["first", "second"]:
    fail("the flops outside scan should be exactly the two reset synchronizer stages")
if len(scan_names) != len(owner):
    fail(f"{len(scan_names)} SDFH instances in the netlist, {len(owner)} rows in the chain file")
missing = sorted(set(owner) - scan_flops)
if missing:
    fail(f"{len(missing)} chain file instances are no SDFH of the netlist, first {missing[0]}")

# Tap and filler cells have no Liberty model and no pins, so they are dropped.
text, pinless = PINLESS.subn("", text)
if pinless:
    print(f"netlist: {pinless} cells without pins removed")

# The cell models carry no supply pins, so a netlist written with them is simulated without.
if POWER_PIN.search(text):
    text = re.sub(r",(\s*\))", r"\1", POWER_PIN.sub("", text))
    print("netlist: supply pins removed")
with open(args.netlist_out, "w") as netlist_file:
    netlist_file.write(text)

# lengths for the testbench
with open(args.lengths, "w") as lengths_file:
    for chain in range(CHAIN_COUNT):
        lengths_file.write(f"{len(chains[chain]):x}\n")
lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
print(f"chain lengths: {min(lengths)} to {max(lengths)}")
