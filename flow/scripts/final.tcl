source flow/scripts/load.tcl
source flow/scripts/timing_report.tcl
load_stage 5_2_detail_route

save_stage 6_final
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(BUILD)/6_final.v

# EXTRACTED TIMING
extract_corners $::env(BUILD)/6_final.spef
report_corners "final:"
report_stage 6_final
