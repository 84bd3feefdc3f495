#!/bin/sh
# Usage: tests/run_unit.sh [seed ...]
# Unit benches of single units with Verilator: the refinement's divider.
set -e
cd "$(dirname "$0")/.."

BUILD=${UNIT_BUILD:-build/unit}
RTL_DIR=${UNIT_RTL:-rtl}
[ $# -gt 0 ] || set -- 1 2

mkdir -p $BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dhz_divider_tb -Mdir $BUILD/divider -o dhz_divider_tb \
  $RTL_DIR/dhz_divider.sv tb/dhz_divider_tb.sv > $BUILD/divider_build.log 2>&1 || {
  tail -40 $BUILD/divider_build.log
  exit 1
}

status=0
for seed in "$@"; do
  $BUILD/divider/dhz_divider_tb +seed=$seed > $BUILD/divider_seed$seed.log 2>&1 || true
  last=$(grep -v "^- " $BUILD/divider_seed$seed.log | tail -1)
  [ "$last" = "BENCH PASS" ] || status=1
  printf 'divider seed=%-5s %s\n' "$seed" "$last"
  grep -E "^FIGURE|^ERROR" $BUILD/divider_seed$seed.log | head -4 | sed 's/^/    /'
done
exit $status
