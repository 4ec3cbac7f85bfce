# Botley database figures for the hand-off check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach variable {DATABASE OUT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
if {![file exists $::env(DATABASE)]} {
  fail "$::env(DATABASE) does not exist"
}
read_db $::env(DATABASE)
set out [open $::env(OUT) w]

# outline
set die [[block] getDieArea]
puts $out [format "block %s %.3f %.3f %.3f %.3f" [[block] getName] [um [$die xMin]] [um [$die yMin]] \
  [um [$die xMax]] [um [$die yMax]]]

# ports and their pin shapes
foreach bterm [[block] getBTerms] {
  puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "shape %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

# instances by master
set masters [dict create]
foreach inst [[block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts $out "master $master $count"
}

# Nets with routed wires carry parasitics. The port nets join a pad to its bond pad by
# abutment and have none.
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] eq "NULL"} {
    puts $out "unrouted [$net getName]"
  } else {
    puts $out "routed [$net getName]"
    incr routed
  }
}
close $out
puts "database: [llength [[block] getBTerms]] ports, [llength [[block] getInsts]] instances, $routed routed nets"
