source flow/scripts/load.tcl

read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# SYNTHESIS BUFFERS
# ABC leaves about one buffer per logic cell at this size. Strip them before
# the area is measured, and let repair buffer where the layout needs it.
remove_buffers

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is fixed at the aspect ratio, and the core sits inside it with a
# small margin for the pins and no ring. Rows start on whole sites and rows
# from the die origin, so the margin is rounded up to those steps. Solve
# (a h - 2 mx)(h - 2 my) = core area for the die height h, then snap the core
# to whole rows and sites.
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(DIE_ASPECT)
set row_height 3.78
set site_width 0.48
set margin_x [expr {ceil($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.4f, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the measured area with the design, so the starting utilization can be
# checked on every later database.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# TRACKS
# The platform's Metal1 and Metal3 tracks miss the 3.78 um rows. A pitch of
# 0.48 um across and 0.42 um up puts every layer on the cells' grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 2_1_floorplan
