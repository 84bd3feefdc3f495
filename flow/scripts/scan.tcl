source flow/scripts/load.tcl
load_stage 2_3_pins

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace fails on IHP once the grid is built. The chains are stitched
# after global placement, by location.
scan_replace

set block [ord::get_db_block]
set count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    dict incr count $master
  }
}
dict for {master number} $count {
  puts [format "%-20s %6d" $master $number]
}

save_stage 2_4_scan
