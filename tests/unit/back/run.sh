#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit_back}
package=${PACKAGE:-$root/rtl/sed_pkg.sv}
threads=${THREADS:-2}
mkdir -p "$out"
status=0

run_test() {
  name=$1
  shift
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      --Mdir "$out/$name" --top-module "tb_$name" "$package" "$@" \
      "$root/tests/unit/back/tb_$name.sv" > "$out/$name.build.log" 2>&1; then
    echo "MISS $name: build failed, see $out/$name.build.log"
    status=1
    return
  fi
  if timeout 300 "$out/$name/Vtb_$name" > "$out/$name.log" 2>&1 && grep -q "^PASS $name" "$out/$name.log"; then
    grep -v "^-" "$out/$name.log" | grep -v "^PASS"
    echo "PASS $name"
  else
    grep "FAIL" "$out/$name.log" | head -5
    echo "MISS $name"
    status=1
  fi
  # +corrupt falsifies one expectation, so this run must fail
  if timeout 300 "$out/$name/Vtb_$name" +corrupt > "$out/$name.corrupt.log" 2>&1; then
    echo "MISS $name: the falsified expectation was not caught"
    status=1
  else
    echo "PASS $name: falsified expectation caught"
  fi
}

sram="$root/rtl/sed_sram_256x128.sv $root/rtl/models/fakeram_256x128.sv"
run_test ckpt_line "$root/rtl/sed_ckpt_line.sv" $sram
run_test tracker "$root/rtl/sed_tracker.sv" $sram
run_test dispatch "$root/rtl/sed_dispatch.sv"
run_test nal_end "$root/rtl/sed_dispatch.sv"
exit $status
