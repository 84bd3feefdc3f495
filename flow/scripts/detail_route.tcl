source flow/scripts/load.tcl
load_stage 5_1_global_route

# DETAILED ROUTE
file mkdir $::env(BUILD)/reports
detailed_route \
  -output_drc $::env(BUILD)/reports/5_2_route_drc.rpt \
  -verbose 1

# ANTENNAS
# A few nets still break the ratio on their final wires. Each round puts a
# diode beside the gate and routes the touched nets again, so fill waits
# until the diodes are in.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_CELL)
  detailed_route \
    -output_drc $::env(BUILD)/reports/5_2_route_drc.rpt \
    -verbose 1
}
check_antennas -report_file $::env(BUILD)/reports/5_2_antennas.rpt

# FILL
# Plain fill cells only, since the kit's decap cells break Metal1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 5_2_detail_route
