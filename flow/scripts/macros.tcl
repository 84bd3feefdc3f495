source flow/scripts/load.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL_UM)
set halo $::env(MACRO_HALO_UM)

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# MACRO ROWS
# Each inner macro stands one channel beyond the outer macro on its side, so
# every channel has the same width even where the south outer row mixes heights.
set rows {
  GS0 RM_IHPSG13_1P_512x64_c2_bm_bist *u_gs0.* north outer west
  GS1 RM_IHPSG13_1P_512x64_c2_bm_bist *u_gs1.* north outer east
  GS2 RM_IHPSG13_1P_512x64_c2_bm_bist *u_gs2.* north inner west
  GS3 RM_IHPSG13_1P_512x64_c2_bm_bist *u_gs3.* north inner east
  RB0 RM_IHPSG13_1P_256x48_c2_bm_bist *u_rb0.* south outer west
  GS4 RM_IHPSG13_1P_512x64_c2_bm_bist *u_gs4.* south outer east
  ST  RM_IHPSG13_1P_256x64_c2_bm_bist *u_st.*  south inner west
  RB1 RM_IHPSG13_1P_256x48_c2_bm_bist *u_rb1.* south inner east
}

foreach {label master pattern edge row side} $rows {
  set inst [find_macro $master $pattern]
  lassign [size_um $inst] width height
  set x [expr {$side eq "west" ? $core_left : $core_right - $width}]

  # North macros keep R0, with their pins on the south edge facing the logic
  # band. South macros are mirrored (MX), so their pins face north.
  if {$edge eq "north"} {
    set orientation R0
    if {$row eq "outer"} {
      set y [expr {$core_top - $height}]
    } else {
      set y [expr {$outer_bottom(north,$side) - $channel - $height}]
    }
    set outer_bottom($edge,$side) $y
  } else {
    set orientation MX
    if {$row eq "outer"} {
      set y $core_bottom
    } else {
      set y [expr {$outer_top(south,$side) + $channel}]
    }
    set outer_top($edge,$side) [expr {$y + $height}]
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-4s %-32s %-6s %-6s %-4s at %8.2f %8.2f  %s" $label $master $edge $row $orientation $x $y [$inst getName]]
}

# HALOS
# Rows are cut a halo away from every macro, so no cell sits against a macro
# edge and the pin edges keep room for their wires.
cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage 2_2_macros
