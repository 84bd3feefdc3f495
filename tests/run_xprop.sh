#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# Icarus cannot read the RTL (struct constants, multi-dimensional packed
# arrays), so the synthesized netlist is simulated with the kit's cell models.
# XPROP_RESET_CYCLES=0 leaves both resets high, to see the check fail.
XPROP_NETLIST=${XPROP_NETLIST:-build/dhz/1_synth.v}
XPROP_RESET_CYCLES=${XPROP_RESET_CYCLES:-4}
XPROP_IDLE_CYCLES=${XPROP_IDLE_CYCLES:-48000}   # three frames of 160 x 96
OUT=build/xprop
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $OUT
start=$SECONDS

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

[ -f "$XPROP_NETLIST" ] || fail "no netlist $XPROP_NETLIST (make synth)"

# CELL MODELS
# Icarus stops on the kit's specify blocks, so a copy without them is used,
# with each delayed_* net of the timing checks tied to its own pin.
python3 - $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $OUT/cells.v <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

def tie_delayed(match):
    names = re.findall(r"delayed_(\w+)", match.group(0))
    return match.group(0) + "".join(f"\n  assign delayed_{name} = {name};" for name in names)

text = re.sub(r"wire\s+delayed_[^;]*;", tie_delayed, text)
open(sys.argv[2], "w").write(text)
EOF

# SRAM MODELS
srams=$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$XPROP_NETLIST" | sort -u)
sram_models=$(for sram in $srams; do echo $KIT/sg13g2_sram/verilog/$sram.v; done)

# BUILD
iverilog -g2012 -DFUNCTIONAL -s dhz_xprop_tb -o $OUT/xprop.vvp \
  tb/dhz_xprop_tb.sv "$XPROP_NETLIST" $OUT/cells.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $sram_models $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $OUT/build.log 2>&1 || fail "iverilog build failed, see $OUT/build.log"

# RESET AND IDLE
vvp -n $OUT/xprop.vvp +reset_cycles=$XPROP_RESET_CYCLES +idle_cycles=$XPROP_IDLE_CYCLES > $OUT/sim.log 2>&1 || true
cat $OUT/sim.log
echo "$XPROP_NETLIST, $((SECONDS - start)) s"
grep -q '^OUTPUTS PASS' $OUT/sim.log || fail "see $OUT/sim.log"
echo "XPROP PASS"
