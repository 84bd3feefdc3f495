source flow/scripts/load.tcl
source flow/scripts/timing_report.tcl
load_stage 5_2_detail_route

# NET NAMES
# A net may not share its name with an instance in the written netlist, and
# the tree's buffers carry the names of the nets they drive.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

save_stage 6_final
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(BUILD)/6_final.v

# EXTRACTED TIMING
extract_corners $::env(BUILD)/6_final.spef
report_corners "final:"
report_stage 6_final
