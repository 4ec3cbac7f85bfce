# Botley cell area by class

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl

set database $::env(DATABASE)
set stages $::env(STAGES)
set reference $::env(REFERENCE)
foreach file [concat $stages $database] {
  if {![file exists $file]} {
    puts "FAIL input: $file does not exist"
    exit 1
  }
}
set columns [lmap file [concat $stages $database] {file rootname [file tail $file]}]
foreach name [list [file rootname [file tail $reference]] place cts routed] {
  if {$name ni $columns} {
    puts "FAIL input: no $name database among [join $columns {, }]"
    exit 1
  }
}
set reference_column [lsearch $columns [file rootname [file tail $reference]]]
set place_column [lsearch $columns place]
set cts_column [lsearch $columns cts]
set routed_column [lsearch $columns routed]
read_db $database

# a bad case may change the database here
if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

# Classes in table order, each with its rule. A rule reads the instance's name (leaf, the
# last part of the hierarchical name), master and master type, whether the reference
# database holds it (synthesized), the first stage that holds it (origin) and, for wire
# buffers and inverter copies, whether it lies on the clock network (clock). Every instance
# must match exactly one rule.
set repair_names {^(fanout|wire|load_slew|max_cap|rebuffer|split|clone|stage_buffer)\d+$}
set clock_names {^(clkbuf_.*|clock_g\d+_[A-Z]_(root|trunk\d+)|clock_split\d+|eco_clock_(far|split)\d+|sck_test_trunk\d+|group_root\d+|max_length\d+)$}
set classes {
  logic {Synthesized logic and scan flip-flops}
    {$synthesized && $type eq "CORE" && ![regexp {^sg13g2_tie(hi|lo)$} $master]}
  resized {Resizing of the synthesized logic}
    {0}
  tie {Tie cells}
    {$synthesized && [regexp {^sg13g2_tie(hi|lo)$} $master]}
  lockup {Scan lockup latches}
    {!$synthesized && [regexp {^scan_lockup\d+$} $leaf]}
  placement {Buffers of timing-driven global placement}
    {!$synthesized && [regexp {^place\d+$} $leaf]}
  place_repair {Repair buffers after placement}
    {!$synthesized && [regexp $repair_names $leaf] && !$clock && $origin <= $place_column}
  clock {Clock tree buffers and inverters}
    {!$synthesized && ([regexp $clock_names $leaf] || $clock)}
  clock_delay {Clock delay cells}
    {!$synthesized && [regexp {^(clock_delay|sck_test_delay)\d*$} $leaf]}
  hold {Hold cells}
    {!$synthesized && [regexp {^hold(_eco)?\d+$} $leaf]}
  cts_repair {Repair buffers after the clock tree}
    {!$synthesized && [regexp $repair_names $leaf] && !$clock && $origin > $place_column && $origin <= $cts_column}
  detour {Detour buffers round the SRAM block}
    {[regexp {^sram_detour\d+$} $leaf]}
  route_repair {Repair buffers at the route}
    {!$synthesized && [regexp $repair_names $leaf] && !$clock && $origin > $cts_column && $origin <= $routed_column}
  eco_repair {Repair buffers of the ECO}
    {!$synthesized && [regexp $repair_names $leaf] && !$clock && $origin > $routed_column}
  electrical {Electrical buffers of the ECO}
    {[regexp {^(capacitance|slew)_buffer\d+$} $leaf]}
  diode {Antenna diodes}
    {$type eq "CORE_ANTENNACELL" && [regexp {^(antenna|sram)_diode\d+$} $leaf]}
  sram {SRAMs}
    {$type eq "BLOCK"}
  pad {Pads, bond pads and pad ring fill}
    {[string match PAD* $type] || $type eq "COVER"}
  fill {Fill cells}
    {$type eq "CORE_SPACER"}
}
# left out of the standard-cell area
set outside {sram pad fill}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# A clock net keeps the signal type until the route in places, so a cell is on the clock
# network when its output reaches a clock pin through buffers and inverters. GATE is a
# clock pin on a latch alone: on a clock gate it is the enable.
proc is_clock_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {$pin in {CLK A_CLK} || ($pin in {GATE GATE_N} && [string match sg13g2_dl* $master])}]
}

proc on_clock_network {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_clock_pin $iterm]} {
        return 1
      }
      set load [$iterm getInst]
      if {![is_buffer [$load getMaster]]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

# open every stage; the last is the database itself
set blocks {}
foreach file $stages {
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $file
  lappend blocks [[$stage_db getChip] getBlock]
}
lappend blocks [block]

# first stage that holds each instance, and the masters of the reference
set origins [dict create]
set column 0
foreach stage_block $blocks {
  foreach inst [$stage_block getInsts] {
    if {![dict exists $origins [$inst getName]]} {
      dict set origins [$inst getName] $column
    }
  }
  incr column
}
set reference_masters [dict create]
foreach inst [[lindex $blocks $reference_column] getInsts] {
  dict set reference_masters [$inst getName] [$inst getMaster]
}

# classify every instance of every stage
set failures 0
set column 0
foreach stage_block $blocks {
  foreach {key label rule} $classes {
    set area($key,$column) 0.0
    set count($key,$column) 0
  }
  foreach inst [$stage_block getInsts] {
    set name [$inst getName]
    set leaf [lindex [split $name /] end]
    set master_object [$inst getMaster]
    set master [$master_object getName]
    set type [$master_object getType]
    set synthesized [dict exists $reference_masters $name]
    set origin [dict get $origins $name]
    set clock [expr {[regexp {^(wire\d+|_\d+__\d+)$} $leaf] && [on_clock_network $inst]}]
    set matches {}
    foreach {key label rule} $classes {
      if $rule {
        lappend matches $key
      }
    }
    if {[llength $matches] != 1} {
      if {$failures < 20} {
        puts [format "FAIL classes: %s (%s) in %s falls in %s" $name $master [lindex $columns $column] \
          [expr {$matches eq "" ? "no class" : "[llength $matches] classes ([join $matches {, }])"}]]
      }
      incr failures
      continue
    }
    set key [lindex $matches 0]
    set cell_area [area_of $master_object]

    # A synthesized cell counts at its reference master, and any change in resizing.
    if {$key eq "logic" && $column > $reference_column} {
      set reference_area [area_of [dict get $reference_masters $name]]
      if {$reference_area != $cell_area} {
        set area(resized,$column) [expr {$area(resized,$column) + $cell_area - $reference_area}]
        incr count(resized,$column)
        set cell_area $reference_area
      }
    }
    set area($key,$column) [expr {$area($key,$column) + $cell_area}]
    incr count($key,$column)
  }
  incr column
}
if {$failures > 0} {
  puts "FAIL classes: $failures instances fall in no class or in more than one"
  exit 1
}

# table: instances in the database itself, then area at each stage
set indices [lsearch -all $columns *]
set last [lindex $indices end]
proc row {label instances values} {
  puts [format "%-44s %9s %s" $label $instances [join [lmap value $values {format "%10s" $value}] " "]]
}
puts "cell area by class in $database, um2 (resizing counts the cells whose master changed)"
row class instances $columns
foreach index $indices {
  set total($index) 0.0
  set total_count($index) 0
}
foreach {key label rule} $classes {
  if {$key in $outside} continue
  row $label $count($key,$last) [lmap index $indices {format "%.0f" $area($key,$index)}]
  foreach index $indices {
    set total($index) [expr {$total($index) + $area($key,$index)}]
    if {$key ne "resized"} {
      incr total_count($index) $count($key,$index)
    }
  }
}
row "Standard-cell area" $total_count($last) [lmap index $indices {format "%.0f" $total($index)}]
foreach {key label rule} $classes {
  if {$key ni $outside} continue
  row $label $count($key,$last) [lmap index $indices {format "%.0f" $area($key,$index)}]
}
puts [format "cell area: %.0f um2 in %s, %.0f um2 without diodes" $total($last) [lindex $columns end] \
  [expr {$total($last) - $area(diode,$last)}]]
