"""Runs eco/corner_check.py on one case of tests/cases/corner_check and compares the held nets
that it names with the case's expect line. Exit 0 when they are the same."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'eco'))
import corner_check  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument('--lef', required=True)
parser.add_argument('--case', required=True)
args = parser.parse_args()

rules = corner_check.corner_rules(args.lef)
routed = corner_check.ShapeIndex()
held = corner_check.ShapeIndex()
expect = None
for number, line in enumerate(open(args.case), 1):
    words = line.split()
    if not words or words[0].startswith('#'):
        continue
    if words[0] == 'expect':
        expect = set(words[1:])
    elif words[0] in ('held', 'routed') and len(words) == 7:
        index = held if words[0] == 'held' else routed
        index.add(words[1], *[int(value) for value in words[2:6]], words[6])
    else:
        sys.exit(f'{args.case}:{number}: unread line: {line.strip()}')
if expect is None:
    sys.exit(f'{args.case}: no expect line')
found = corner_check.clashes(routed, held, rules, 1000)
for layer, routed_net, held_net, x, y in found:
    print(f'clash {layer} {routed_net} {held_net} at {x} {y}')
named = set(held_net for _, _, held_net, _, _ in found)
print(f'held nets named: {sorted(named)}, expected: {sorted(expect)}')
sys.exit(0 if named == expect else 1)
