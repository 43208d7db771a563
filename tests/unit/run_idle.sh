#!/bin/sh
# Builds and runs the burst_ctrl idle-time bench; the first argument is the output folder
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -j 2 --top-module burst_ctrl_idle_tb \
  -Mdir "$out/idle" -o idle_tb \
  "$root/tests/unit/burst_ctrl_idle_tb.sv" \
  "$root/rtl/burst_ctrl.sv" \
  "$root/rtl/ann_queue.sv" \
  "$root/rtl/tap_store_ram.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root"/rtl/models/*.sv

status=0
"$out/idle/idle_tb" > "$out/idle.log" || status=$?
cat "$out/idle.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out/idle.log"; then
  exit 1
fi
