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
        dict set pins $pin 1
      }
      set ratio ""
    } elseif {[string match *VIOLATED* $line] || [string match *ratio* $line]} {
      close $report
      error "antenna report: unread line in $report_file: $line"
    }
  }
  close $report
  return [dict keys $pins]
}
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes_given [dict create]
set diode_index 0
set antenna_report $::env(FLOW_DIR_ABS)/antenna_global_verbose.rpt
for {set round 1} {$round <= $antenna_rounds + 1} {incr round} {
  set nets_over [check_antennas -verbose -report_file $antenna_report]
  set pins [antenna_pins $antenna_report $antenna_margin]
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
    set split [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "route: the antenna report names no instance in $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route: the antenna report names no connected pin in $pin"
    }
    while {[[block] findInst antenna_diode$diode_index] ne "NULL"} {
      incr diode_index
    }
    set diode [odb::dbInst_create [block] $diode_master antenna_diode$diode_index]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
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

# timing with extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "route: timing after detailed route"
report_worst_slack -max
report_worst_slack -min
report_tns
