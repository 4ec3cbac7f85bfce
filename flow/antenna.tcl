# Botley antenna diodes

# Gate pins whose ratio on some layer is over margin times its limit, from a report of
# check_antennas -verbose, as a dict of pin and the worst ratio over the limit
proc antenna_pins {report_file margin} {
  set pins [dict create]
  set pin ""
  set ratio ""
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*(Partial|Cumulative) (side )?area ratio:\s+(\S+)\s*$} $line -> kind side ratio]} {
      continue
    } elseif {[regexp {^\s*Required ratio:\s+(\S+)} $line -> required]} {
      if {$pin eq "" || $ratio eq ""} {
        close $report
        error "antenna report: a ratio outside a pin in $report_file: $line"
      }
      if {$required > 0 && $ratio > $margin * $required} {
        set over [expr {double($ratio) / $required}]
        if {![dict exists $pins $pin] || [dict get $pins $pin] < $over} {
          dict set pins $pin $over
        }
      }
      set ratio ""
    } elseif {[regexp {^\s*Layer: |^\s*$} $line]} {
      continue
    } elseif {[string match *VIOLATED* $line] || [string match *ratio* $line]} {
      close $report
      error "antenna report: unread line in $report_file: $line"
    }
  }
  close $report
  return $pins
}

# the connected pin that a report names as INSTANCE/PIN
proc antenna_iterm {name} {
  set split [string last / $name]
  set inst [[block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna report names no instance in $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna report names no connected pin in $name"
  }
  return $iterm
}

# Place an sg13g2_antennanp on net at a location in um, named prefix and the first free number
proc add_diode {net location prefix} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  while {[[block] findInst $prefix$::diode_index] ne "NULL"} {
    incr ::diode_index
  }
  set diode [odb::dbInst_create [block] $master $prefix$::diode_index]
  lassign $location x y
  $diode setLocation [dbu $x] [dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}
set diode_index 0

# lower left corner of a pin, in um
proc pin_corner {iterm} {
  set box [$iterm getBBox]
  return [list [um [$box xMin]] [um [$box yMin]]]
}
