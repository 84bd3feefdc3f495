source flow/scripts/load.tcl
load_stage 2_5_pdn

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage 3_1_global_place

save_stage 3_1_global_place
