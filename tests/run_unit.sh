#!/bin/sh
# Usage: tests/run_unit.sh [seed ...]
# Unit benches of single units with Verilator: the refinement's divider and the grid store.
set -e
cd "$(dirname "$0")/.."

BUILD=${UNIT_BUILD:-build/unit}
RTL_DIR=${UNIT_RTL:-rtl}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
[ $# -gt 0 ] || set -- 1 2

# BUILD
build() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module dhz_${name}_tb -Mdir $BUILD/$name -o dhz_${name}_tb "$@" > $BUILD/${name}_build.log 2>&1 || {
    tail -40 $BUILD/${name}_build.log
    exit 1
  }
}

mkdir -p $BUILD
build divider $RTL_DIR/dhz_divider.sv tb/dhz_divider_tb.sv
build store -Wno-MULTIDRIVEN +define+FUNCTIONAL \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $RTL_DIR/dhz_pkg.sv $RTL_DIR/dhz_sram_512x64.sv $RTL_DIR/dhz_clock_gate.sv $RTL_DIR/dhz_grid_store.sv tb/dhz_store_tb.sv

# PLAY
status=0
for name in divider store; do
  for seed in "$@"; do
    $BUILD/$name/dhz_${name}_tb +seed=$seed > $BUILD/${name}_seed$seed.log 2>&1 || true
    last=$(grep -v "^- " $BUILD/${name}_seed$seed.log | tail -1)
    [ "$last" = "BENCH PASS" ] || status=1
    printf '%s seed=%-5s %s\n' "$name" "$seed" "$last"
    grep -E "^FIGURE|^ERROR" $BUILD/${name}_seed$seed.log | head -4 | sed 's/^/    /'
  done
done
exit $status
