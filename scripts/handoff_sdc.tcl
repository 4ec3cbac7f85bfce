# Botley constraints read for the hand-off check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach variable {DATABASE SDC} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(DATABASE) $::env(SDC)] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
read_db $::env(DATABASE)
read_slow_liberty
set ::clock_tree_built 1

# Mark the read so that its messages can be told from the others in the log.
puts "sdc: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "sdc: error $message"
  exit 1
}
puts "sdc: read"

# worst slack without parasitics and the clocks, to hold one reading against another
puts [format "sdc: setup %.4f ns, TNS %.4f ns, hold %.4f ns" [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min]]
foreach clock [all_clocks] {
  puts [format "sdc: clock %s period %.4f waveform %s sources %s" [get_name $clock] [get_property $clock period] \
    [lmap time [$clock waveform] {format %.4f [expr {$time * 1e9}]}] \
    [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]]
}
puts "sdc: done"
