#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${CI_JOBS:-8}"
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local log="$OUT/$name.log"
    local start=$SECONDS
    echo "---- $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 40 "$log"
        echo "FAIL  $name ($((SECONDS - start)) s), log in $log"
    fi
}

# A sign-off run fails the step on FAIL or ERROR; items on the pending list
# leave it OPEN or PARTIAL, which pass.
run_signoff() {
    local log="$1"
    shift
    signoff run signoff/ardrossan.toml "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    return $status
}

# ---------------------------------------------------------------- model

step model python3 -m unittest discover tests/model

# ---------------------------------------------------------------- function

step function run_signoff "$OUT/function.signoff.log" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "$JOBS"

# ---------------------------------------------------------------- flow

step synthesis make synth
step flow make ci-flow
step equivalence make equiv-placed
step early run_signoff "$OUT/early.signoff.log" \
    --early build/flow/5_stitch.def --out build/signoff/ci-early -j "$JOBS"

# ---------------------------------------------------------------- own checks

step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step xcheck-rtl make xcheck-rtl
step xcheck-bad make xcheck-bad

# ---------------------------------------------------------------- summary

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
