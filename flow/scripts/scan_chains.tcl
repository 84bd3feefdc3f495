source flow/scripts/load.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {40 * $dbu}]

proc scan_flops {clock edge} {
  set flops {}
  foreach register [all_registers -cells -$edge $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# ORDER
# Flops are ordered along a serpentine of 40 um stripes, west to east and
# back, and the order is cut into chains of equal length. A synchronizer's
# first stage is kept right ahead of its second stage, so that in shift mode
# it still feeds only that flop and never ends a chain.
proc serpentine {flops} {
  set keyed {}
  foreach unit [sync_units $flops] {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {$y / $::stripe}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc sync_units {flops} {
  set followers {}
  foreach flop $flops {
    if {![string match *meta* [$flop getName]]} continue
    set loads {}
    foreach iterm [[net_of $flop Q] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [[$load getMTerm] getName] eq "D" && [$load getInst] in $flops} {
      dict set followers $flop [$load getInst]
    }
  }
  set following [dict values $followers]
  set units {}
  foreach flop $flops {
    if {$flop in $following} continue
    if {[dict exists $followers $flop]} {
      lappend units [list $flop [dict get $followers $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set placed 0
  foreach unit $units {
    lappend chain {*}$unit
    incr placed [llength $unit]
    if {$placed >= ([llength $chains] + 1) * double($total) / $count && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

# DOMAINS
# Chains never mix clocks: clk takes the first chains and pclk the last.
# Falling-edge flops, if any, follow the rising ones of their domain.
set plan [list clk $::env(SCAN_CHAINS_CLK) pclk $::env(SCAN_CHAINS_PCLK)]
set chains {}
set clocks {}
foreach {clock count} $plan {
  set rising [serpentine [scan_flops $clock rise_clock]]
  set falling [serpentine [scan_flops $clock fall_clock]]
  set domain_chains [split_units [concat $rising $falling] $count]
  foreach chain $domain_chains {
    lappend chains $chain
    lappend clocks $clock
  }
}

# STITCH
set scan_enable [port_net scan_en]
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/scan_chains.txt w]
set index 0
foreach chain $chains clock $clocks {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    attach [$flop findITerm SCD] $previous
    attach [$flop findITerm SCE] $scan_enable
    set previous [net_of $flop Q]
  }
  # The port's old net keeps the tie that held it low and the tie's other
  # loads, so it is renamed; the written netlist would otherwise drive the
  # port from the tie as well.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL"} {
    $tie_net rename "scan_out_tie_$index"
  }
  $output connect $previous
  set line [format "chain %d %-5s %5d flops  %s ... %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $line
  puts $report $line
  incr index
}
close $report

save_stage 3_2_scan_chains
