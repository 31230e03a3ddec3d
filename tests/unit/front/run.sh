#!/bin/sh
# ============================================================================
# run.sh
# Build and run the front unit bench at 16 or 8 lanes
# ============================================================================
# Usage: tests/unit/front/run.sh [16|8], from the repository root. The lane
# count is set in a copy of the package inside the build folder, so the
# checked-in package is never touched.
set -e
lanes=${1:-16}
build=build/front/lanes$lanes
mkdir -p $build
sed "s/localparam int LANES *= *[0-9]*;/localparam int LANES        = $lanes;/" \
  rtl/ardrossan_pkg.sv > $build/ardrossan_pkg.sv
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module front_tb -Mdir $build/obj $build/ardrossan_pkg.sv -f tests/unit/front/front_tb.f \
  > $build/build.log 2>&1 || { tail -40 $build/build.log; exit 1; }
$build/obj/Vfront_tb | tee $build/run.log
grep -q "^PASS" $build/run.log
