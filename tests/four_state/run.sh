#!/bin/sh
# Four-state reset run of the RTL under Icarus: run.sh <output folder> [iverilog options] [-- plusargs]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
shift
mkdir -p "$out"

options=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  options="$options $1"
  shift
done
[ "$1" = "--" ] && shift

cd "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus warns once per constant part-select in always_comb that the whole vector is in the
# sensitivity list. That costs speed only, so those lines are kept out of the console.
iverilog -g2012 $options -s four_state_tb -o "$out/four_state.vvp" \
  tests/four_state/four_state_tb.sv $files rtl/models/*.sv > "$out/build.log" 2>&1 \
  || { grep -v 'constant selects in always_' "$out/build.log" | tail -20; exit 1; }
grep -v 'constant selects in always_' "$out/build.log" || true

status=0
vvp -n "$out/four_state.vvp" "$@" > "$out/four_state.log" 2>&1 || status=$?
cat "$out/four_state.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out/four_state.log"; then
  exit 1
fi
