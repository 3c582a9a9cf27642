#!/usr/bin/env bash
# Each step prints one result line; the last line counts them.
# A step whose key stands in signoff/pending is a listed miss: it is run and printed, and
# its failure does not fail the landing, as sign-off treats its own pending rows.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0

listed_key() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  elif listed_key "ci_$name"; then
    listed=$((listed + 1))
    echo "MISS $name ($((SECONDS - start)) s), listed in signoff/pending as ci_$name; last lines of $log:"
    tail -n 15 "$log"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# SOURCES, MODEL AND BENCH
step model-check make model-check
step model-rtl make model-rtl
step unit make -j4 unit
step signoff-function signoff run signoff/propus_sed.toml --only lock,design,bench --out build/ci/signoff-function
step serial-rows make bench TEST=serial_rows
step log-full-header make bench TEST=log_full_header
step entry-far make bench TEST=entry_far
step log-index-wrap make bench TEST=log_index_wrap
step coverage signoff run signoff/propus_sed.toml --only coverage --out build/ci/signoff-coverage

# OWN CHECKS ON THE RTL
step latency make check-latency
step rate-switch make check-rate-switch
step xreset make check-xreset

# FLOW THROUGH GLOBAL PLACEMENT
step flow-checks make flow-checks
step floorplan make check-floorplan
step equivalence make flow-equiv
step early make flow-early

# MUTANTS (about half an hour)
step mutants bash scripts/ci_mutants.sh

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
