set handoff $::env(HANDOFF)

read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# LEF
# Every layer that the block draws on (Metal1 to Metal5 and TopMetal1) is
# obstructed over the whole outline, so the chip routes over the block on
# TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $handoff/dhz.lef

# ANTENNA FIGURES
# The abstract has none, so the chip's antenna check would see no gate behind
# an input pin and no driver behind an output. Each signal pin gets the gate
# and diffusion areas of the cell pins on its net (port buffers, hold cells,
# the port diode), from the cells' LEF, on the pin's layer, and the partial
# metal and cut areas of the block's own wire on that net, layer by layer.
proc area_of {areas key kind} {
  if {[dict exists $areas $key $kind]} {
    return [dict get $areas $key $kind]
  }
  return 0.0
}

set areas {}
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set file [open $lef]
  set master ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.eE+-]+)} $line -> kind value]} {
      dict set areas $master/$pin $kind [expr {[area_of $areas $master/$pin $kind] + $value}]
    }
  }
  close $file
}

# PARTIAL AREAS
# The block's own metal and cuts on each pin's net, from the pin shapes and
# the routed wire of the net (its port buffer or port diode and the wire to
# them), summed by layer in um2. Where wire pieces overlap at a bend, both
# are counted, which overstates the area slightly.
proc partial_areas {bterm net} {
  set dbu [$::block getDbUnitsPerMicron]
  set areas {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr areas [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
    }
  }
  # An unread pin (apb_paddr[1:0]) has no wire, only its own shape.
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] > 0} {
      error "signal pin [$bterm getName] has cells on its net and no routed wire"
    }
    return [lmap {layer area} $areas {list $layer ROUTING [expr {double($area) / $dbu / $dbu}]}]
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "CUT"} {
            dict incr areas [$layer getName] [expr {[$box getDX] * [$box getDY]}]
          }
        }
      } else {
        dict incr areas [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
      }
    }
  }
  set result {}
  dict for {layer area} $areas {
    set type [[[[ord::get_db] getTech] findLayer $layer] getType]
    lappend result [list $layer $type [expr {double($area) / $dbu / $dbu}]]
  }
  return $result
}

set antenna {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set gate [expr {$gate + [area_of $areas $key ANTENNAGATEAREA]}]
    set diffusion [expr {$diffusion + [area_of $areas $key ANTENNADIFFAREA]}]
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set antenna [$bterm getName] [list $gate $diffusion $layer [partial_areas $bterm $net]]
}

set file [open $handoff/dhz.lef]
set lines [split [read $file] "\n"]
close $file
set output {}
set pin ""
set written 0
foreach line $lines {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  lappend output $line
  if {[regexp {^\s*USE SIGNAL} $line] && [dict exists $antenna $pin]} {
    lassign [dict get $antenna $pin] gate diffusion layer partial
    foreach entry [lsort -index 0 $partial] {
      lassign $entry partial_layer type area
      set kind [expr {$type eq "CUT" ? "ANTENNAPARTIALCUTAREA" : "ANTENNAPARTIALMETALAREA"}]
      lappend output [format "    %s %.4f LAYER %s ;" $kind $area $partial_layer]
    }
    if {$diffusion > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $layer]
    }
    if {$gate > 0} {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    incr written
  }
}
if {$written != [dict size $antenna]} {
  error "antenna figures written for $written of [dict size $antenna] signal pins"
}
set file [open $handoff/dhz.lef w]
puts -nonewline $file [join $output "\n"]
close $file

# PIN ORDER
# Signal pins are ordered along their edge from the south-west corner (x
# rising on north and south, y rising on west and east). The supply stripes
# on TopMetal1 are listed with the face of the block as their edge.
proc edge_of {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return face
}

set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] $x $y $along]
    }
  }
}

set table [open $handoff/dhz_pins.csv w]
puts $table "port,direction,edge,layer,x_um,y_um,order"
foreach edge {north east south west face} {
  set order 0
  foreach row [lsort -real -index 6 [lsearch -all -inline -index 2 -exact $rows $edge]] {
    lassign $row name direction - layer x y
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer $x $y [incr order]]
  }
}
close $table
puts "wrote $handoff/dhz.lef and $handoff/dhz_pins.csv with [llength $rows] pin shapes"
