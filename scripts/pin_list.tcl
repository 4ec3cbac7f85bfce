# Botley pin list

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
source $root/scripts/pad_ring.tcl

set database $::env(DATABASE)
set output $::env(PIN_LIST)
if {![file exists $database]} {
  puts "pin_list: $database does not exist"
  exit 1
}
read_db $database

# walk the ring
set ring [pad_ring]
set counts [ring_counts $ring]
puts "pin_list: [llength $ring] pads, first [lindex $ring 0 1] on the [lindex $ring 0 0] edge"
puts "pin_list: [dict get $counts signal] signal, [dict get $counts vdd] core VDD, [dict get $counts vss] core VSS,\
  [dict get $counts iovdd] IOVDD, [dict get $counts iovss] IOVSS"
foreach edge $ring_edges {
  set kinds {}
  foreach kind {signal vdd vss iovdd iovss} {
    lappend kinds "$kind [expr {[dict exists $counts $edge,$kind] ? [dict get $counts $edge,$kind] : 0}]"
  }
  puts "pin_list: $edge edge [join $kinds {, }]"
}

# write the list
set channel [open $output w]
puts -nonewline $channel [pin_list_text $ring]
close $channel
puts "pin_list: wrote $output"
