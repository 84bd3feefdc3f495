#!/bin/sh
# Usage: tests/run_frame_end.sh [plusargs], for example "+seed=7"
# RTL_DIR=DIR builds the bench against another RTL tree, FRAME_END_BUILD=DIR into another folder.
set -e
cd "$(dirname "$0")/.."

BUILD=${FRAME_END_BUILD:-build/frame_end}
RTL_DIR=${RTL_DIR:-rtl}
TOP=dhz_frame_end_tb
PERIOD_NS=8.333
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
[ $# -gt 0 ] || set -- "+seed=3"

# BUILD
build() {
  depth=$1
  mkdir -p $BUILD/depth$depth
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module $TOP -GWINDOW_DEPTH=$depth -Mdir $BUILD/depth$depth/obj -o $TOP +define+FUNCTIONAL \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    -v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $RTL_DIR/dhz_pkg.sv $(ls $RTL_DIR/*.sv | grep -v dhz_pkg.sv) tb/dhz_frame_end_tb.sv \
    > $BUILD/depth$depth/build.log 2>&1 || {
    tail -40 $BUILD/depth$depth/build.log
    exit 1
  }
}

# PLAY
status=0
for depth in 16 48; do
  build $depth
  name="window_depth=$depth,$(echo "$*" | sed 's/^+//; s/ +/,/g')"
  log=$BUILD/depth$depth/run.log
  start=$(date +%s.%N)
  $BUILD/depth$depth/obj/$TOP "$@" +period_ns=$PERIOD_NS > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1)
  last=$(grep -v '^- ' $log | tail -1)
  [ "$last" = "BENCH PASS" ] || status=1
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  grep -E "^ERROR" $log | head -5 | sed 's/^/    /'
done
exit $status
