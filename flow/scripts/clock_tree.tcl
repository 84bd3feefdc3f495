source flow/scripts/load.tcl
source flow/scripts/clock_arrival.tcl
load_stage 3_3_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A buffer NAME drives the net NAME_net. A net that shares its driver's name
# is read as that instance's pin in SPEF and in the written netlist.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc driver_name {net} {
  return [[[$net getFirstOutput] getInst] getName]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# LANDMARKS
# North macros keep R0. The inner row's bottom edge is the top of the logic
# band, the gap between the west and east macros carries the trunk, and the
# north channel lies between the inner and outer rows.
set die [$block getDieArea]
set band_top [um [$die yMax]]
set channel_top 0.0
set channel_bottom [um [$die yMax]]
set gap_west 0.0
set gap_east [um [$die xMax]]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [um [$box yMin]])}]
  set channel_top [expr {max($channel_top, [um [$box yMin]])}]
  set channel_bottom [expr {min($channel_bottom, [um [$box yMax]])}]
  if {[um [$box xMax]] < $middle} {
    set gap_west [expr {max($gap_west, [um [$box xMax]])}]
  } else {
    set gap_east [expr {min($gap_east, [um [$box xMin]])}]
  }
}
set core_top [um [[$block getCoreArea] yMax]]
set channel_middle [expr {($channel_top + $channel_bottom) / 2.0}]
set band_entry [expr {$band_top - 16.0}]
puts [format "north gap %.2f to %.2f um, north channel %.2f to %.2f um, band top %.2f um" \
  $gap_west $gap_east $channel_bottom $channel_top $band_top]

# CLOCK SINKS
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set pin_box [$clk_port getBBox]
set trunk_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set gates {}
set srams {}
set north_flops {}
set band_flops {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$iterm getAvgXY] found x y
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    dict set gates [$inst getName] $inst
  } elseif {[$master isBlock]} {
    lappend srams $iterm
  } elseif {[um $y] > $band_top} {
    lappend north_flops $iterm
  } else {
    lappend band_flops $iterm
  }
}
puts "clk: [llength $north_flops] flops north of the band, [llength $band_flops] in and below it, [llength $srams] SRAMs, gates [dict keys $gates]"

# SRAM CAPTURE REGISTERS
# The registers that an SRAM's A_DOUT drives sit at its pins. Each SRAM's
# capture registers leave the band trees for a root of their own, so that
# the SRAM's clock can lead exactly these registers by what its read needs
# (SRAM LEADS below).
proc is_buffer {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cells] && [[lindex $cells 0] is_buffer]}]
}

proc capture_clock_pins {macro} {
  set pins {}
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set nets [list [$pin getNet]]
    foreach load [[$pin getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [is_buffer [$inst getMaster]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend pins [$inst findITerm CLK]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set capture_pins [dict create]
foreach macro $macros {
  dict set capture_pins [$macro getName] [capture_clock_pins $macro]
}
set capture_sinks [concat {*}[dict values $capture_pins]]
set north_flops [lmap iterm $north_flops {
  if {$iterm in $capture_sinks} continue
  set iterm
}]
set band_flops [lmap iterm $band_flops {
  if {$iterm in $capture_sinks} continue
  set iterm
}]
dict for {name pins} $capture_pins {
  puts "$name: [llength $pins] capture registers"
}

# A feed runs from its source down the gap, then along the row of its root,
# which is the route that the wire takes. Repeaters split it into equal
# pieces of at most 85% of the tree's buffer distance, so no repair finds a
# long wire on it once the repeaters are legalized.
set feed_spacing [expr {0.85 * $::env(CTS_BUF_DISTANCE_UM)}]

proc clock_feed {name input from_x from_y to_x to_y} {
  set rise [expr {$to_y - $from_y}]
  set run [expr {$to_x - $from_x}]
  set length [expr {abs($rise) + abs($run)}]
  set pieces [expr {int(ceil($length / $::feed_spacing))}]
  if {$pieces <= 1} {
    return $input
  }
  for {set index 0} {$index < $pieces} {incr index} {
    set distance [expr {$length * $index / $pieces}]
    if {$distance <= abs($rise)} {
      set x $from_x
      set y [expr {$from_y + ($rise < 0 ? -$distance : $distance)}]
    } else {
      set x [expr {$from_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}]
      set y $to_y
    }
    set input [clock_buffer ${name}_feed_$index sg13g2_buf_16 $x $y $input]
  }
  return $input
}

proc sink_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  return [list [um $x] [um $y]]
}

# A root is held where it is placed, at the middle of its sinks, until the
# tree is built. The tree builder otherwise moves a root onto its sinks, or
# clones it where they spread, and leaves its feed as one long wire.
proc clock_root {name input from_x from_y sinks} {
  lassign [sink_centre $sinks] x y
  set feed [clock_feed [string range $name 0 end-5] $input $from_x $from_y $x $y]
  set root [clock_buffer $name sg13g2_buf_16 $x $y $feed]
  move_loads $sinks $root
  return $root
}

# The capture registers of one SRAM that are on one clock net get a root of
# their own, fed from the same point as the SRAM's root.
proc capture_root {label macro input from_x from_y} {
  set sinks {}
  foreach pin [dict get $::capture_pins [$macro getName]] {
    if {[$pin getNet] eq $::capture_net($label)} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    return {}
  }
  # Where the SRAM's own feed on this clock net exists, the capture root
  # shares it, so each macro takes one load on the trunk and no split buffer
  # stands between the trunk and the SRAM.
  set key [list $label [$macro getName]]
  if {[dict exists $::macro_feeds $key]} {
    lassign [dict get $::macro_feeds $key] input from_x from_y
  }
  set name ${label}_capture_[string range [lindex [split [$macro getName] .] end-1] 2 end]
  return [list [clock_root ${name}_root $input $from_x $from_y $sinks]]
}

# Each SRAM clock pin gets a root of its own just outside the macro's halo,
# since the macros lie far apart with a single clock pin each.
proc sram_root {label pin input from_x from_y} {
  set macro [$pin getInst]
  set name ${label}_sram_[string range [lindex [split [$macro getName] .] end-1] 2 end]
  set box [$macro getBBox]
  lassign [$pin getAvgXY] found x y
  set outward [expr {$y - [$box yMin] < [$box yMax] - $y ? -1 : 1}]
  set root_y [expr {[um $y] + $outward * ($::env(MACRO_HALO_UM) + 4.0)}]
  set feed [clock_feed $name $input $from_x $from_y [um $x] $root_y]
  dict set ::macro_feeds [list $label [$macro getName]] [list $feed [um $x] $root_y]
  set root [clock_buffer ${name}_root sg13g2_buf_16 [um $x] $root_y $feed]
  move_loads [list $pin] $root
  return $root
}
set macro_feeds [dict create]

# TRUNK
# Strong repeaters run straight down the north gap. The north channel and the
# flops above the band branch off halfway, and the band is fed at its top
# edge, where the two clock gates sit.
set trunk_top [clock_buffer clk_trunk_top sg13g2_buf_16 $trunk_x [expr {$core_top - 12.0}] $clk_net]
set trunk_channel [clock_buffer clk_trunk_channel sg13g2_buf_16 $trunk_x $channel_middle $trunk_top]
set trunk_band [clock_buffer clk_trunk_band sg13g2_buf_16 $trunk_x $band_entry $trunk_channel]

# GATE ROWS
# The clock gates of the rarely loaded registers take the trunk through a row
# buffer on each side, and the free branch's feed takes the west one, so
# that the band entry drives no more than the kit's fanout of eight: the two
# datapath gates, the two rows and the SRAM feeds. No split buffer then
# stands between the band entry and an SRAM, and the datapath gates, whose
# large trees are the latest branches, take the trunk directly.
set gate_count [dict size $gates]
set row_reach [expr {24.0 * (($gate_count + 1) / 2 + 1) / 2.0}]
set gate_rows [dict create]
foreach side {-1 1} label {west east} {
  dict set gate_rows $side [clock_buffer clk_gate_row_$label sg13g2_buf_16 \
    [expr {$trunk_x + $side * $row_reach}] $band_entry $trunk_band]
}

set north [clock_root clk_north_root $trunk_channel $trunk_x $channel_middle $north_flops]
set free [clock_root clk_free_root [dict get $gate_rows -1] [expr {$trunk_x - $row_reach}] $band_entry $band_flops]
set register_roots [list $north $free]

# EARLY SRAM CLOCK
# The SRAM clock pins branch off the trunk ahead of every balanced tree, the
# north rows from the channel repeater and the others from the band entry,
# so each macro is clocked ahead of the registers that drive its inputs and
# of its own capture registers (SRAM LEADS below). This meets the macros'
# long input hold and their 6.4 ns read without delay cells.
set sram_roots [dict create]
foreach pin $srams {
  lassign [$pin getAvgXY] found x y
  if {[um $y] > $channel_bottom} {
    dict set sram_roots [[$pin getInst] getName] [sram_root clk $pin $trunk_channel $trunk_x $channel_middle]
  } else {
    dict set sram_roots [[$pin getInst] getName] [sram_root clk $pin $trunk_band $trunk_x $band_entry]
  }
}

# Capture roots on clk share their SRAM's feed. Capture registers on clk of
# an SRAM on another net take the channel repeater at the north rows' pins,
# else the band entry.
set capture_net(clk) $clk_net
set capture_roots [dict create]
foreach macro $macros {
  set pins [dict get $capture_pins [$macro getName]]
  if {![llength $pins]} continue
  lassign [sink_centre $pins] x y
  if {$y > $channel_bottom} {
    set roots [capture_root clk $macro $trunk_channel $trunk_x $channel_middle]
  } else {
    set roots [capture_root clk $macro $trunk_band $trunk_x $band_entry]
  }
  dict lappend capture_roots [$macro getName] {*}$roots
}

# CLOCK GATES
# Every gate takes the trunk, directly or through its side's row buffer, so
# no gate sits inside a balanced tree or behind another gate. They stand in a row at the band entry, on
# both sides of the trunk, in name order. A strong buffer beside each gate
# drives the feeds of its roots, and those of the SRAMs behind it (RB0, RB1).
set slot 0
foreach name [lsort [dict keys $gates]] {
  set gate [dict get $gates $name]
  set side [expr {$slot % 2 ? 1 : -1}]
  set gate_x [expr {$trunk_x + $side * 24.0 * ($slot / 2 + 1)}]
  set gate_y [expr {$band_entry - 8.0}]
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $gate setPlacementStatus PLACED
  set sinks [llength [[[$gate findITerm GCLK] getNet] getITerms]]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [expr {$sinks > 512 ? $trunk_band : [dict get $gate_rows $side]}]

  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set label clk_[regsub -all {[^A-Za-z0-9]+} [regsub {^clk_} [$gated getName] {}] _]
  set capture_net($label) $gated
  set gated_flops {}
  set gated_srams {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal] || $iterm in $capture_sinks} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend gated_srams $iterm
    } else {
      lappend gated_flops $iterm
    }
  }
  set drive_y [expr {$gate_y - 8.0}]
  set drive [clock_buffer ${label}_drive sg13g2_buf_16 $gate_x $drive_y $gated]
  if {[llength $gated_flops]} {
    lappend register_roots [clock_root ${label}_root $drive $gate_x $drive_y $gated_flops]
  }
  foreach pin $gated_srams {
    dict set sram_roots [[$pin getInst] getName] [sram_root $label $pin $drive $gate_x $drive_y]
  }
  foreach macro $macros {
    dict lappend capture_roots [$macro getName] {*}[capture_root $label $macro $drive $gate_x $drive_y]
  }
  puts "$name: [llength $gated_flops] flops, [llength $gated_srams] SRAMs, label $label"
  incr slot
}

set register_roots [concat $register_roots {*}[dict values $capture_roots]]

# GATES ON PCLK
# A gated pclk net gets a tree of its own below the pclk tree.
set pclk_gated {}
foreach iterm [[$block findNet pclk] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    $gated setSigType CLOCK
    # The tree builder cannot find a net whose name holds brackets.
    $gated rename pclk_[regsub -all {[^A-Za-z0-9]+} [regsub {^pclk_} [$gated getName] {}] _]
    lappend pclk_gated [$gated getName]
  }
}
puts "gated pclk nets: $pclk_gated"

foreach net [concat [list $clk_net $trunk_top $trunk_channel $trunk_band] [dict values $gate_rows]] {
  $net setSigType CLOCK
}

# BALANCED TREES
# Each branch gets its own tree below the root buffers placed above. The
# kit's fanout limit of eight binds clock nets too.
set held {}
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] || [dict exists $gates [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set branches [lmap net $register_roots {$net getName}]
clock_tree_synthesis -clk_nets [concat $branches pclk $pclk_gated] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE_UM)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# LONG CLOCK WIRES
# The builder can leave a leg between two levels of a wide tree longer than
# its buffer distance, and such a leg breaks the clock slew limit once routed.
repair_clock_nets -max_wire_length $::env(CTS_BUF_DISTANCE_UM)

# CLOCK FANOUT
# The builder can leave a top buffer over the kit's fanout limit of eight.
# Its loads are split by position behind new buffers of eight loads each.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  puts "[$net getName]: [llength $loads] loads split into $groups groups"
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set split [clock_buffer [$net getName]_split_$group [[[$driver getInst] getMaster] getName] [um $x] [um $y] $net]
    move_loads [lmap member $members {lindex $member 2}] $split
  }
}

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival once the tree is built,
# so the constraints are read again.
odb::dbBoolProperty_create $block clock_tree_built 1
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# BRANCH BALANCE
# The tree builder balances each branch on its own, and the gated branches
# start a gate delay later. Every earlier register branch gets buffers ahead
# of its root until its mean arrival at the slow corner meets the latest.
set register_roots [lmap net $register_roots {driver_name $net}]
set step 0.14                                  ;# one sg13g2_buf_4 into a root buffer
for {set round 0} {$round < 2} {incr round} {
  set branches [clock_branches slow]
  set means [dict create]
  foreach root $register_roots {
    dict set means $root [mean_arrival [dict get $branches $root]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  foreach root $register_roots {
    set count [expr {int(floor(($target - [dict get $means $root]) / $step))}]
    puts [format "round %d: %-22s mean %.3f ns, %d delay buffers" $round $root [dict get $means $root] $count]
    set input [[$block findInst $root] findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      lassign [$input getAvgXY] found x y
      set delay [clock_buffer ${root}_delay_${round}_$index sg13g2_buf_4 [um $x] [um $y] [$input getNet]]
      $input disconnect
      $input connect $delay
    }
  }
  estimate_parasitics -placement
}

# SRAM LEADS
# An SRAM's read takes 6.4 ns from its clock at the slow corner, so its
# clock pin must lead its own capture registers by what the read needs, and
# lead the registers that drive its inputs by about 1 ns for the macro's long
# input hold. Each SRAM is first delayed by whole buffers while it keeps both
# leads: over 1 ns ahead of the register branches, and its read over the
# margin. A read still under the margin then delays the SRAM's capture roots
# instead, so no capture register needs a skew buffer later. The margin
# covers what routing costs a read after this placement estimate.
set early 1.0
set read_margin 0.3
set register_names $register_roots                 ;# names since BRANCH BALANCE
set capture_names [dict create]
dict for {macro nets} $capture_roots {
  dict set capture_names $macro [lmap net $nets {driver_name $net}]
}
set macro_names [dict keys $sram_roots]
set sram_names [dict create]
dict for {macro net} $sram_roots {
  dict set sram_names $macro [driver_name $net]
}

proc read_slack {macro} {
  set pins [get_pins -quiet $macro/A_DOUT*]
  if {![llength $pins]} {
    return ""
  }
  set paths [find_timing_paths -path_delay max -from $pins -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc delay_root {root count tag} {
  set input [[[ord::get_db_block] findInst $root] findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    lassign [$input getAvgXY] found x y
    set delay [clock_buffer ${root}_${tag}_$index sg13g2_buf_4 [um $x] [um $y] [$input getNet]]
    $input disconnect
    $input connect $delay
  }
}

set sram_delays [dict create]
set capture_delays [dict create]
set branches [clock_branches slow]
set target [tcl::mathfunc::max {*}[lmap root $register_names {mean_arrival [dict get $branches $root]}]]
foreach macro $macro_names {
  set root [dict get $sram_names $macro]
  set arrival [mean_arrival [dict get $branches $root]]
  set slack [read_slack $macro]
  if {$slack eq ""} {
    puts "$macro: no read path"
    set slack $read_margin
  }
  set room [expr {min($target - $arrival - $early, $slack - $read_margin)}]
  set count [expr {max(0, int(floor($room / $step)))}]
  delay_root $root $count delay
  dict set sram_delays $macro $count
}
estimate_parasitics -placement

foreach macro $macro_names {
  set slack [read_slack $macro]
  if {$slack eq "" || $slack >= $read_margin || ![dict exists $capture_names $macro]} continue
  set count [expr {int(ceil(($read_margin - $slack) / $step))}]
  foreach root [dict get $capture_names $macro] {
    delay_root $root $count capture
  }
  dict set capture_delays $macro $count
}
estimate_parasitics -placement

set branches [clock_branches slow]
foreach macro $macro_names {
  set arrival [mean_arrival [dict get $branches [dict get $sram_names $macro]]]
  set captures {}
  foreach root [expr {[dict exists $capture_names $macro] ? [dict get $capture_names $macro] : {}}] {
    lappend captures {*}[lmap sink [dict get $branches $root] {lindex $sink 0}]
  }
  set lead [expr {[llength $captures] ? [format %.3f [expr {[tcl::mathfunc::min {*}$captures] - $arrival}]] : "none"}]
  puts [format "%-28s clock %.3f ns, %.3f ns ahead of the registers, lead over its capture registers %s ns, read slack %.3f ns, %d delay buffers, %d on its capture roots" \
    $macro $arrival [expr {$target - $arrival}] $lead [read_slack $macro] [dict get $sram_delays $macro] \
    [expr {[dict exists $capture_delays $macro] ? [dict get $capture_delays $macro] : 0}]]
}

detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
set branches [clock_branches slow]
set report [open $::env(BUILD)/reports/4_1_clock_branches.txt w]
dict for {branch sinks} $branches {
  set times [lmap sink $sinks {lindex $sink 0}]
  set line [format "%-26s %5d sinks  %.3f to %.3f ns, mean %.3f ns" $branch [llength $sinks] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_arrival $sinks]]
  puts $line
  puts $report $line
}
close $report
report_clock_skew -setup
report_stage 4_1_clock_tree
save_stage 4_1_clock_tree
