#!/bin/sh
# Self-test of the pin spacing check of flow/check_views.py on the hand-written LEFs in
# tests/cases/pin_spacing: good.lef must pass, and bad.lef must fail on clk and scan_en.
set -u
out=${1:?usage: run.sh OUT}
python=${PYTHON:-python3}
cases=tests/cases/pin_spacing
rm -rf "$out"
mkdir -p "$out"
status=0

if $python flow/check_views.py $cases/good.lef > "$out/good.log" 2>&1 \
    && grep -q "^PASS    pin spacing" "$out/good.log"; then
  echo "PASS  pin_spacing good: $(grep 'pin spacing' "$out/good.log")"
else
  echo "FAIL  pin_spacing good"; cat "$out/good.log"; status=1
fi

if $python flow/check_views.py $cases/bad.lef > "$out/bad.log" 2>&1; then
  echo "FAIL  pin_spacing bad: the check passed"; cat "$out/bad.log"; status=1
elif grep -q "^FAIL    pin spacing .*closer: clk and scan_en on M5 0.092 um$" "$out/bad.log"; then
  echo "PASS  pin_spacing bad: $(grep 'pin spacing' "$out/bad.log")"
else
  echo "FAIL  pin_spacing bad: it failed, but not on clk and scan_en"; cat "$out/bad.log"; status=1
fi
exit $status
