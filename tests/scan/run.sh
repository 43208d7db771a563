#!/bin/sh
# Scan shift simulation of a stitched netlist: run.sh <netlist> <chain file> <output folder>
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
chains=$2
out=$3
simulator=${SIMULATOR:-verilator}
threads=${THREADS:-4}
mkdir -p "$out"

for input in "$netlist" "$chains"; do
  [ -f "$input" ] || { echo "FAIL: no file $input"; exit 1; }
done

python3 "$root/tests/scan/check_chains.py" "$netlist" "$chains" \
  --lengths "$out/chain_lengths.hex" --netlist-out "$out/netlist.v"

# standard cell models from the TT Liberty of both flavours
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ ! -s "$out/cells.v" ]; then
  reads=""
  for flavour in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$libs"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*; do
        zcat -f "$lib" > "$out/$(basename "$lib" .gz)"
        reads="$reads read_liberty -ignore_miss_func $out/$(basename "$lib" .gz);"
      done
    done
  done
  yosys -q -p "$reads write_verilog -noattr $out/cells.v"
  rm -f "$out"/*.lib
fi

sources="$root/tests/scan/scan_tb.sv $out/netlist.v $out/cells.v $root/tests/scan/icg_cells.v $root/rtl/models/*.sv"

# Verilator starts the flops at 0 rather than X, which the check does not mind because it compares
# only flushed bits. The model is built at -O0, since the C++ compile takes most of the time and
# the shift itself runs in under a second either way.
case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module scan_tb -Mdir "$out/obj" -o scan_tb $sources > "$out/build.log" 2>&1 \
      || { tail -20 "$out/build.log"; exit 1; }
    run="$out/obj/scan_tb"
    ;;
  icarus)
    iverilog -g2012 -s scan_tb -o "$out/scan_tb.vvp" $sources > "$out/build.log" 2>&1 \
      || { tail -20 "$out/build.log"; exit 1; }
    run="vvp -n $out/scan_tb.vvp"
    ;;
  *)
    echo "FAIL: unknown simulator $simulator"
    exit 1
    ;;
esac

status=0
$run +lengths="$out/chain_lengths.hex" > "$out/scan.log" 2>&1 || status=$?
cat "$out/scan.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out/scan.log"; then
  exit 1
fi
