# Botley signal routing layer check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/check_common.tcl

set database [read_check_database]
apply_case

# Every routed wire and via of a signal or clock net must lie on the routing layers. Port
# pins are left out: each signal port's pin is its bond pad on TopMetal2.
set allowed [list Metal1 {*}$track_layers]
set allowed [lsort -unique $allowed]
puts "check: signal and clock wires on [join $allowed {, }] in $database"
set nets 0
set shapes 0
set outside {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                           $odb::dbWireDecoder_RECT $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layers [list [[$decoder getLayer] getName]]
    } else {
      continue
    }
    incr shapes
    foreach layer $layers {
      if {$layer ni $allowed} {
        lappend outside "[$net getName] on $layer"
      }
    }
  }
}
if {$nets == 0} {
  puts "FAIL signal_layers: no routed signal net in $database"
  exit 1
}
if {[llength $outside]} {
  puts "FAIL signal_layers: [llength $outside] shapes off the routing layers, first [lrange $outside 0 4]"
  exit 1
}
puts "PASS signal_layers: $shapes wire and via shapes of $nets routed nets, all on [join $allowed {, }]"
