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

# INCREMENTAL ROUTING
global_route -start_incremental

# SRAM READ CAPTURE
# A read is set by the macro's 6.4 ns clock to output, which sizing cannot
# shorten. The clock tree gives each SRAM the lead over its own capture
# registers that its read needs, so this step is expected to skew none, and
# the record gives the count. Should a routed read still miss the setup
# margin, its capture register gets one clock buffer in front of its clock
# pin, so that it captures about 0.1 ns later, if its own launched paths have
# over 1 ns to spare, its D holds by over 0.5 ns and its clock arrives before
# 2.5 ns at the slow corner, which keeps it under the 2.7 ns insertion cap.
# No other register is skewed.
set skew_cell sg13g2_buf_2
set skew_index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clk_skew_*]]
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set from_macro [expr {[get_property $start direction] eq "output" && [string match A_DOUT* [get_property $start lib_pin_name]]}]
  if {$from_macro} {
    lappend candidates [list [get_property $path endpoint] [get_property $path slack]]
  }
}
set skewed {}
foreach candidate $candidates {
  lassign $candidate data_pin setup_slack
  if {[get_property $data_pin lib_pin_name] ne "D"} continue
  set register [get_cells -of_objects $data_pin]
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 2.5} continue
  set launched [find_timing_paths -path_delay max -from $clock_pin]
  if {![llength $launched]} continue
  set launch_slack [get_property [lindex $launched 0] slack]
  set held [find_timing_paths -path_delay min -to $data_pin]
  if {![llength $held]} continue
  set hold_slack [get_property [lindex $held 0] slack]
  if {$launch_slack > 1.0 && $hold_slack > 0.5} {
    lappend skewed [list $register $clock_pin $setup_slack $launch_slack $hold_slack $arrival]
  }
}

# Path ends are freed by the next search or netlist change, so each is read
# at once and the buffers go in afterwards.
foreach entry $skewed {
  lassign $entry register clock_pin setup_slack launch_slack hold_slack arrival
  set inst [sta::sta_to_db_inst $register]
  lassign [$inst getLocation] x y
  set name clk_skew_[incr skew_index]
  insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  puts [format "%s behind %s, setup slack %.3f ns, launched paths %.3f ns, hold %.3f ns, clock %.3f ns" \
    [get_full_name $register] $skew_cell $setup_slack $launch_slack $hold_slack $arrival]
}
puts "SRAM capture registers skewed: [llength $skewed]"

# SLEW AND CAPACITANCE
# A net that detailed routing leaves longer than its global route can break
# the slew limit once extracted. In route-150-2 one AND-OR output of the
# store drove 198 fF over 380 um from a nand3_1, 2.66 ns of slew against
# 2.51 ns at sign-off. Each signal net with a standard-cell pin over 95% of
# the cells' slew limit, or over its own capacitance limit, at the slow
# corner on the extracted parasitics gets a buffer beside its driver that
# takes over all its loads. repair_design does not serve here: in this
# session it has no placement estimate and judges its buffers on wire-load
# models, so in run route-150-3 it left that net as it was, and it split
# nets for fanout whose new buffers then drove up to 338 fF once routed.
# Macro pins keep their own limits, which sign-off judges.
set file [open [lindex $::env(SLOW_LIB_FILES) 0]]
set text [read $file]
close $file
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> cell_slew_limit]} {
  error "no default_max_transition in [lindex $::env(SLOW_LIB_FILES) 0]"
}
set_max_transition [expr {0.95 * $cell_slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -corner slow
set text [sta::redirect_string_end]
set drive_cell sg13g2_buf_4
set drive_index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] eco_drive_*]]
set driven {}
foreach line [split $text "\n"] {
  if {![string match "*(VIOLATED)*" $line]} continue
  regexp {^\s*(\S+)} $line -> name
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "no pin $name from the line: $line"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    puts "macro pin left to its own limit: $line"
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [dict exists $driven [$net getName]]} continue
  set driver {}
  set loads {}
  foreach member [get_pins -of_objects [get_nets -of_objects $pin]] {
    set direction [get_property $member direction]
    if {$direction eq "output"} {
      lassign [[sta::sta_to_db_pin $member] getAvgXY] found x y
      set driver [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    } elseif {$direction eq "input"} {
      lappend loads [get_full_name $member]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "net [$net getName] of $name has no driver or no loads"
  }
  dict set driven [$net getName] [list $driver $loads $line]
}
# Every net is read before the first buffer changes the netlist.
dict for {net entry} $driven {
  lassign $entry location loads line
  set name eco_drive_[incr drive_index]
  insert_buffer -buffer_cell $drive_cell -load_pins [get_pins $loads] -location $location \
    -buffer_name $name -net_name ${name}_net
  puts "$name ($drive_cell) drives the [llength $loads] loads of $net: $line"
}
puts "nets given a driving buffer: [dict size $driven]"

# SRAM INPUT SLEW
# The SRAM views limit the slew at their inputs to 0.5952 ns at the slow
# corner, far below the cells' limit, and a long route to an input can pass
# it once extracted: in rel-11 one GS0 data input saw 0.618 ns at the slow
# corner and one GS3 input 0.382 ns against 0.38 ns at the fast corner. Each
# SRAM input over 90% of its view's limit at the slow corner gets a buffer
# just outside the macro's halo in front of the pin, so that only the short
# wire from the buffer to the pin is left.
set sram_slew_limit ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {![string match */RM_* $lib]} continue
  set file [open $lib]
  set text [read $file]
  close $file
  foreach {match value} [regexp -all -inline {\n\s*max_transition\s*:\s*"?([0-9.]+)} $text] {
    if {$sram_slew_limit eq "" || $value < $sram_slew_limit} {
      set sram_slew_limit $value
    }
  }
}
if {$sram_slew_limit eq ""} {
  error "no pin max_transition in the SRAM views of SLOW_LIB_FILES"
}
set pin_drive_index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] eco_pin_drive_*]]
set pin_driven {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.9 * $sram_slew_limit} continue
    lassign [$iterm getAvgXY] found x y
    set outward [expr {$y - [$box yMin] < [$box yMax] - $y ? -1 : 1}]
    set edge [expr {$outward < 0 ? [$box yMin] : [$box yMax]}]
    set buffer_y [expr {double($edge) / $dbu + $outward * ($::env(MACRO_HALO_UM) + 2.0)}]
    lappend pin_driven [list [get_full_name $pin] [expr {double($x) / $dbu}] $buffer_y $slew]
  }
}
foreach entry $pin_driven {
  lassign $entry name x y slew
  set buffer eco_pin_drive_[incr pin_drive_index]
  insert_buffer -buffer_cell $drive_cell -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name $buffer -net_name ${buffer}_net
  puts [format "%s (%s) drives %s, slew %.3f ns against %.4f ns" $buffer $drive_cell $name $slew $sram_slew_limit]
}
puts "SRAM inputs given a buffer: [llength $pin_driven]"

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

# PORT DIODES
# The chip's own wire to an input pin is judged at the chip against the gates
# behind the pin, which an abstract without antenna figures hides. Each input
# port that drives a gate gets a diode beside its pin, given in the LEF as the
# pin's diffusion area, so that no length of chip wire can charge those gates.
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set port_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {incr gates}
  }
  if {$gates == 0} continue
  set name ant_port_[string map {[ _ ] {}} [$bterm getName]]
  if {[$block findInst $name] ne "NULL"} continue
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  set diode [odb::dbInst_create $block $port_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr port_diodes
}
puts "port diodes added: $port_diodes"

# ANTENNA MARGIN
# The SRAM abstracts understate the metal and gate of each input, so the
# kit's rule read on the merged layout can exceed what check_antennas reads
# from the LEF. On rel-4 the kit's antenna deck, with a driver counted only
# once a layer joins it, read a cumulative ratio of 247 at ST's A_ADDR[6]
# where check_antennas read 192, against a limit of 200 (record antenna-1).
# For standard-cell gates the two agree within 0.4%, which still left one
# gate at 200.03 in the deck against 199.31 here (run antenna-2). In rel-12
# the strict reading of the deck gave 206.98 at a gate of GS2 behind
# A_ADDR[5], where check_antennas read 136.40 on Metal3 before the driver
# joins on Metal4, 1.52 times as much, which a share of 70% let pass (runs
# rel-12 and eco-14). Each input whose cumulative ratio, before its driver
# joins, exceeds 50% of the limit at an SRAM pin, which leaves room for the
# deck to read up to twice as much, or 90% at a standard-cell pin gets a
# diode beside the pin. On rel-12's final database 12 SRAM pins lie above
# 50%. A pin that already has a diode reads the limit of a protected gate
# and is left alone.
set antenna_limit 200.0
set antenna_share(macro) 0.5
set antenna_share(cell) 0.9
set antenna_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set antenna_index 0
foreach inst [$block getInsts] {
  if {[string match ant_margin_* [$inst getName]]} {incr antenna_index}
}

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Inputs on routed signal nets with one driver that is not a tie cell, as
# a dict from pin name to pin, and the count of signal nets not yet routed
proc margin_pins {} {
  set antenna_pins {}
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set drivers {}
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $drivers] != 1 || [string match sg13g2_tie* [lindex $drivers 0]] || ![llength $inputs]} continue
    # A net that this session's repair made has no wires yet. The next round,
    # or the final strict antenna check, judges it.
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      continue
    }
    foreach iterm $inputs {
      dict set antenna_pins [pin_key $iterm] $iterm
    }
  }
  return [list $antenna_pins $unrouted]
}

# One verbose check of every net. A cumulative ratio judged against the
# plain limit is one that no diffusion protects yet. Returns the pins over
# their share as a list of pin name, pin and ratio, and writes them to the
# report named.
proc margin_offenders {name} {
  global antenna_limit antenna_share
  lassign [margin_pins] antenna_pins unrouted
  set verbose_report $::env(BUILD)/reports/$::env(ECO_OUTPUT)_antenna_ratios.txt
  file mkdir [file dirname $verbose_report]
  file delete $verbose_report
  check_antennas -verbose -report_file $verbose_report
  set file [open $verbose_report]
  set pin ""
  set ratio ""
  set worst {}
  set pins_read 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      incr pins_read
      continue
    }
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {$required == $antenna_limit && $ratio ne ""
          && (![dict exists $worst $pin] || $ratio > [dict get $worst $pin])} {
        dict set worst $pin $ratio
      }
      set ratio ""
    }
  }
  close $file
  if {$pins_read == 0} {
    error "check_antennas gave no pin in $verbose_report"
  }
  set log [open $::env(BUILD)/reports/$name w]
  set offenders {}
  dict for {key ratio} $worst {
    if {![dict exists $antenna_pins $key]} continue
    set iterm [dict get $antenna_pins $key]
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    if {$ratio <= $antenna_share($kind) * $antenna_limit} continue
    puts $log [format "%-40s %-56s %-6s %8.2f" [[$iterm getNet] getName] $key $kind $ratio]
    lappend offenders $key $iterm $ratio
  }
  close $log
  puts "pins judged for antenna margin: [dict size $antenna_pins] on routed nets, nets not yet routed: $unrouted, over their share: [expr {[llength $offenders] / 3}]"
  return $offenders
}

# A diode beside each pin of the list, just outside the halo for an SRAM pin.
# Returns the diodes with their pins.
proc add_margin_diodes {offenders} {
  global antenna_master antenna_index
  set block [ord::get_db_block]
  set new_diodes {}
  foreach {key iterm ratio} $offenders {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set height [$antenna_master getHeight]
    if {[[$inst getMaster] isBlock]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 2 * $height}]
      } else {
        set y [expr {[$box yMax] + $height}]
      }
    } else {
      set y [$box yMin]
    }
    set diode [odb::dbInst_create $block $antenna_master ant_margin_$antenna_index]
    incr antenna_index
    $diode setLocation [expr {$x - [$antenna_master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend new_diodes $diode $iterm
    puts [format "diode %s on %s at %s, cumulative ratio %.2f" [$diode getName] [$net getName] $key $ratio]
  }
  return $new_diodes
}

proc report_diodes {new_diodes} {
  global dbu
  foreach {diode iterm} $new_diodes {
    lassign [$iterm getAvgXY] found px py
    lassign [[$diode findITerm A] getAvgXY] found dx dy
    puts [format "diode %s on %s, %.1f um from %s" [$diode getName] [[$iterm getNet] getName] \
      [expr {hypot($px - $dx, $py - $dy) / $dbu}] [pin_key $iterm]]
  }
}

# CHANGED NETS
# Every net of a resized, moved or reconnected cell, and every net listed,
# loses its wires and is routed again. The other wires stay as they are.
proc reroute_changed {before nets} {
  set block [ord::get_db_block]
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
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed again: [dict size $touched]"
}

set new_diodes [add_margin_diodes [margin_offenders $::env(ECO_OUTPUT)_antenna_margin.txt]]
puts "diodes added: [expr {[llength $new_diodes] / 2}]"

detailed_placement
check_placement
report_diodes $new_diodes
reroute_changed $before $moved_nets
global_route -end_incremental

detailed_route -output_drc $::env(BUILD)/reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_CELL)
  detailed_route -output_drc $::env(BUILD)/reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
}
# ANTENNA MARGIN AFTER ROUTING
# Detailed routing also reroutes nets beside the changed ones, so a pin that
# was under its share when judged above can come out over it: in eco-14 the
# first round's routing took GS4's A_DIN[2] over its share. The margin is
# judged again on the routed nets, and new diodes are placed and routed,
# until no pin is over its share; the stage fails if one still is after
# three passes.
for {set pass 1} {1} {incr pass} {
  set offenders [margin_offenders $::env(ECO_OUTPUT)_antenna_margin_routed_$pass.txt]
  if {![llength $offenders]} break
  if {$pass > 3} {
    error "[expr {[llength $offenders] / 3}] pins still over their antenna share after three passes"
  }
  global_route -start_incremental
  set before [instance_state]
  set new_diodes [add_margin_diodes $offenders]
  detailed_placement
  check_placement
  report_diodes $new_diodes
  reroute_changed $before {}
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD)/reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_CELL)
    detailed_route -output_drc $::env(BUILD)/reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
  }
}
check_antennas -report_file $::env(BUILD)/reports/$::env(ECO_OUTPUT)_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage $::env(ECO_OUTPUT)
