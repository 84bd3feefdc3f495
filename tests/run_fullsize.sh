#!/bin/sh
# Usage: tests/run_fullsize.sh [frames], at least 3 so that a recovered frame is checked
set -e
cd "$(dirname "$0")/.."

FRAMES=${1:-4}
BUILD=build/full
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

# VECTORS
python3 tests/cases/make_vectors.py --full "$FRAMES" --out $BUILD

# BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module dhz_full_tb -Mdir $BUILD/obj -o dhz_full_tb +define+FUNCTIONAL \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  -v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  rtl/dhz_pkg.sv $(ls rtl/*.sv | grep -v dhz_pkg.sv) tb/dhz_full_tb.sv > $BUILD/build.log 2>&1 || {
  tail -40 $BUILD/build.log
  exit 1
}

# RUN
$BUILD/obj/dhz_full_tb +vectors=$BUILD/ +frames="$FRAMES" | tee $BUILD/run.log
grep -v '^- ' $BUILD/run.log | tail -1 | grep -qx "BENCH PASS"
