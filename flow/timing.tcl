# Botley slow-corner timing of one mode: on placement estimates, or with SPEF set, on a
# routed database's extracted parasitics and its built clock tree

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
read_db $::env(DATABASE)
read_slow_liberty
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $flow_root/constraints/botley_$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
if {$spef ne ""} {
  read_spef $spef
  set prefix $::env(REPORTS_DIR_ABS)/timing_final_$mode
} else {
  estimate_parasitics -placement
  set prefix $::env(REPORTS_DIR_ABS)/timing_$mode
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $prefix.paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $prefix.endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

set summary [open $prefix.summary w]
puts $summary [format "%-8s WNS %8.3f ns  TNS %10.3f ns  hold %8.3f ns  slew %d  cap %d" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $summary
puts [exec cat $prefix.summary]
