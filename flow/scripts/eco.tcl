source flow/scripts/load.tcl
source flow/scripts/timing_report.tcl
load_stage $::env(ECO_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIGN-OFF PARASITICS
# Written by eco_extract.tcl in a session of its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD)/eco/$::env(ECO_INPUT)_$corner.spef
}
report_corners "before the ECO:"

proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

remove_fillers
set before [instance_state]
set moved_nets {}

# CLOCK PIN SLEW
# The tree builder can leave a register on an upper-level clock net whose
# driver sits beyond a macro, and the detoured wire then gives that clock pin
# more slew than the limit (150 ps at the typical corner, about 180 ps at the
# slow one). Each register clock pin over 150 ps at the slow corner moves to
# the nearest leaf buffer on the same net that has room for one more sink.
set slew_limit 0.150
set reach [expr {round(100.0 * $dbu)}]

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set best {}
  foreach sibling [$net getITerms] {
    set leaf [$sibling getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]] || [[$sibling getMTerm] getName] ne "A"} continue
    set leaf_net [[$leaf findITerm X] getNet]
    if {[sink_count $leaf_net] >= 8} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $reach && (![llength $best] || $distance < [lindex $best 0])} {
      set best [list $distance $leaf_net]
    }
  }
  if {![llength $best]} {
    error "no leaf buffer with room near [$inst getName] on [$net getName]"
  }
  set leaf_net [lindex $best 1]
  $iterm disconnect
  $iterm connect $leaf_net
  lappend moved_nets $net $leaf_net
  puts [format "%s moved from %s to %s, %.1f um from its new driver" [$inst getName] [$net getName] \
    [$leaf_net getName] [expr {[lindex $best 0] / double($dbu)}]]
}

set setup_margin 0.2

# USEFUL SKEW
# The multiplier in u_refine has 7.7 ns of gates from its operand registers
# to its product registers, which sizing alone could not bring under the
# margin (run eco-3). A register that misses the margin while its own
# paths have more than 1 ns to spare, and whose D pin holds by more than
# 0.5 ns, gets one clock buffer in front of its clock pin, so that it captures
# about 0.12 ns later. The buffer is the only load of its net, and its input
# takes the register's place on the leaf net, whose fanout stays the same.
set skew_cell sg13g2_buf_2
set skew_index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clk_skew_*]]
global_route -start_incremental
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
  lappend candidates [list [get_property $path endpoint] [get_property $path slack]]
}
set skewed {}
foreach candidate $candidates {
  lassign $candidate data_pin setup_slack
  if {[get_property $data_pin lib_pin_name] ne "D"} continue
  set register [get_cells -of_objects $data_pin]
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  set launched [find_timing_paths -path_delay max -from $clock_pin]
  if {![llength $launched]} continue
  set launch_slack [get_property [lindex $launched 0] slack]
  set held [find_timing_paths -path_delay min -to $data_pin]
  if {![llength $held]} continue
  set hold_slack [get_property [lindex $held 0] slack]
  if {$launch_slack > 1.0 && $hold_slack > 0.5} {
    lappend skewed [list $register $clock_pin $setup_slack $launch_slack $hold_slack]
  }
}

# Path ends are freed by the next search or netlist change (a crash in
# getProperty), so each is read at once and the buffers go in afterwards.
foreach entry $skewed {
  lassign $entry register clock_pin setup_slack launch_slack hold_slack
  set inst [sta::sta_to_db_inst $register]
  lassign [$inst getLocation] x y
  set name clk_skew_[incr skew_index]
  insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  puts [format "%s on %s behind %s, setup slack %.3f ns, launched paths %.3f ns, hold %.3f ns" \
    [get_full_name $register] [[[$inst findITerm CLK] getNet] getName] $skew_cell $setup_slack $launch_slack $hold_slack]
}

# SETUP AND HOLD
# Setup is repaired by sizing alone, and hold by the few delay cells that it
# needs, so the placement barely moves. Pin swaps and buffer removal are left
# out, because a net that they change no longer fits its extracted
# parasitics: with pin swaps the repair saw +0.204 ns where sign-off then read
# -0.019 ns (run rel-2). Removing a buffer inside the incremental session also
# stops the router (RSZ-0074). The stage runs two rounds, each on a fresh
# extraction, with a margin of 0.2 ns.
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ANTENNA MARGIN AT THE SRAM PINS
# The SRAM abstracts understate the metal and gate of each input, so the
# kit's rule read on the merged layout can exceed what check_antennas reads
# from the LEF. On rel-4 the kit's antenna deck, with a driver counted only
# once a layer joins it, read a cumulative ratio of 247 at ST's A_ADDR[6]
# where check_antennas read 192, against a limit of 200 (record antenna-1).
# Each SRAM input whose cumulative ratio exceeds 70% of the limit before its
# driver joins gets a diode beside the pin. A pin that already has a diode
# reads the limit of a protected gate and is left alone.
set antenna_limit 200.0
set antenna_share 0.7
set antenna_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set antenna_index 0
foreach inst [$block getInsts] {
  if {[string match ant_sram_* [$inst getName]]} {incr antenna_index}
}
set antenna_report $::env(BUILD)/reports/$::env(ECO_OUTPUT)_sram_antennas.txt
file mkdir [file dirname $antenna_report]
set antenna_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set drivers {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        lappend drivers [[[$it getInst] getMaster] getName]
      }
    }
    if {[llength $drivers] != 1 || [string match sg13g2_tie* [lindex $drivers 0]]} continue
    dict lappend antenna_pins [$net getName] $iterm
  }
}
set log [open $antenna_report w]
set unrouted 0
foreach name [dict keys $antenna_pins] {
  set net [$block findNet $name]
  # A net that this session's repair made has no wires yet. The next round,
  # or the final strict antenna check, judges it.
  if {[$net getWire] eq "NULL"} {
    puts $log [format "%-40s not routed yet" $name]
    incr unrouted
    continue
  }
  set text_file $::env(BUILD)/reports/antenna_net.txt
  file delete $text_file
  tee -quiet -file $text_file "check_antennas -net {$name} -verbose"
  set file [open $text_file]
  set lines [split [read $file] "\n"]
  close $file
  if {![llength [lsearch -all -regexp $lines {Pin:}]]} {
    error "check_antennas gave no pin for $name"
  }
  set pin ""
  set worst {}
  for {set k 0} {$k < [llength $lines]} {incr k} {
    set line [lindex $lines $k]
    if {[regexp {Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]
        && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} [lindex $lines [expr {$k + 1}]] -> required]
        && $required == $antenna_limit} {
      if {![dict exists $worst $pin] || $ratio > [dict get $worst $pin]} {
        dict set worst $pin $ratio
      }
    }
  }
  foreach iterm [dict get $antenna_pins $name] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $worst $key]} continue
    set ratio [dict get $worst $key]
    puts $log [format "%-40s %-36s %8.2f" $name $key $ratio]
    if {$ratio <= $antenna_share * $antenna_limit} continue
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set height [$antenna_master getHeight]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - 2 * $height}]
    } else {
      set y [expr {[$box yMax] + $height}]
    }
    set diode [odb::dbInst_create $block $antenna_master ant_sram_$antenna_index]
    incr antenna_index
    $diode setLocation [expr {$x - [$antenna_master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts [format "diode %s on %s at %s, cumulative ratio %.2f" [$diode getName] $name $key $ratio]
  }
}
close $log
puts "SRAM input nets judged for antenna margin: [expr {[dict size $antenna_pins] - $unrouted}], not yet routed: $unrouted"
detailed_placement
check_placement
foreach diode [$block getInsts] {
  if {![string match ant_sram_* [$diode getName]]} continue
  set net [[$diode findITerm A] getNet]
  set distance {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found px py
      lassign [[$diode findITerm A] getAvgXY] found dx dy
      lappend distance [expr {hypot($px - $dx, $py - $dy) / $dbu}]
    }
  }
  puts [format "diode %s on %s, %.1f um from the SRAM pin" [$diode getName] [$net getName] [tcl::mathfunc::min {*}$distance]]
}

# CHANGED NETS
# Every net of a resized, moved or reconnected cell loses its wires and is
# routed again. The other wires stay as they are.
set after [instance_state]
set touched {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set inst [$block findInst $name]
  puts "changed [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $moved_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

detailed_route -output_drc $::env(BUILD)/reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_CELL)
  detailed_route -output_drc $::env(BUILD)/reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
}
check_antennas -report_file $::env(BUILD)/reports/$::env(ECO_OUTPUT)_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage $::env(ECO_OUTPUT)
