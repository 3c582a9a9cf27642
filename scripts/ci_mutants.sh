#!/usr/bin/env bash
# Mutants check for CI. The step passes only when the check passes outright; an open
# result, which sign-off accepts because signoff/pending lists it, fails here, and ci.sh
# then counts it as a listed miss under ci_mutants. MUTANT_JOBS sets the thread count
# (default: every core).
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
signoff run signoff/propus_sed.toml --only mutants -j "${MUTANT_JOBS:-$(nproc)}" --out build/ci/signoff-mutants \
  | tee build/ci/mutants.report
status=$?
[ "$status" -eq 0 ] || exit "$status"
grep -qE '^PASS +mutants' build/ci/mutants.report
