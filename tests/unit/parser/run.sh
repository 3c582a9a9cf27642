#!/bin/sh
# usage: run.sh BUILD_FOLDER
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL:-$here/../../../rtl}
build=${1:?build folder}
mkdir -p "$build"
python3 "$here/gen_headers.py" "$build/cases"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_hdr_parser \
  -Mdir "$build/obj" -o tb_hdr_parser \
  "$rtl/sed_pkg.sv" "$rtl/sed_hdr_parser_reader.sv" "$rtl/sed_hdr_parser_entry.sv" "$rtl/sed_hdr_parser.sv" \
  "$here/tb_hdr_parser.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
status=0
for name in h264 hevc; do
  for seed in 1 2 3; do
    "$build/obj/tb_hdr_parser" +case="$build/cases/$name" +verilator+seed+$seed > "$build/$name.$seed.log" 2>&1 || true
    grep -E '^(SLICE|ENTRY|RECORD)' "$build/$name.$seed.log" > "$build/$name.$seed.out" || true
    if grep -q '^DONE' "$build/$name.$seed.log" && ! grep -qiE 'error|fatal' "$build/$name.$seed.log" \
        && diff "$build/cases/$name.expect" "$build/$name.$seed.out" > "$build/$name.$seed.diff"; then
      echo "PASS $name seed $seed"
    else
      echo "FAIL $name seed $seed (see $build/$name.$seed.log and .diff)"
      status=1
    fi
  done
done
# One run against an expectation with its first slice dropped must fail.
sed 1d "$build/cases/h264.expect" > "$build/h264.falsified.expect"
if diff -q "$build/h264.falsified.expect" "$build/h264.1.out" > /dev/null; then
  echo "FAIL falsified expectation was not caught"
  status=1
else
  echo "PASS falsified expectation caught"
fi
# Ends sent ahead of their start records must trip the parser's end-order assertion.
"$build/obj/tb_hdr_parser" +case="$build/cases/h264" +early_end > "$build/early_end.log" 2>&1 || true
if grep -q 'end_follows_start' "$build/early_end.log"; then
  echo "PASS early end caught"
else
  echo "FAIL early end was not caught"
  status=1
fi

# Each assertion must stop a run of a copy of the parser that is changed to break it.
broken() {
  label=$1
  file=$2
  change=$3
  case_name=$4
  copy="$build/broken_$label"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl/sed_pkg.sv" "$rtl/sed_hdr_parser_reader.sv" "$rtl/sed_hdr_parser_entry.sv" "$rtl/sed_hdr_parser.sv" "$copy/"
  sed -i "$change" "$copy/$file"
  if cmp -s "$rtl/$file" "$copy/$file"; then
    echo "FAIL $label: the change did not apply"
    status=1
    return
  fi
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_hdr_parser \
    -Mdir "$copy/obj" -o tb_hdr_parser \
    "$copy/sed_pkg.sv" "$copy/sed_hdr_parser_reader.sv" "$copy/sed_hdr_parser_entry.sv" "$copy/sed_hdr_parser.sv" \
    "$here/tb_hdr_parser.sv" > "$copy/build.log" 2>&1 || { echo "FAIL $label: build failed"; status=1; return; }
  "$copy/obj/tb_hdr_parser" +case="$build/cases/$case_name" > "$copy/run.log" 2>&1 || true
  if grep -q "Assertion failed.*$label" "$copy/run.log"; then
    echo "PASS $label caught"
  else
    echo "FAIL $label was not caught"
    status=1
  fi
}
# A copy of the parser whose output changes must differ from the expectation.
broken_output() {
  label=$1
  file=$2
  change=$3
  case_name=$4
  copy="$build/broken_$label"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl/sed_pkg.sv" "$rtl/sed_hdr_parser_reader.sv" "$rtl/sed_hdr_parser_entry.sv" "$rtl/sed_hdr_parser.sv" "$copy/"
  sed -i "$change" "$copy/$file"
  if cmp -s "$rtl/$file" "$copy/$file"; then
    echo "FAIL $label: the change did not apply"
    status=1
    return
  fi
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_hdr_parser \
    -Mdir "$copy/obj" -o tb_hdr_parser \
    "$copy/sed_pkg.sv" "$copy/sed_hdr_parser_reader.sv" "$copy/sed_hdr_parser_entry.sv" "$copy/sed_hdr_parser.sv" \
    "$here/tb_hdr_parser.sv" > "$copy/build.log" 2>&1 || { echo "FAIL $label: build failed"; status=1; return; }
  "$copy/obj/tb_hdr_parser" +case="$build/cases/$case_name" > "$copy/run.log" 2>&1 || true
  grep -E '^(SLICE|ENTRY|RECORD)' "$copy/run.log" > "$copy/run.out" || true
  if grep -q '^DONE' "$copy/run.log" && ! diff -q "$build/cases/$case_name.expect" "$copy/run.out" > /dev/null; then
    echo "PASS $label caught"
  else
    echo "FAIL $label was not caught"
    status=1
  fi
}
# An entry after the 33rd removed byte taken as usable, though the log misses that byte.
broken_output late_overflow sed_hdr_parser_entry.sv 's/entry_final = (overflow_offset\[side\] >= entry_raw);/entry_final = 1'"'"'b1;/; s/entry_to_serial = (overflow_offset\[side\] < entry_raw);/entry_to_serial = 1'"'"'b0;/' hevc

broken single_word sed_hdr_parser_reader.sv 's/assign queue_room = !word_held \&\& !outstanding;/assign queue_room = !(word_held \&\& outstanding);/' hevc
broken slice_data_aligned sed_hdr_parser.sv 's/H_SL_ALIGN: return OP_ALIGN_ONES;/H_SL_ALIGN: return OP_PEEK;/' h264
broken set_tests_settled sed_hdr_parser.sv 's/      set_tests <= set_tests_live;/      set_tests <= (state == S_IDLE) ? set_tests_live : set_tests;/' hevc
exit $status
