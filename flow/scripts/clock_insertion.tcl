source flow/scripts/load.tcl
source flow/scripts/clock_arrival.tcl
source flow/scripts/timing_report.tcl

set database $::env(INSERTION_DB)
set limit [expr {[info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 2.7}]
set corner slow

read_libraries
read_db $database
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# A routed database is extracted, a placed one estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_corners [file rootname $database]_insertion.spef
} else {
  estimate_parasitics -placement
}

# SINKS
# Every register and macro clock pin on clk, with its late arrival at the
# slow corner under the SDC's derates, grouped by the root that feeds it.
set branches [clock_branches $corner]
set arrivals {}
puts [format "%-28s %6s %8s %8s %8s" branch sinks min mean max]
dict for {branch sinks} $branches {
  set times [lmap sink $sinks {lindex $sink 0}]
  puts [format "%-28s %6d %8.3f %8.3f %8.3f" $branch [llength $sinks] \
    [tcl::mathfunc::min {*}$times] [mean_arrival $sinks] [tcl::mathfunc::max {*}$times]]
  lappend arrivals {*}$sinks
}
if {![llength $arrivals]} {
  puts "FAIL no clock arrival on clk"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]

# WORST SINK
lassign [lindex $arrivals end] worst pin
lassign [lindex $arrivals 0] earliest
puts [format "\nclk at %s: %d sinks, insertion %.3f to %.3f ns, spread %.3f ns" \
  $corner [llength $arrivals] $earliest $worst [expr {$worst - $earliest}]]
puts "worst sink [get_full_name $pin], clock path from the sink back to the port:"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
while {$pin ne ""} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  puts [format "  %8.3f  %-44s %-16s at %7.1f %7.1f" [late_arrival $pin $corner] [get_full_name $pin] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set driver [clock_driver $pin]
  if {$driver eq ""} break
  set pin [clock_input $driver]
}

if {$worst > $limit} {
  puts [format "FAIL clock insertion %.3f ns is over %.3f ns" $worst $limit]
  exit 1
}
puts [format "PASS clock insertion %.3f ns is within %.3f ns" $worst $limit]
