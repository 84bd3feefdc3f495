read_db $::env(COUNT_DB)

# COUNT BY UNIT
# Fill, tap and other physical cells are left out; buffers and inverters
# added by repair count under the unit whose name they carry, else "top".
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set unit top
  if {[regexp {^(u_[a-z_]+)[./]} $name -> prefix]} {
    set unit $prefix
  }
  dict incr counts $unit
  incr total
}

foreach unit [lsort [dict keys $counts]] {
  puts [format "%-14s %7d" $unit [dict get $counts $unit]]
}
puts [format "%-14s %7d" total $total]
