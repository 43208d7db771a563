#!/bin/sh
# Self-test of eco/corner_check.py on the hand-written shapes in tests/cases/corner_check, with
# the corner-spacing rules read from the kit's technology LEF: clean.txt must name no held net,
# bad.txt exactly the three that break the rule.
set -u
out=${1:?usage: run.sh OUT}
lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
[ -f "$lef" ] || { echo "FAIL: $lef is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
status=0
for name in clean bad; do
  if python3 tests/corner_check/run_case.py --lef "$lef" --case tests/cases/corner_check/$name.txt \
      > "$out/$name.log" 2>&1; then
    echo "PASS  corner_check $name: $(tail -1 "$out/$name.log")"
  else
    echo "FAIL  corner_check $name"; cat "$out/$name.log"; status=1
  fi
done
exit $status
