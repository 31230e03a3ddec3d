#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${CI_JOBS:-8}"
JOBS16="${CI_JOBS16:-4}"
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
        return 1
    fi
}

not_run() {
    echo "not run: $1"
    return 1
}

# A sign-off run fails the step on FAIL or ERROR; items on the pending list
# leave it OPEN or PARTIAL, which pass.
run_signoff() {
    local config="$1"
    local log="$2"
    shift 2
    signoff run "$config" "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    return $status
}

# ---------------------------------------------------------------- model

step model python3 -m unittest discover tests/model
step case-bench make case-bench
step case-bench16 make CONFIG=ardrossan16 case-bench
step case-bench-bad make CONFIG=ardrossan16 case-bench-bad case-bench-mutant

# ---------------------------------------------------------------- metal ECO 1

# The patched copy of the sources, its case benches with edge_var, and their
# bad cases: a changed record, late CONTROL writes and the RTL without the gate
step eco-sources make CONFIG=ardrossan16eco1 eco-sources
step eco-case-bench make CONFIG=ardrossan16eco1 eco-case-bench
step eco-case-bench-bad make CONFIG=ardrossan16eco1 eco-case-bench-bad eco-case-bench-ungated

# ---------------------------------------------------------------- 16-lane derivative

# Synthesis and the layout stages take eight threads each, so the derivative's
# run alone here. Its sign-off runs then go on in the background at JOBS16
# threads beside the 8-lane steps at JOBS. Their step lines are printed before
# the summary.
placed16=yes
step synthesis16 make CONFIG=ardrossan16 synth || placed16=no
step stitch16 make CONFIG=ardrossan16 stitch || placed16=no
step floorplan16 make CONFIG=ardrossan16 check-floorplan
step spares16 make CONFIG=ardrossan16 spare-check-placed

derivative_signoff() {
    passed=0
    failed=0
    failures=""
    step function16 run_signoff signoff/ardrossan16.toml "$OUT/function16.signoff.log" \
        --only lock,design,bench --out build/signoff/ci16-function -j "$JOBS16"
    step function16eco1 run_signoff signoff/ardrossan16eco1.toml "$OUT/function16eco1.signoff.log" \
        --only lock,design,bench --out build/signoff/ci16eco1-function -j "$JOBS16"
    if [ "$placed16" = yes ]; then
        step early16 run_signoff signoff/ardrossan16.toml "$OUT/early16.signoff.log" \
            --early build/ardrossan16/flow/5_stitch.def --out build/signoff/ci16-early -j "$JOBS16"
    else
        step early16 not_run "the 16-lane synthesis or placement failed, so its DEF may be stale"
    fi
    echo "$passed $failed$failures" > "$OUT/derivative.status"
}

# A process group of its own, so that an interrupted run stops it too
rm -f "$OUT/derivative.status"
set -m
derivative_signoff > "$OUT/derivative.steps" 2>&1 &
derivative_pid=$!
set +m
trap 'kill -TERM -- -"$derivative_pid" 2>/dev/null; exit 130' INT TERM

# ---------------------------------------------------------------- function

step function run_signoff signoff/ardrossan.toml "$OUT/function.signoff.log" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "$JOBS"

# ---------------------------------------------------------------- flow

step synthesis make synth
step flow make ci-flow
step equivalence make equiv-placed
step early run_signoff signoff/ardrossan.toml "$OUT/early.signoff.log" \
    --early build/flow/5_stitch.def --out build/signoff/ci-early -j "$JOBS"

# ---------------------------------------------------------------- own checks

step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step xcheck-rtl make xcheck-rtl
step xcheck-bad make xcheck-bad

# ---------------------------------------------------------------- derivative sign-off

wait "$derivative_pid"
trap - INT TERM
cat "$OUT/derivative.steps"
if read -r derivative_passed derivative_failed derivative_failures < "$OUT/derivative.status"; then
    passed=$((passed + derivative_passed))
    failed=$((failed + derivative_failed))
    failures="$failures${derivative_failures:+ $derivative_failures}"
else
    failed=$((failed + 1))
    failures="$failures derivative-signoff"
    echo "FAIL  derivative-signoff: the background steps ended without a status"
fi

# ---------------------------------------------------------------- summary

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
