#!/bin/sh
# ============================================================================
# run.sh
# Build and run the case testbench at 16 or 8 lanes
# ============================================================================
# Usage: tests/bench/run.sh LANES CASE [CASE_ROOT], from the repository root.
# Both seeds run: 1 without stalls, 2 with random gaps and readies. The case
# folder is read under CASE_ROOT/tests/cases (default: the repository).
set -e
lanes=$1
case_name=$2
case_root=${3:-.}
build=build/case_bench/lanes$lanes
define=""
[ "$lanes" = 16 ] && define="-DARDROSSAN_LANES=16"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p $build
verilator --binary --timing -j 4 -Wno-fatal --top-module ardrossan_case_tb $define -Mdir $build/obj \
  $files tb/models/*.v tests/bench/ardrossan_case_tb.sv > $build/build.log 2>&1 \
  || { tail -40 $build/build.log; exit 1; }
binary=$(pwd)/$build/obj/Vardrossan_case_tb
status=0
for seed in 1 2; do
  log=$case_root/$build/$case_name.seed$seed.log
  mkdir -p $case_root/$build
  run=0
  (cd $case_root && $binary +case=$case_name +seed=$seed +period_ns=1.0) > $log 2>&1 || run=$?
  if [ $run = 0 ] && grep -q "^BENCH PASS$" $log && ! grep -q "BENCH FAIL" $log; then
    echo "pass case $case_name, $lanes lanes, seed $seed"
  else
    grep -m 3 -E "BENCH FAIL|Error|Assertion" $log || tail -n 5 $log
    echo "FAIL case $case_name, $lanes lanes, seed $seed"
    status=1
  fi
done
exit $status
