source flow/scripts/load.tcl

# TARGETS
set target_die {0 0 1965.60 1572.48}
set target_core {10.08 11.34 1955.52 1561.14}
set target_aspect 1.25
set target_utilization 0.53
set target_channel 90.0
set target_signal_layers {Metal2 Metal5}
set target_supply_layer TopMetal1
set target_chains {clk 9 pclk 1}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/3_3_detail_place.odb"}]
read_libraries
read_db $database
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

puts "checking $database"

# FLOW SETTINGS
set settings [list \
  DIE_AREA $target_die \
  CORE_AREA $target_core \
  MACRO_CHANNEL_UM $target_channel \
  MIN_ROUTING_LAYER [lindex $target_signal_layers 0] \
  MAX_ROUTING_LAYER [lindex $target_signal_layers 1] \
  SCAN_CHAINS_CLK [dict get $target_chains clk] \
  SCAN_CHAINS_PCLK [dict get $target_chains pclk]]
foreach {name target} $settings {
  set value $::env($name)
  set same [expr {[string is double -strict $target] ? $value == $target : $value eq $target}]
  verdict "setting $name" $same "$value, target $target"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set same_outline 1
foreach value $outline target [concat $target_die $target_core] {
  if {![near $value $target 0.001]} { set same_outline 0 }
}
verdict "fixed outline" $same_outline [format "die %.2f %.2f %.2f %.2f, core %.2f %.2f %.2f %.2f um" {*}$outline]
verdict "die aspect" [near $aspect $target_aspect 0.001] \
  [format "%.2f x %.2f um, %.4f" $die_width $die_height $aspect]

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict "core margin" [expr {[tcl::mathfunc::min {*}$margins] > 0 && [tcl::mathfunc::max {*}$margins] <= 20}] \
  "[format %.2f [tcl::mathfunc::min {*}$margins]] to [format %.2f [tcl::mathfunc::max {*}$margins]] um, no ring"

# STARTING UTILIZATION
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
  verdict "start utilization" 0 "the floorplan left no synth_cell_area"
} else {
  # The outline is fixed at the release 1.1 freeze. The starting utilization
  # may not pass 53%, and may lie at most half a point below it.
  set utilization [expr {([$property getValue] + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  verdict "start utilization" [expr {$utilization <= $target_utilization && $utilization >= $target_utilization - 0.005}] \
    [format "%.2f%% (cells %.0f um2 and macros %.0f um2 over the core)" [expr {100 * $utilization}] [$property getValue] $macro_area]
}

# MACRO ROWS
# label master name edge row side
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
verdict "macro count" [expr {[llength $macros] == [llength $rows] / 6}] "[llength $macros] macros"

foreach {label master pattern edge row side} $rows {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict "macro $label" 0 "[llength $found] instances of $master named $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set macro($label) $box
  set orientation [$inst getOrient]
  set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  set status [$inst getPlacementStatus]
  set fixed [expr {$status in {FIRM LOCKED COVER}}]
  set facing [expr {$edge eq "north" ? $orientation eq "R0" : $orientation eq "MX"}]
  if {$row eq "outer"} {
    set stacked [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set place "flush with the core $edge edge"
  } else {
    set stacked 0
    set place "no outer macro"
    foreach {other - - other_edge other_row other_side} $rows {
      if {$other_edge eq $edge && $other_row eq "outer" && $other_side eq $side && [info exists macro($other)]} {
        if {$edge eq "north"} {
          set low [$box yMax]
          set high [$macro($other) yMin]
        } else {
          set low [$macro($other) yMax]
          set high [$box yMin]
        }
        set channel [um [expr {$high - $low}]]
        set channel_rows 0
        foreach channel_row [$block getRows] {
          set area [$channel_row getBBox]
          if {[$area yMin] >= $low && [$area yMax] <= $high && [$area xMax] > [$box xMin] && [$area xMin] < [$box xMax]} {
            incr channel_rows
          }
        }
        set stacked [expr {[near $channel $target_channel 1.0] && $channel_rows > 0}]
        set place [format "channel %.2f um with %d rows to %s" $channel $channel_rows $other]
      }
    }
  }
  verdict "macro $label" [expr {$flush && $fixed && $facing && $stacked}] \
    "$edge $row $side, $orientation, [expr {$flush ? "flush" : "not flush"}] $side, $place, $status"
}

# HALOS
# Rows are cut around every macro, so no row and no cell may come closer
# than the halo.
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu) - 1}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > [lindex $keepout 0] && [$area xMin] < [lindex $keepout 2] && [$area yMax] > [lindex $keepout 1] && [$area yMin] < [lindex $keepout 3]} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
}
verdict "macro halos" [expr {[llength $intruders] == 0}] \
  "[expr {[llength $intruders] ? [lrange $intruders 0 2] : "no row within $::env(MACRO_HALO_UM) um of a macro"}]"

# PINS
set band_bottom 0
set band_top [$die yMax]
foreach {label box} [array get macro] {
  if {$label in {RB0 GS4 ST RB1}} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set south_gap [list [expr {max([$macro(RB0) xMax], [$macro(ST) xMax])}] [expr {min([$macro(GS4) xMin], [$macro(RB1) xMin])}]]
set north_gap [list [$macro(GS2) xMax] [$macro(GS3) xMin]]

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [$shape getTechLayer] $shape]
    }
  }
  return {}
}

set misplaced {}
set layers {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set placed [pin_box $bterm]
  if {$placed eq {}} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $placed layer shape
  dict incr layers [$layer getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  switch -glob $name {
    vi_* {
      set good [expr {[$shape xMin] == [$die xMin] && $y > $band_bottom && $y < $band_top}]
      set where "west, in the logic band"
    }
    vo_* {
      set good [expr {[$shape xMax] == [$die xMax] && $y > $band_bottom && $y < $band_top}]
      set where "east, in the logic band"
    }
    clk - rst_n {
      set good [expr {[$shape yMax] == [$die yMax] && $x > [lindex $north_gap 0] && $x < [lindex $north_gap 1]}]
      set where "north, in the central gap"
    }
    default {
      set good [expr {[$shape yMin] == [$die yMin] && $x > [lindex $south_gap 0] && $x < [lindex $south_gap 1]}]
      set where "south, in the central gap"
    }
  }
  if {!$good} {
    lappend misplaced [format "%s at %.1f %.1f is not %s" $name [um $x] [um $y] $where]
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ", "] : "$signal_pins signal pins on their edges"}]

# LAYERS
set allowed {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq [lindex $target_signal_layers 0]} { set inside 1 }
  if {$inside && [$layer getType] eq "ROUTING"} { lappend allowed [$layer getName] }
  if {[$layer getName] eq [lindex $target_signal_layers 1]} { set inside 0 }
}
set stray [lsearch -all -inline -not -regexp [dict keys $layers] "^([join $allowed |])\$"]
verdict "pin layers" [expr {[llength $stray] == 0}] "signal pins on [dict keys $layers], allowed $allowed"

set supply_layers {}
set top_metal2 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict incr supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
verdict "supply pins" [expr {[dict keys $supply_layers] eq [list $target_supply_layer]}] "on [dict keys $supply_layers]"
verdict "TopMetal2 free" [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan data pins to
# its scan_out port, passing buffers that repair may have added.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc fanout_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc scan_loads {net} {
  set loads {}
  set reached {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend reached [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $reached]
}

set domain {}
foreach clock [dict keys $target_chains] {
  foreach register [all_registers -cells -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $register] getName] $clock
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops [$inst getName]
  }
}

set enable_nets {}
foreach net [fanout_nets [[$block findBTerm scan_en] getNet]] {
  dict set enable_nets [$net getName] 1
}

set chained {}
set lengths {}
set index 0
set chain_problems {}
foreach {clock count} $target_chains {
  for {set k 0} {$k < $count} {incr k; incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    set last ""
    while {$net ne "NULL"} {
      lassign [scan_loads $net] loads reached
      if {"scan_out\[$index\]" in $reached} {
        set ended 1
        break
      }
      if {[llength $loads] != 1} {
        lappend chain_problems "chain $index breaks after [llength $chained] flops with [llength $loads] scan loads"
        break
      }
      set flop [lindex $loads 0]
      set name [$flop getName]
      if {[dict exists $chained $name]} {
        lappend chain_problems "chain $index loops at $name"
        break
      }
      dict set chained $name $index
      set flop_clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
      if {$flop_clock ne $clock} {
        lappend chain_problems "chain $index ($clock) holds $name on $flop_clock"
      }
      set enable [[$flop findITerm SCE] getNet]
      if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
        lappend chain_problems "$name is not on scan_en"
      }
      incr length
      set last $name
      set net [[$flop findITerm Q] getNet]
    }
    if {!$ended} {
      lappend chain_problems "chain $index does not reach scan_out\[$index\]"
    }
    if {[string match *meta* $last]} {
      lappend chain_problems "chain $index ends on synchronizer stage $last"
    }
    dict lappend lengths $clock $length
    puts [format "     chain %d %-5s %5d flops" $index $clock $length]
  }
}
set missing [expr {[llength $scan_flops] - [dict size $chained]}]
verdict "scan chains" [expr {[llength $chain_problems] == 0 && $missing == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 2] ", "] : "$index chains, every one of [llength $scan_flops] scan flops on one, no clock mixed"}]

set spread 0
foreach {clock values} $lengths {
  set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
}
verdict "chain balance" [expr {$spread <= 2}] "lengths $lengths, spread $spread within a domain"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures items)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
