# Botley detailed routing

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_DIR_ABS)/route_global.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Antenna diodes on the global routes. check_antennas judges the guides while no net has
# wires. Each round puts an sg13g2_antennanp beside every gate pin whose ratio on some layer
# is over antenna_margin of its limit and that has no diode yet, legalizes the diodes with
# every other cell locked, and routes their nets again incrementally. One diode (2.0154 um2
# of diffusion) lifts the cumulative limit from 200 to about 40,000. The margin stands for
# the detailed routes, which differ from the guides: on run F4's database the guides put
# 339 nets over the ratio and the detailed route 316, of which 274 were the same nets.
# repair_antennas was dropped here: it legalizes with the other cells free, and its first
# round moved enough cells to route 2,560 nets again, which had not ended after 20 minutes.
set antenna_margin 0.7
set antenna_rounds 3
source [file join [file dirname [info script]] antenna.tcl]
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set diodes_given [dict create]
set antenna_report $::env(FLOW_DIR_ABS)/antenna_global_verbose.rpt
for {set round 1} {$round <= $antenna_rounds + 1} {incr round} {
  set nets_over [check_antennas -verbose -report_file $antenna_report]
  set pins [dict keys [antenna_pins $antenna_report $antenna_margin]]
  file delete $antenna_report
  set new_pins {}
  foreach pin $pins {
    if {![dict exists $diodes_given $pin]} {
      lappend new_pins $pin
    }
  }
  puts "route: antenna round $round: $nets_over nets over the ratio on the global routes,\
    [llength $pins] gate pins over $antenna_margin of it, [llength $new_pins] of them without a diode"
  if {$round > $antenna_rounds || [llength $new_pins] == 0} break
  global_route -start_incremental -allow_congestion
  set new {}
  set new_iterms {}
  foreach pin $new_pins {
    set iterm [antenna_iterm $pin]
    set diode [add_diode [$iterm getNet] [pin_corner $iterm] antenna_diode]
    dict set diodes_given $pin [$diode getName]
    lappend new $diode
    lappend new_iterms $iterm
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set farthest 0.0
  foreach diode $new iterm $new_iterms {
    lassign [inst_center $diode] x y
    set box [$iterm getBBox]
    set distance [expr {abs($x - [um [$box xMin]]) + abs($y - [um [$box yMin]])}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "route: %d diodes put in, the farthest %.1f um from its pin" [llength $new] $farthest]
  global_route -end_incremental -allow_congestion
}
check_placement -verbose
puts "route: [dict size $diodes_given] antenna diodes in all"

# Fill before the detailed route
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Stop after 20 passes: a route that has not converged by then is judged by its markers.
detailed_route -droute_end_iter 20 \
  -output_drc $::env(REPORTS_DIR_ABS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR_ABS)/antenna.rpt

save_stage routed
write_def $::env(FLOW_DIR_ABS)/routed.def

# Time on extracted parasitics, read back from SPEF because the timer does not see an
# extraction made in its own session
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR_ABS)/routed_nominal.spef
read_spef $::env(FLOW_DIR_ABS)/routed_nominal.spef
puts "route: timing after detailed route"
report_worst_slack -max
report_worst_slack -min
report_tns
