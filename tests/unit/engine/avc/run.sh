#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL_DIR:-$here/../../../../rtl}
work=${1:?build folder}
mkdir -p "$work"
cd "$work"
verilator --binary -j 2 -O1 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --assert --top-module avc_tb -Mdir obj_avc \
  "$rtl/sed_pkg.sv" "$here/avc_tb.sv" "$rtl"/sed_engine*.sv "$rtl/sed_range_check.sv" "$rtl/sed_sram_128x64.sv" \
  "$rtl/models/fakeregfile_128x64.sv" > build_avc.log 2>&1
fail=0
run() {
  name=$1
  shift
  python3 "$here/avc_vectors.py" --out "$name" "$@" > "$name.model"
  if ./obj_avc/Vavc_tb +vectors="$name" $TB_ARGS > "$name.log" 2>&1 && grep -q '^PASS' "$name.log"; then
    echo "pass $name: $(grep '^engine:' "$name.log" | cut -d, -f1-2)"
  else
    echo "FAIL $name"
    fail=1
  fi
}

# CLEAN SLICES
run p_mixed --seed 1 --units 99
run p_dense --seed 2 --units 99 --skip 0.05 --coeff 0.9 --num-ref 1
run p_big --seed 3 --units 60 --big 0.3 --skip 0.1
run i_frame --seed 4 --slice-type I --units 99
run i_field --seed 5 --slice-type I --field 1 --units 60 --width 12 --height 5
run p_field --seed 6 --field 1 --units 60 --width 12 --height 5 --num-ref 5
run p_middle --seed 7 --first 30 --units 50 --width 11 --height 9
run p_narrow --seed 19 --units 20 --width 1 --height 20
run p_wide --seed 8 --units 300 --width 120 --height 3 --intra 0.3
TB_ARGS="+grant=40 +line=30" run p_slow_ports --seed 9 --units 80

# ERRORS
run p_8x8 --seed 10 --units 40 --inject mb_type:17:3
run i_pcm --seed 11 --slice-type I --units 40 --inject mb_type:12:25
run ref_range --seed 12 --units 40 --skip 0 --intra 0 --num-ref 2 --inject ref_idx:9:4
run qp_range --seed 13 --units 40 --inject qp_delta:14:30
run mvd_range --seed 14 --units 40 --skip 0 --intra 0 --inject mvd:11:20000
run level_range --seed 15 --units 40 --skip 0 --coeff 1 --inject level:8:40000
run picture_end --seed 16 --units 30 --first 80 --width 11 --height 9 --past-end 1
run truncated --seed 17 --units 40 --truncate 3
run not_owner --seed 18 --units 40 --owner 0

# A SLICE WITH THE WRONG ELEMENTS MUST FAIL
python3 "$here/avc_vectors.py" --out bad --seed 1 --units 99 > bad.model
python3 "$here/avc_vectors.py" --out other --seed 2 --units 99 > other.model
cp other.elem.hex bad.elem.hex
if ./obj_avc/Vavc_tb +vectors=bad > bad.log 2>&1 && grep -q '^PASS' bad.log; then
  echo "FAIL bad_elements passed a bad input"
  fail=1
else
  echo "pass bad_elements (bad input rejected)"
fi
exit $fail
