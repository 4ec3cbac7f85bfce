# Botley timing repair after the clock tree, in one mode

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
read_db $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE).odb

# The shift and capture clocks are generated at the stagger gates. With both corners in one
# session, the tool took a generated clock's source latency from the slow corner on the late
# side and from the fast corner on the early side: capture mode read hold at -0.933 ns on
# 1808 endpoints, where the slow corner alone reads -0.233 ns on 2 (run F2 at the tree), and
# 2442 hold buffers went in. Those modes are repaired one corner at a time (CORNER).
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
  foreach file $::corner_liberty($::env(CORNER)) {
    read_liberty $file
  }
} else {
  set corners {slow fast}
  read_corner_liberty
}
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# Fix slew, capacitance and fanout that the tree left, and setup, where the slow corner is read
if {"slow" in $corners} {
  repair_design
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 5
}

# Repair hold. A margin of 0.03 ns left nothing at sign-off on an earlier design of this
# size, so hold gets 0.05 ns.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $::env(OUTPUT_STAGE)
