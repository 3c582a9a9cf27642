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
exit $status
