source flow/scripts/load.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# LOGIC BAND
# The band runs between the top of the south macros and the bottom of the
# north macros. The pixel pins sit at its middle height.
set band_bottom 0.0
set band_top [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
puts [format "logic band %.2f to %.2f um" $band_bottom $band_top]

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc pin_group {edge center span pins} {
  set low [expr {$center - $span / 2.0}]
  set high [expr {$center + $span / 2.0}]
  set_io_pin_constraint -pin_names $pins -region $edge:$low-$high
  set_io_pin_constraint -group -order -pin_names $pins
}

# PIXEL IN AND OUT
pin_group left $band_middle 60 [concat vi_valid vi_sof vi_eol [bus vi_rgb 29]]
pin_group right $band_middle 60 [concat vo_valid vo_sof vo_eol [bus vo_rgb 29]]

# CLOCK AND RESET
pin_group top $die_center_x 20 {clk rst_n}

# APB AND TEST
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 11] [bus apb_pwdata 31] \
  [bus apb_prdata 31] apb_pready apb_pslverr]
set test [concat test_mode scan_en [bus scan_in 9] [bus scan_out 9]]
pin_group bottom [expr {$die_center_x - 40}] 160 $apb
pin_group bottom [expr {$die_center_x + 70}] 50 $test

place_pins -hor_layers Metal3 -ver_layers Metal2

save_stage 2_3_pins
