source flow/scripts/load.tcl
load_stage 3_2_scan_chains

set block [ord::get_db_block]

# TIE CELLS
# Synthesis leaves one tie cell of each kind, which holds every SRAM's BIST
# pins and the reset pin of every flop that has none. Give each group of
# eight neighbouring loads, the kit's fanout limit, a tie cell of its own, so
# the ties stay shared and short.
proc split_tie {tie} {
  set block [ord::get_db_block]
  set stripe [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]

  set keyed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set band [expr {$y / $stripe}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
  }
  set loads [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # A group closes at eight loads, or at a load 100 um from its first, so no
  # tie net runs along a whole macro edge. Ports stay on the first tie cell
  # and count among its loads.
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  set size [expr {8 - [llength [$net getBTerms]]}]
  set groups {}
  set group {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {[llength $group] >= $size || ([llength $group] && abs($x - $start_x) + abs($y - $start_y) > $reach)} {
      lappend groups $group
      set group {}
      set size 8
    }
    if {![llength $group]} {
      set start_x $x
      set start_y $y
    }
    lappend group $load
  }
  lappend groups $group

  set count 0
  foreach group $groups {
    if {$count == 0} {
      set cell $tie
    } else {
      set name "[$tie getName]_$count"
      set cell [odb::dbInst_create $block [$tie getMaster] $name]
      # A net may not share its name with an instance in the written netlist.
      set net [odb::dbNet_create $block "${name}_net"]
      [$cell findITerm [[$output getMTerm] getName]] connect $net
    }
    set x 0
    set y 0
    foreach iterm $group {
      if {$count > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    if {[llength $group]} {
      $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $cell setPlacementStatus PLACED
    }
    incr count
  }
  puts "[$tie getName]: [llength $loads] loads on $count tie cells"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    split_tie $inst
  }
}

estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design
detailed_placement

# SETUP REPAIR
# Sizing and buffering at placement judge whether the netlist can close.
# Hold waits for the clock tree.
repair_timing -setup -skip_last_gasp
detailed_placement

check_placement
global_connect

estimate_parasitics -placement
report_stage 3_3_detail_place

save_stage 3_3_detail_place
