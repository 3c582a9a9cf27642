#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../../rtl
work=${1:?build folder}
mkdir -p "$work"
cd "$work"
flags="--assert --binary -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC"
verilator $flags --top-module hevc_tb -Mdir obj_hevc "$rtl/sed_pkg.sv" "$here/hevc_tb.sv" \
  "$rtl"/sed_engine*.sv "$rtl/sed_range_check.sv" "$rtl/sed_sram_128x64.sv" \
  "$rtl/models/fakeregfile_128x64.sv" > build_hevc.log 2>&1 || { echo "FAIL build, see $work/build_hevc.log"; exit 1; }
fail=0
total_bins=0
total_cycles=0

slice() {
  name=$1
  shift
  python3 "$here/hevc_vectors.py" --out "$name" "$@" > "$name.model"
}

run() {
  name=$1
  shift
  if ./obj_hevc/Vhevc_tb +vectors="$name" "$@" > "$name.log" 2>&1 && grep -q '^PASS' "$name.log"; then
    echo "pass $name: $(grep '^engine:' "$name.log"), model $(sed 's/.*model cycles //' "$name.model") cycles for the whole slice"
  else
    echo "FAIL $name: $(grep -m 1 FAIL "$name.log")"
    fail=1
  fi
}

expect_fail() {
  name=$1
  shift
  if ./obj_hevc/Vhevc_tb +vectors="$name" "$@" > "$name.bad.log" 2>&1 && grep -q '^PASS' "$name.bad.log"; then
    echo "FAIL $name passed a bad input"
    fail=1
  else
    echo "pass $name (bad input rejected: $(grep -m 1 FAIL "$name.bad.log"))"
  fi
}

# CLEAN SLICES
slice p_ctb32 --seed 1
run p_ctb32 +grant=50 +line=40
slice p_ctb16 --seed 3 --ctb 4
run p_ctb16
slice p_ctb64 --seed 4 --ctb 6 --width 192 --height 128
run p_ctb64 +line=30
slice i_ctb32 --seed 5 --slice-type I
run i_ctb32
slice p_edges --seed 6 --width 120 --height 72
run p_edges
slice p_min_cb16 --seed 7 --min-cb 4 --ctb 6 --width 128 --height 128
run p_min_cb16
slice p_intra --seed 8 --intra 0.6 --ctb 4
run p_intra
slice p_plain --seed 9 --sign-hiding 0 --bypass 0 --transform-skip 0 --qp-delta 0
run p_plain
slice p_one_candidate --seed 10 --max-merge 1 --num-ref 1
run p_one_candidate
slice p_refs --seed 11 --num-ref 5 --max-merge 3 --amp 0
run p_refs
slice i_deep --seed 12 --depth-inter 0 --depth-intra 2 --slice-type I --ctb 6 --width 128 --height 64
run i_deep
slice p_mid_row --seed 13 --first 3
run p_mid_row
slice p_lower_rows --seed 22 --width 160 --height 160 --first 23
run p_lower_rows
slice p_edges16 --seed 14 --ctb 4 --width 72 --height 40 --split 0.3
run p_edges16
slice p_residual --seed 15 --skip 0.05 --cbf 0.95 --split 0.7 --width 192 --height 128
run p_residual
slice wpp_row0 --seed 16 --wpp 1 --width 160 --height 96
run wpp_row0
slice wpp_row0_ctb16 --seed 16 --wpp 1 --ctb 4 --width 64 --height 48
run wpp_row0_ctb16

# ERRORS
slice level_range --seed 17 --inject level,2,40000 --cbf 0.95 --skip 0.0
run level_range +status=1 +cause=1 +element=48
slice mvd_range --seed 18 --inject mvd,1,40000 --skip 0.0 --intra 0.0
run mvd_range +status=1 +cause=1 +element=33
slice qp_range --seed 19 --inject qp_delta,1,30 --skip 0.0 --cbf 0.95
run qp_range +status=1 +cause=1 +element=39
slice truncated --seed 20 --truncate 40
run truncated +status=1 +cause=2
slice not_owner --seed 21 --width 96 --height 96
run not_owner +owner=0 +status=2

# LEVEL LIMIT EDGES
# The sign is coded, not hidden, so each value is the decoded one.
edge="--seed 17 --cbf 0.95 --skip 0.0 --sign-hiding 0"
slice level_top $edge --inject level,2,32767
run level_top
slice level_bottom $edge --inject level,2,-32768
run level_bottom
slice level_over_top $edge --inject level,2,32768
run level_over_top +status=1 +cause=1 +element=48
slice level_under_bottom $edge --inject level,2,-32769
run level_under_bottom +status=1 +cause=1 +element=48

# THE BENCH CATCHES BAD INPUTS
expect_fail truncated
python3 - <<'PY'
bins = open("p_ctb16.trace.hex").read().split()
bins[500] = "1" if bins[500] == "0" else "0"
open("p_ctb16.trace.hex", "w").write("\n".join(bins) + "\n")
PY
expect_fail p_ctb16
exit $fail
