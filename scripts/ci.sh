#!/usr/bin/env bash
# Each step prints one result line; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# SOURCES AND BENCH
step signoff-function signoff run signoff/propus_sed.toml --only lock,design,bench --out build/ci/signoff-function

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
