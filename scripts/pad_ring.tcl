# Botley pad ring

set ring_edges {south east north west}

# edge of a pad cell, from its place beside the core
proc pad_edge {inst} {
  set box [$inst getBBox]
  set core [[block] getCoreArea]
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  return inside
}

# test-mode use of a port: scan inputs and outputs from the settings, mode selects from
# the ports that the constraints hold by case analysis
proc test_uses {} {
  set uses [dict create]
  set index 0
  foreach port $::scan_ports {
    dict set uses $port "SCAN_IN\[$index\]"
    incr index
  }
  set index 0
  foreach port $::scan_outputs {
    dict set uses $port "SCAN_OUT\[$index\]"
    incr index
  }
  set selects {}
  foreach file [lsort [glob -nocomplain $::flow_root/constraints/*.sdc]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match port} [regexp -all -inline {set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $text] {
      lappend selects $port
    }
  }
  if {![llength $selects]} {
    error "no case analysis on a port in the constraints"
  }
  foreach port [lsort -unique $selects] {
    dict set uses $port $port
  }
  return $uses
}

# Every pad in ring order, counterclockwise from the west end of the south edge, as
# {edge net cell direction x y use} with the bond pad centre in um.
proc pad_ring {} {
  set uses [test_uses]
  set keyed {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_POWER PAD_INOUT PAD}} continue
    set edge [pad_edge $inst]

    # Take the net from the bond pad, because supply pad cells have no pad pin.
    set bond [[block] findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL" || [[$bond findITerm pad] getNet] eq "NULL"} {
      error "pad [$inst getName] has no connected bond pad"
    }
    set net [[$bond findITerm pad] getNet]
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne $net} {
      error "pad [$inst getName] and its bond pad are on different nets"
    }
    set box [$bond getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]

    # direction from the port, or the supply type
    switch [$net getSigType] {
      POWER { set direction power }
      GROUND { set direction ground }
      default {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
          error "net [$net getName] of pad [$inst getName] has [llength $bterms] ports"
        }
        set direction [dict get {INPUT in OUTPUT out INOUT inout} [[lindex $bterms 0] getIoType]]
      }
    }
    set use [expr {[dict exists $uses [$net getName]] ? [dict get $uses [$net getName]] : ""}]

    # key along the ring
    lassign [inst_center $inst] center_x center_y
    switch $edge {
      south { set key [list 0 $center_x] }
      east { set key [list 1 $center_y] }
      north { set key [list 2 [expr {-$center_x}]] }
      west { set key [list 3 [expr {-$center_y}]] }
      default { error "pad [$inst getName] is not beside the core" }
    }
    lappend keyed [list {*}$key [list $edge [$net getName] [[$inst getMaster] getName] $direction $x $y $use]]
  }
  set ring {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ring [lindex $entry 2]
  }
  return $ring
}

# pads of each kind, and of each kind on each edge
proc ring_counts {ring} {
  set counts [dict create signal 0 vdd 0 vss 0 iovdd 0 iovss 0]
  foreach pad $ring {
    lassign $pad edge net cell direction
    switch -regexp -- $cell {
      {^sg13g2_IOPadVdd$} { set kind vdd }
      {^sg13g2_IOPadVss$} { set kind vss }
      {^sg13g2_IOPadIOVdd$} { set kind iovdd }
      {^sg13g2_IOPadIOVss$} { set kind iovss }
      default { set kind signal }
    }
    dict incr counts $kind
    dict incr counts $edge,$kind
  }
  return $counts
}

# sentence for a supply kind that some edge lacks
proc missing_edges {counts kind label} {
  set missing {}
  foreach edge $::ring_edges {
    if {![dict exists $counts $edge,$kind]} {
      lappend missing $edge
    }
  }
  if {![llength $missing]} {
    return ""
  }
  return " The [join $missing { and }] edge has no $label pad."
}

# text of the pin list
proc pin_list_text {ring} {
  set counts [ring_counts $ring]
  set die [[block] getDieArea]
  set bond [[ord::get_db] findMaster bondpad_70x70]
  set first [lindex $ring 0 1]
  set lines {}
  lappend lines ".. Written by scripts/pin_list.tcl from the final database (make pins). Change the generator, not this file."
  lappend lines ""
  lappend lines "Botley pin list"
  lappend lines "==============="
  lappend lines ""

  # pad ring paragraph
  set supplies "[dict get $counts vdd] core VDD, [dict get $counts vss] core VSS and\
    [expr {[dict get $counts iovdd] + [dict get $counts iovss]}] I/O supply pads\
    ([dict get $counts iovdd] IOVDD, [dict get $counts iovss] IOVSS)"
  set every ""
  foreach {kind label} {vdd "core VDD" vss "core VSS" iovdd IOVDD iovss IOVSS} {
    append every [missing_edges $counts $kind $label]
  }
  if {$every eq ""} {
    set every " Every edge carries core VDD, core VSS, IOVDD and IOVSS pads."
  }
  set paragraph "The pad ring holds [llength $ring] pads: [dict get $counts signal] signal pads, $supplies.$every\
    The pads are numbered counterclockwise as seen from above, from $first at the southwest corner: along the\
    south edge from west to east, up the east edge, along the north edge from east to west and down the west\
    edge. Each position is the centre of the pad's bond pad\
    ([format %.0f [um [$bond getWidth]]] um square) in um from the lower left corner of the\
    [format %.2f [um [$die dx]]] um die. The test-mode column gives the pad's use in shift and capture, as the\
    Scan section of the Botley design plan describes it."
  set line ""
  foreach word [regexp -all -inline {\S+} $paragraph] {
    if {$line ne "" && [string length "$line $word"] > 110} {
      lappend lines $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  lappend lines $line
  lappend lines ""

  # pad table
  set header {Pad Edge Net Cell Direction {X (um)} {Y (um)} {Test mode}}
  set rows {}
  set number 1
  foreach pad $ring {
    lassign $pad edge net cell direction x y use
    lappend rows [list $number $edge $net $cell $direction [format %.2f $x] [format %.2f $y] $use]
    incr number
  }
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set border {}
  foreach width $widths {
    lappend border [string repeat = $width]
  }
  set border [join $border "  "]
  lappend lines $border
  lappend lines [table_row $header $widths]
  lappend lines $border
  foreach row $rows {
    lappend lines [table_row $row $widths]
  }
  lappend lines $border
  return "[join $lines \n]\n"
}

proc table_row {fields widths} {
  set cells {}
  foreach field $fields width $widths {
    lappend cells [format "%-*s" $width $field]
  }
  return [string trimright [join $cells "  "]]
}

# Rows of a written pin list, as {number edge net cell direction x y use}. Every line
# between the header and the closing border must be a pad row, or the list is refused.
proc read_pin_list {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set borders {}
  set index 0
  foreach line $lines {
    if {[regexp {^=+( +=+)+$} $line]} {
      lappend borders $index
    }
    incr index
  }
  if {[llength $borders] != 3} {
    error "$file has [llength $borders] table borders, expected 3"
  }
  set rows {}
  for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
    set line [lindex $lines $index]
    set pattern {^(\d+) +(south|east|north|west) +(\S+) +(sg13g2_\S+) +(in|out|inout|power|ground) +(-?\d+\.\d+) +(-?\d+\.\d+)(?: +(\S+))?$}
    if {![regexp $pattern $line -> number edge net cell direction x y use]} {
      error "line [expr {$index + 1}] of $file is not a pad row: '$line'"
    }
    lappend rows [list $number $edge $net $cell $direction $x $y $use]
  }
  return $rows
}
