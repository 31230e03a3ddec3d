#!/bin/sh
# ============================================================================
# run.sh
# Run the case testbench at 16 or 8 lanes
# ============================================================================
# Usage: tests/bench/run.sh LANES CASE "SIMULATOR" [CASE_ROOT], from the
# repository root. SIMULATOR is a command template with {top}, {files} and
# {plusargs}, which carries the lane define. Both seeds run: 1 without
# stalls, 2 with random gaps and readies. The case folder is read under
# CASE_ROOT/tests/cases (default: the repository).
set -e
lanes=$1
case_name=$2
simulator=$3
case_root=${4:-.}
root=$(pwd)
work=$case_root/build/case_bench/lanes$lanes
mkdir -p $work
work=$(cd $work && pwd)

python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" \
  | sed "s|^|$root/|" > $work/files.f
ls $root/tb/models/*.v >> $work/files.f
echo $root/tests/bench/ardrossan_case_tb.sv >> $work/files.f

status=0
for seed in 1 2; do
  log=$work/$case_name.seed$seed.log
  plusargs="+case=$case_name +seed=$seed +period_ns=1.0"
  command=$(echo "$simulator" | sed -e "s|{top}|ardrossan_case_tb|" -e "s|{files}|$work/files.f|" -e "s|{plusargs}|$plusargs|")
  run=0
  (cd $case_root && sh -c "$command") > $log 2>&1 || run=$?
  if [ $run = 0 ] && grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log; then
    echo "pass case $case_name, $lanes lanes, seed $seed"
  else
    grep -m 3 -E "BENCH FAIL|rror|ssertion" $log || tail -n 5 $log
    echo "FAIL case $case_name, $lanes lanes, seed $seed (status $run, log $log)"
    status=1
  fi
done
exit $status
