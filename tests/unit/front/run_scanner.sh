#!/bin/sh
set -u
build=$1
first=$2
count=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${4:-$root/rtl/sed_scanner.sv}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module tb_scanner -Mdir "$build/obj_scanner" \
  "$root/rtl/sed_pkg.sv" "$rtl" "$here/tb_scanner.sv" > "$build/build_scanner.log" 2>&1 || { echo "FAIL scanner build"; exit 1; }
misses=0
seed=$first
while [ "$seed" -lt $((first + count)) ]; do
  run="$build/scanner_$seed"
  mkdir -p "$run"
  words=$(python3 "$here/scanner_reference.py" generate "$seed" "$run" | tail -1)
  "$build/obj_scanner/Vtb_scanner" +verilator+seed+"$seed" +folder="$run" +words="$words" > "$run/sim.log" 2>&1
  if python3 "$here/scanner_reference.py" compare "$run" > "$run/compare.log"; then
    :
  else
    misses=$((misses + 1))
    echo "seed $seed:"
    cat "$run/compare.log"
  fi
  seed=$((seed + 1))
done
if [ "$misses" -eq 0 ]; then
  echo "PASS scanner: $count seeds"
else
  echo "FAIL scanner: $misses of $count seeds"
  exit 1
fi
