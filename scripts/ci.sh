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

report() {
  local name="$1"
  local status="$2"
  local seconds="$3"
  local log="build/ci/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  elif listed_key "ci_$name"; then
    listed=$((listed + 1))
    echo "MISS $name ($seconds s), listed in signoff/pending as ci_$name; last lines of $log:"
    tail -n 15 "$log"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

step() {
  local name="$1"
  shift
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

mkdir -p build/ci

# MUTANTS, IN THE BACKGROUND
# The check takes about half an hour, longer than all other steps together, so it starts
# first and leaves four cores to them.
mutant_jobs=$(($(nproc) - 4))
[ "$mutant_jobs" -ge 2 ] || mutant_jobs=2
mutants_start=$SECONDS
MUTANT_JOBS=$mutant_jobs bash scripts/ci_mutants.sh >build/ci/mutants.log 2>&1 &
mutants_pid=$!

# SOURCES, MODEL AND BENCH
step model-check make model-check
step model-rtl make model-rtl
step unit make -j4 unit
step signoff-function signoff run signoff/propus_sed.toml --only lock,design,bench --out build/ci/signoff-function
step serial-rows make bench TEST=serial_rows
step log-full-header make bench TEST=log_full_header
step entry-far make bench TEST=entry_far
step log-index-wrap make bench TEST=log_index_wrap
step header-parser make bench TEST=header_parser
step wavefront-rows make bench TEST=wavefront_rows
step hang-seeds make bench-hang-seeds
step egk-prefix-end make bench-egk-prefix-end
step idle-runs make bench-idle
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

# MUTANTS
wait "$mutants_pid"
report mutants $? $((SECONDS - mutants_start))

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
