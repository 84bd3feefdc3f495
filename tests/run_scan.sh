#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# SCAN_BREAK=K cuts chain K halfway in the written netlist, to see the check fail.
SCAN_DB=${SCAN_DB:-build/dhz/3_3_detail_place.odb}
SCAN_REPORT=${SCAN_REPORT:-build/dhz/reports/scan_chains.txt}
SCAN_BREAK=${SCAN_BREAK:-}
OUT=build/scan
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $OUT
start=$SECONDS

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -f "$SCAN_DB" ] || fail "no database $SCAN_DB (make place)"
[ -f "$SCAN_REPORT" ] || fail "no chain report $SCAN_REPORT"

# CHAIN LENGTHS
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$SCAN_REPORT")
clocks=$(awk '$1 == "chain" { printf "%s ", $3 }' "$SCAN_REPORT")
[ "$clocks" = "clk clk clk clk clk clk clk clk clk pclk " ] || fail "report does not list chains 0 to 8 on clk and 9 on pclk"

# NETLIST
cat > $OUT/write_netlist.tcl <<'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Walk from scan_in[K] along the SCD pins, through any buffers, and free the
# SCD pin of the flop halfway down.
proc next_scd {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set found [next_scd [[$inst findITerm X] getNet] [expr {$depth - 1}]]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return "NULL"
}

if {$::env(SCAN_BREAK) ne ""} {
  set chain $::env(SCAN_BREAK)
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set iterm [next_scd $net 4]] ne "NULL"} {
    lappend flops $iterm
    set net [[[$iterm getInst] findITerm Q] getNet]
  }
  set cut [lindex $flops [expr {[llength $flops] / 2}]]
  puts "cutting chain $chain at [[$cut getInst] getName] ([llength $flops] flops walked)"
  $cut disconnect
}

write_verilog $::env(SCAN_NETLIST)
EOF
SCAN_DB=$SCAN_DB SCAN_BREAK=$SCAN_BREAK SCAN_NETLIST=$OUT/dhz_scan.v \
  openroad -exit -no_init -no_splash -threads 2 $OUT/write_netlist.tcl > $OUT/write_netlist.log 2>&1 ||
  fail "openroad could not write the netlist, see $OUT/write_netlist.log"
grep "^cutting" $OUT/write_netlist.log || true

# A tie cell and its net can share a name, which Verilator refuses.
sed -i 's/^\( sg13g2_tie[a-z]* [^ ]*\) /\1_cell /' $OUT/dhz_scan.v

# CELL MODELS
# The clock gate has no function in Liberty and comes from tb/sg13g2_slgcp_1.v.
# The SRAMs are empty, as no chain passes through them.
srams=$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' $OUT/dhz_scan.v | sort -u)
sram_libs=$(for sram in $srams; do echo $KIT/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib; done)
yosys -q -l $OUT/models.log -p "
  read_liberty -ignore_miss_func $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  write_verilog -noattr $OUT/cells.v
  design -reset
  $(for lib in $sram_libs; do echo "read_liberty -lib $lib;"; done)
  write_verilog -noattr -blackboxes $OUT/srams.v" ||
  fail "yosys could not write the cell models, see $OUT/models.log"

# BUILD
verilator --binary --timing -j 2 --top-module dhz_scan_tb -Mdir $OUT/obj \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique \
  tb/dhz_scan_tb.sv tb/sg13g2_slgcp_1.v $OUT/cells.v $OUT/srams.v $OUT/dhz_scan.v \
  > $OUT/build.log 2>&1 || fail "verilator build failed, see $OUT/build.log"

# SHIFT
status=0
$OUT/obj/Vdhz_scan_tb +verilator+rand+reset+2 +verilator+seed+7 $lengths > $OUT/sim.log 2>&1 || status=$?
grep -v '^- ' $OUT/sim.log
echo "$SCAN_DB, $((SECONDS - start)) s"
[ $status -eq 0 ] && grep -q '^SHIFT PASS' $OUT/sim.log || fail "shift simulation, see $OUT/sim.log"

# SINGLE DRIVERS
# Verilator quietly picks one driver of a net that has two, where a
# four-state simulation of the same netlist gives X.
drivers=$(grep -o "MULTIDRIVEN: $OUT/dhz_scan.v:.*" $OUT/build.log | sed 's/ have multiple.*//' || true)
[ -z "$drivers" ] || fail "nets with two drivers in the netlist, see $OUT/build.log
$drivers"
echo "SCAN PASS"
