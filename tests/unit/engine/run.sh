#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../rtl}
work=${1:?build folder}
mkdir -p "$work"
cd "$work"
flags="--binary -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --assert"
verilator $flags --top-module arith_tb -Mdir obj_arith "$here/arith_tb.sv" "$rtl/sed_engine_arith.sv" \
  "$rtl/sed_engine_state_table.sv" > build_arith.log 2>&1
verilator $flags --top-module contexts_tb -Mdir obj_contexts "$here/contexts_tb.sv" "$rtl/sed_engine_contexts.sv" \
  "$rtl/sed_engine_state_table.sv" "$rtl/sed_sram_128x64.sv" "$rtl/models/fakeregfile_128x64.sv" > build_contexts.log 2>&1
verilator $flags --top-module range_tb -Mdir obj_range "$rtl/sed_pkg.sv" "$here/range_tb.sv" \
  "$rtl/sed_range_check.sv" > build_range.log 2>&1
verilator $flags --top-module engine_tb -Mdir obj_engine "$rtl/sed_pkg.sv" "$here/engine_tb.sv" \
  "$rtl"/sed_engine*.sv "$rtl/sed_range_check.sv" "$rtl/sed_sram_128x64.sv" \
  "$rtl/models/fakeregfile_128x64.sv" > build_engine.log 2>&1
fail=0
run() {
  name=$1
  shift
  if "$@" > "$name.log" 2>&1 && grep -q '^PASS' "$name.log"; then
    echo "pass $name: $(grep -E '^(arith|engine|contexts|range):' "$name.log")"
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
python3 - <<'PY'
import shutil
words = open("arith1.cmd.hex").read().split()
for index, word in enumerate(words):
    value = int(word, 16)
    if value & 7 == 3:
        words[index] = "%08x" % ((value & ~(7 << 9)) | (5 << 9))
        break
open("long_run.cmd.hex", "w").write("\n".join(words) + "\n")
for extension in ("bits.hex", "ctx.hex", "total"):
    shutil.copy("arith1." + extension, "long_run." + extension)
PY
expect_fail arith_long_run ./obj_arith/Varith_tb +vectors=long_run
if ! grep -q "bypass run of 5 bins" arith_long_run.log; then
  echo "FAIL arith_long_run: the command check did not fire"
  fail=1
fi

# CONTEXT WINDOW
for seed in 1 2 3 4; do
  run contexts_random$seed ./obj_contexts/Vcontexts_tb +seed=$seed +count=100000
done
for seed in 1 2 3 4 5 6; do
  run contexts_overlap$seed ./obj_contexts/Vcontexts_tb +seed=$seed +overlap=1
done
for lead in 1 2 3 4; do
  run contexts_lead$lead ./obj_contexts/Vcontexts_tb +mode=1 +lead=$lead +seed=7 +count=50000
done
expect_fail contexts_bad_reference ./obj_contexts/Vcontexts_tb +bad=1

# RANGE LANE
for seed in 1 2 3; do
  python3 "$here/range_vectors.py" --seed $seed --out range$seed.txt
  run range$seed ./obj_range/Vrange_tb +vectors=range$seed.txt
done
python3 "$here/range_vectors.py" --seed 1 --wrong-limit 1 --out range_wrong.txt
expect_fail range_wrong_limit ./obj_range/Vrange_tb +vectors=range_wrong.txt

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
slice avc_low --units 30 --first 1300 --width 120 --height 68 --offset 3 --seed 10
run avc_low ./obj_engine/Vengine_tb +vectors=avc_low
slice hevc_merge --hevc 1 --units 40 --width 8 --height 6 --merge 5 --seed 2
run hevc_merge ./obj_engine/Vengine_tb +vectors=hevc_merge +grant=30
slice hevc_one --hevc 1 --units 20 --width 8 --height 6 --merge 1 --seed 3 --offset 0
run hevc_one ./obj_engine/Vengine_tb +vectors=hevc_one
slice avc_nonskip --units 30 --error-at 12 --seed 5
run avc_nonskip ./obj_engine/Vengine_tb +vectors=avc_nonskip +status=1 +cause=4 +id=2
slice avc_short --units 40 --truncate 2 --seed 6
run avc_short ./obj_engine/Vengine_tb +vectors=avc_short +status=1 +cause=2 +id=61
slice avc_extra --units 40 --extra 3 --seed 7
run avc_extra ./obj_engine/Vengine_tb +vectors=avc_extra +status=1 +cause=2 +id=62 +last=38
slice hevc_extra --hevc 1 --units 40 --width 8 --height 6 --merge 3 --seed 9 --extra 2
run hevc_extra ./obj_engine/Vengine_tb +vectors=hevc_extra +status=1 +cause=2 +id=62 +last=38
slice avc_outside --units 20 --first 90 --width 11 --height 9 --seed 8
run avc_outside ./obj_engine/Vengine_tb +vectors=avc_outside +status=1 +cause=1
slice avc_deep --units 50 --first 31200 --width 240 --height 135 --seed 4
run avc_deep ./obj_engine/Vengine_tb +vectors=avc_deep
expect_fail avc_short_as_clean ./obj_engine/Vengine_tb +vectors=avc_short

# WAVEFRONT ROW END
slice hevc_row --hevc 1 --wpp 1 --units 40 --first 16 --width 8 --height 6 --merge 3 --seed 9
run hevc_row ./obj_engine/Vengine_tb +vectors=hevc_row +wpp=1
slice hevc_row_bad --hevc 1 --wpp 1 --units 40 --first 16 --width 8 --height 6 --merge 3 --seed 9 --bad-alignment 1
run hevc_row_bad ./obj_engine/Vengine_tb +vectors=hevc_row_bad +wpp=1 +status=1 +cause=2 +id=49 +last=22
expect_fail hevc_row_wrong_end ./obj_engine/Vengine_tb +vectors=hevc_row +wpp=1 +end_shift=1

# JOB CONTROL
run avc_late_end ./obj_engine/Vengine_tb +vectors=avc_skip +late_end=100
run avc_late_end_in_init ./obj_engine/Vengine_tb +vectors=avc_skip +late_end=20
run avc_short_late_end ./obj_engine/Vengine_tb +vectors=avc_short +late_end=150 +status=1 +cause=2 +id=61 +last=14
run avc_limit ./obj_engine/Vengine_tb +vectors=avc_skip +limit=10 +release=300
run avc_needs_line ./obj_engine/Vengine_tb +vectors=avc_skip +owner=0 +status=2
run avc_other_init ./obj_engine/Vengine_tb +vectors=avc_skip +other_init=1
run hevc_other_init ./obj_engine/Vengine_tb +vectors=hevc_merge +other_init=1 +grant=50
run hevc_checkpoint ./obj_engine/Vengine_tb +vectors=hevc_merge +checkpoint=1
run hevc_checkpoint_slow ./obj_engine/Vengine_tb +vectors=hevc_one +checkpoint=1 +grant=40
run hevc_checkpoint_grant20 ./obj_engine/Vengine_tb +vectors=hevc_merge +checkpoint=1 +grant=20
run hevc_quiesce ./obj_engine/Vengine_tb +vectors=hevc_merge +quiesce=1
run avc_quiesce ./obj_engine/Vengine_tb +vectors=avc_skip +quiesce=1 +grant=50 +other_init=1
run hevc_quiesce_checkpoint ./obj_engine/Vengine_tb +vectors=hevc_merge +quiesce=1 +checkpoint=1 +grant=60
run avc_gated ./obj_engine/Vengine_tb +vectors=avc_skip +gate=1 +grant=40
run hevc_gated ./obj_engine/Vengine_tb +vectors=hevc_merge +gate=1 +quiesce=1 +grant=30
run avc_gated_error ./obj_engine/Vengine_tb +vectors=avc_outside +status=1 +cause=1 +gate=1
for at in 2 3 4 10 40 90; do
  run avc_squash$at ./obj_engine/Vengine_tb +vectors=avc_skip +squash=$at +grant=60
  run avc_reset$at ./obj_engine/Vengine_tb +vectors=avc_skip +reset=$at +grant=60
done
run hevc_squash_checkpoint ./obj_engine/Vengine_tb +vectors=hevc_merge +squash=30 +checkpoint=1
run avc_squash_gated ./obj_engine/Vengine_tb +vectors=avc_skip +squash=10 +gate=1
exit $fail
