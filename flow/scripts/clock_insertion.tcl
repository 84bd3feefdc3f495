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

set insertion_failed [expr {$worst > $limit}]
if {$insertion_failed} {
  puts [format "FAIL clock insertion %.3f ns is over %.3f ns" $worst $limit]
} else {
  puts [format "PASS clock insertion %.3f ns is within %.3f ns" $worst $limit]
}

# SRAM LEADS
# An SRAM's read takes 6.4 ns from its clock at the slow corner, so its clock
# pin must lead its own capture registers: those whose D its A_DOUT drives,
# directly or through buffers. The lead is the earliest capture register's
# arrival less the SRAM's, and the read needs that lead less the worst setup
# slack of the paths from A_DOUT. A lead below the need fails.
proc capture_clock_pins {macro} {
  set pins {}
  set nets [get_nets -quiet -of_objects [get_pins -quiet $macro/A_DOUT*]]
  while {[llength $nets]} {
    set next {}
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set clock_pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
      if {[get_property $load lib_pin_name] eq "D" && [llength $clock_pins]} {
        lappend pins {*}$clock_pins
      } elseif {[[get_property $cell liberty_cell] is_buffer]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  return $pins
}

set lead_failures 0
puts [format "\n%-28s %8s %8s %8s %8s %8s" SRAM clock capture lead slack need]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getName]
  set clock [late_arrival [get_pins $macro/A_CLK] $corner]
  set captures [lmap pin [capture_clock_pins $macro] {late_arrival $pin $corner}]
  set paths [find_timing_paths -path_delay max -from [get_pins $macro/A_DOUT*] -group_path_count 1]
  if {$clock eq "" || ![llength $captures] || ![llength $paths]} {
    puts "FAIL $macro: no clock arrival, capture register or read path"
    incr lead_failures
    continue
  }
  set capture [tcl::mathfunc::min {*}$captures]
  set lead [expr {$capture - $clock}]
  set slack [get_property [lindex $paths 0] slack]
  set need [expr {$lead - $slack}]
  puts [format "%-28s %8.3f %8.3f %8.3f %8.3f %8.3f %s" $macro $clock $capture $lead $slack $need \
    [expr {$lead >= $need ? "" : "FAIL lead below the read's need"}]]
  if {$lead < $need} {
    incr lead_failures
  }
}
if {$lead_failures} {
  puts "FAIL $lead_failures SRAM leads below what their reads need"
} else {
  puts "PASS every SRAM's clock leads its capture registers by what its read needs"
}
if {$insertion_failed || $lead_failures} {
  exit 1
}

