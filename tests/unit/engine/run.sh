#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
work=${1:?build folder}
mkdir -p "$work"
cd "$work"
flags="--binary -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC"
verilator $flags --top-module arith_tb -Mdir obj_arith "$here/arith_tb.sv" "$rtl/sed_engine_arith.sv" \
  "$rtl/sed_engine_state_table.sv" > build_arith.log 2>&1
verilator $flags --top-module engine_tb -Mdir obj_engine "$rtl/sed_pkg.sv" "$here/engine_tb.sv" \
  "$rtl"/sed_engine*.sv "$rtl/sed_range_check.sv" "$rtl/sed_sram_128x64.sv" \
  "$rtl/models/fakeregfile_128x64.sv" > build_engine.log 2>&1
fail=0
run() {
  name=$1
  shift
  if "$@" > "$name.log" 2>&1 && grep -q '^PASS' "$name.log"; then
    echo "pass $name: $(grep -E '^(arith|engine):' "$name.log")"
  else
    echo "FAIL $name"
    fail=1
  fi
}
expect_fail() {
  name=$1
  shift
  if "$@" > "$name.log" 2>&1 && grep -q '^PASS' "$name.log"; then
    echo "FAIL $name passed a bad input"
    fail=1
  else
    echo "pass $name (bad input rejected)"
  fi
}

# BIN DECODER
for seed in 1 2 3 4 5 6; do
  python3 "$here/arith_vectors.py" --seed $seed --length 5000 --out arith$seed
  run arith$seed ./obj_arith/Varith_tb +vectors=arith$seed +seed=$seed
done
python3 - <<'PY'
import shutil
words = open("arith1.bits.hex").read().split()
words[8] = "%08x" % (int(words[8], 16) ^ 0x100)
open("corrupt.bits.hex", "w").write("\n".join(words) + "\n")
for extension in ("cmd.hex", "ctx.hex", "total"):
    shutil.copy("arith1." + extension, "corrupt." + extension)
PY
expect_fail arith_corrupt ./obj_arith/Varith_tb +vectors=corrupt

# SLICE JOBS
slice() {
  name=$1
  shift
  python3 "$here/slice_vectors.py" --out $name "$@"
}
slice avc_skip --units 60 --width 11 --height 9 --offset 5
run avc_skip ./obj_engine/Vengine_tb +vectors=avc_skip +grant=40
slice avc_mid --units 30 --first 37 --width 11 --height 9 --offset 13 --seed 4
run avc_mid ./obj_engine/Vengine_tb +vectors=avc_mid
slice hevc_merge --hevc 1 --units 40 --width 8 --height 6 --merge 5 --seed 2
run hevc_merge ./obj_engine/Vengine_tb +vectors=hevc_merge +grant=30
slice hevc_one --hevc 1 --units 20 --width 8 --height 6 --merge 1 --seed 3 --offset 0
run hevc_one ./obj_engine/Vengine_tb +vectors=hevc_one
slice avc_nonskip --units 30 --error-at 12 --seed 5
run avc_nonskip ./obj_engine/Vengine_tb +vectors=avc_nonskip +status=1 +cause=4
slice avc_short --units 40 --truncate 2 --seed 6
run avc_short ./obj_engine/Vengine_tb +vectors=avc_short +status=1 +cause=2
slice avc_extra --units 40 --extra 3 --seed 7
run avc_extra ./obj_engine/Vengine_tb +vectors=avc_extra +status=1 +cause=2
slice avc_outside --units 20 --first 90 --width 11 --height 9 --seed 8
run avc_outside ./obj_engine/Vengine_tb +vectors=avc_outside +status=1 +cause=1
expect_fail avc_short_as_clean ./obj_engine/Vengine_tb +vectors=avc_short
exit $fail
