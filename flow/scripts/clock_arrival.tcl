proc late_arrival {pin corner} {
  set worst ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk [v^]} [$path tag] -> path_corner]} continue
      if {$path_corner ne $corner} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
    $paths finish
  }
  return $worst
}

proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_input {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set inputs [get_pins -of_objects $cell -filter "name == CLK"]
  }
  return [lindex $inputs 0]
}

# Late arrival of every clk sink at one corner, grouped by the named root
# buffer or clock gate above it: {branch {{arrival pin} ...}}.
proc clock_branches {corner} {
  sta::find_timing
  set branches [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [late_arrival $pin $corner]
    if {$arrival eq ""} continue
    set branch other
    set cell [clock_driver $pin]
    while {$cell ne ""} {
      set name [get_full_name $cell]
      if {[string match clk_*_root $name] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        set branch $name
        break
      }
      set cell [clock_driver [clock_input $cell]]
    }
    dict lappend branches $branch [list $arrival $pin]
  }
  return $branches
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  return [expr {$sum / [llength $sinks]}]
}
