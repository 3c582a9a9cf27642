#!/bin/sh
# usage: broken.sh BUILD_FOLDER
# Runs the ingress, init-table and scanner benches on copies of their units with one
# change each, which the benches must catch. The other unit scripts run their own
# falsified expectations or broken copies.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:?build folder}
status=0

# broken NAME FILE SED-SCRIPT: writes the copy to $build/broken_NAME/FILE
broken() {
  copy="$build/broken_$1"
  rm -rf "$copy"
  mkdir -p "$copy"
  sed "$3" "$root/rtl/$2" > "$copy/$2"
  if cmp -s "$root/rtl/$2" "$copy/$2"; then
    echo "FAIL broken $1: the change did not apply"
    status=1
    return 1
  fi
}

# expect_failure NAME PATTERN COMMAND...: the bench must build, run and fail on the copy,
# printing a line that matches PATTERN; a build that fails does not count.
expect_failure() {
  name=$1
  pattern=$2
  shift 2
  if "$@" > "$build/broken_$name/run.log" 2>&1; then
    echo "FAIL broken $name: the bench passed a broken copy"
    status=1
  elif grep -qE "$pattern" "$build/broken_$name/run.log"; then
    echo "PASS broken $name: the bench fails ($(grep -E "$pattern" "$build/broken_$name/run.log" | head -n 1))"
  else
    echo "FAIL broken $name: the run stopped without a bench failure, see $build/broken_$name/run.log"
    status=1
  fi
}

# The ingress inverts the data it stores.
if broken ingress_data sed_es_ingress.sv 's/storage\[i\] <= {es_tlast, es_tkeep, es_tdata};/storage[i] <= {es_tlast, es_tkeep, ~es_tdata};/'; then
  expect_failure ingress_data "^FAIL ingress" make --no-print-directory -C "$here/front" ingress SEEDS=2 \
    BUILD="$build/broken_ingress_data" INGRESS_RTL="$build/broken_ingress_data/sed_es_ingress.sv"
fi

# The init table shifts the product by one bit too few.
if broken init_slope sed_ctx_init_table.sv "s/pre_state\[j\] <= 11'(product >>> 4)/pre_state[j] <= 11'(product >>> 3)/"; then
  expect_failure init_slope "^FAIL init table" make --no-print-directory -C "$here/front" init SEEDS=2 \
    BUILD="$build/broken_init_slope" INIT_RTL="$build/broken_init_slope/sed_ctx_init_table.sv"
fi

# The scanner never holds a 0x03 after two zero bytes, so it removes no byte.
if broken scanner_no_removal sed_scanner.sv "s/next_in_nal && value == 8'h03 && next_zero_run == 2'd2/next_in_nal \&\& value == 8'h04 \&\& next_zero_run == 2'd2/"; then
  expect_failure scanner_no_removal "^FAIL scanner" sh "$here/front/run_scanner.sh" "$build/broken_scanner_no_removal" 1 4 \
    "$build/broken_scanner_no_removal/sed_scanner.sv"
fi

exit $status
