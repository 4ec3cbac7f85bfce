# Botley channel mouth crossings

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/check_common.tcl

set database [read_check_database]
apply_case

# Each pin channel's mouth is the SRAM block's west edge between the rows on either side:
# pin channel A between rows 1 and 2, B between rows 3 and 4, counted from the south.
set west {}
set bottoms {}
set tops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend west [$box xMin]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
}
set bottoms [lsort -integer -unique $bottoms]
set tops [lsort -integer -unique $tops]
if {[llength $bottoms] != 4 || [llength $tops] != 4} {
  puts "FAIL input: expected four SRAM rows in $database, found [llength $bottoms]"
  exit 1
}
set mouth_x [tcl::mathfunc::min {*}$west]
set mouths [dict create \
  A [list [lindex $tops 0] [lindex $bottoms 1]] \
  B [list [lindex $tops 2] [lindex $bottoms 3]]]
puts "mouth crossings: nets whose routed wires cross the pin channel mouths at x = [um $mouth_x] um in $database"

# mouths that one path segment crosses
proc crossed_mouths {x0 y0 x1 y1} {
  set crossed {}
  if {min($x0, $x1) < $::mouth_x && $::mouth_x < max($x0, $x1)} {
    dict for {mouth span} $::mouths {
      lassign $span low high
      if {$low < $y0 && $y0 < $high} {
        lappend crossed $mouth
      }
    }
  }
  return $crossed
}

# Walk the centre line of every routed path, as the DEF gives it. A via leaves the path on
# its other layer, so the layer of a segment is read at its end point.
set routed 0
set crossings [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set hits {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                     $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      continue
    }
    if {$previous ne ""} {
      foreach mouth [crossed_mouths {*}$previous {*}$point] {
        lappend hits [list $mouth [[$decoder getLayer] getName]]
      }
    }
    set previous $point
  }
  if {$hits ne ""} {
    dict set crossings $net [lsort -unique $hits]
  }
}
if {$routed == 0} {
  puts "FAIL wires: no signal net of $database has a routed wire"
  exit 1
}

# Trace each crossing net back through buffers to the cell that drives it, and name the
# driver by its unit: SRAM output, flip-flop or gate of a unit, or port.
proc driver_kind {net} {
  set driver [source_driver $net]
  if {$driver eq "NULL"} {
    return "port"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] eq $::sram_master} {
    return "SRAM output"
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 2 ? [lindex $path 1] : "top level"}]
  return "$unit [expr {[is_flop $inst] ? "flip-flop" : "gate"}]"
}

# an SRAM pin among the loads, looking on through buffers
proc feeds_sram {net} {
  set nets [list $net]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::sram_master} {
        return 1
      }
      if {![is_buffer [$inst getMaster]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

foreach mouth [dict keys $mouths] {
  set nets 0
  set feeding 0
  set layers [dict create]
  set kinds [dict create]
  dict for {net hits} $crossings {
    set mouth_layers [lmap hit $hits {if {[lindex $hit 0] ne $mouth} continue; lindex $hit 1}]
    if {$mouth_layers eq ""} continue
    incr nets
    foreach layer [lsort -unique $mouth_layers] {
      dict incr layers $layer
    }
    dict incr kinds [driver_kind $net]
    incr feeding [feeds_sram $net]
  }
  lassign [dict get $mouths $mouth] low high
  set per_layer [lmap layer [lsort [dict keys $layers]] {format "%s %d" $layer [dict get $layers $layer]}]
  puts [format "mouth %s (y %.2f to %.2f um): %d nets cross, %s" $mouth [um $low] [um $high] $nets \
    [join $per_layer {, }]]
  set sram [expr {[dict exists $kinds "SRAM output"] ? [dict get $kinds "SRAM output"] : 0}]
  puts [format "mouth %s: %d driven by SRAM outputs, %d feed SRAM inputs" $mouth $sram $feeding]
  foreach {kind count} [lsort -integer -decreasing -stride 2 -index 1 $kinds] {
    puts [format "mouth %s:   %5d %s" $mouth $count $kind]
  }
}
puts "mouth crossings: $routed routed signal nets, [dict size $crossings] cross a mouth"
