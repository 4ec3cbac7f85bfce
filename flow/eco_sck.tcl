# Botley SCK tree in the test modes, on the routed database after the ECO rounds
#
# In shift and capture the SCK-domain registers are clocked from group 3's clock through the
# SCK multiplexer's test input. The tree below the multiplexer is balanced on rising edges,
# and the falling-edge registers (the SPI output shift register and the lockup latch after
# it, each with a clock inverter of its own) count from the FCLK pad's fall, which reaches the
# multiplexer's output 0.7 ns after the rise at the slow corner. In run F16 they came to 3.455
# to 3.811 ns from the pad in shift, against an insertion limit of 3.5 ns and an FCLK skew limit
# of 0.6 ns from the earliest sink at 2.849 ns; the rising-edge SCK registers ended at 3.398 ns.
# The multiplexer drove its first buffer 440 um away (120 fF, 0.48 ns), and the inverters hung
# on leaves two to four buffers down that tree.
#
# Here two buf_16 beside the multiplexer take over its output: one drives the tree as before,
# and from the other every falling-edge register's inverter gets a branch: groups of up to 8 inverters that lie within gap um of
# each other along x share a buf_8 at their middle, and a group farther than reach um from the
# multiplexer hangs on the last of a chain of buf_16 repeaters towards it. The nets that change are routed
# again, as in an ECO round.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] antenna.tcl]

set mode shift
set gap 200.0
set reach 700.0
set prefix sck_fall
read_db $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE).odb
read_slow_liberty
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
read_spef $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE)_slow.spef
puts "eco_sck: $mode at slow, before"
report_worst_slack -max
report_worst_slack -min

if {![grt::have_routes]} {
  error "eco_sck: the routed database has no global routes"
}
remove_fillers
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# the ECO rounds' layer adjustments
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental -allow_congestion

# clock sinks below a net, through buffers, delay cells and inverters: {pin inverter ...},
# where inverter is the sink's own clock inverter or NULL
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst] || [regexp {^sg13g2_dl[hl]} $master]} {
      set driver [net_driver $net]
      set own NULL
      if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
        set own [$driver getInst]
      }
      lappend found [list $iterm $own]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set out [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[sinks_below [$out getNet]]
      }
    }
  }
  return $found
}

proc pin_of {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc new_buffer {master_name net x y} {
  set master [[ord::get_db] findMaster $master_name]
  while {[[block] findInst $::prefix$::buffer_index] ne "NULL"} {
    incr ::buffer_index
  }
  set buffer [odb::dbInst_create [block] $master $::prefix$::buffer_index]
  set out [odb::dbNet_create [block] $::prefix${::buffer_index}_net]
  $out setSigType CLOCK
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  return $buffer
}
set buffer_index 0

proc latency_report {label pins} {
  set low 1e9
  set high -1e9
  set worst ""
  foreach pin $pins {
    set latency [lindex [sink_latency $pin $::mode] 0]
    set low [expr {min($low, $latency)}]
    if {$latency > $high} {
      set high $latency
      set worst $pin
    }
  }
  puts [format "eco_sck: %s, %d falling-edge SCK sinks from %.3f to %.3f ns (latest %s)" $label [llength $pins] $low $high $worst]
}

set mux [[block] findInst u_core/u_spi/u_sck_mux/u_cell]
if {$mux eq "NULL"} {
  error "eco_sck: no SCK multiplexer"
}
set mux_net [[$mux findITerm X] getNet]
set taps {}
set fall_pins {}
foreach entry [sinks_below $mux_net] {
  lassign $entry iterm own
  set pin [pin_of $iterm]
  if {![clock_inverted $pin $mode]} continue
  if {$own eq "NULL"} {
    error "eco_sck: falling-edge sink $pin has no clock inverter of its own"
  }
  lappend fall_pins $pin
  lappend taps [list [$own findITerm A] {*}[inst_center $own]]
}
if {[llength $taps] == 0} {
  error "eco_sck: no falling-edge sink below the SCK multiplexer"
}
latency_report "before" $fall_pins

# Two buf_16 beside the multiplexer take its output: the root buffer drives the net that the
# multiplexer drove, and the fall buffer drives the branches
lassign [inst_center $mux] mux_x mux_y
set mux_out [$mux findITerm X]
set near [odb::dbNet_create [block] ${prefix}_mux_net]
$near setSigType CLOCK
$mux_out disconnect
$mux_out connect $near
set root [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_16] ${prefix}_root]
$root setLocation [dbu [expr {$mux_x + 5.0}] ] [dbu $mux_y]
$root setPlacementStatus PLACED
[$root findITerm A] connect $near
[$root findITerm X] connect $mux_net
set fall [new_buffer sg13g2_buf_16 $near [expr {$mux_x - 5.0}] $mux_y]
set fall_net [[$fall findITerm X] getNet]
set rerouted [list [$mux_net getName]]

# groups along x, cut at gaps, in runs of up to 8
set taps [lsort -real -index 1 $taps]
set groups {}
set cluster [list [lindex $taps 0]]
foreach entry [lrange $taps 1 end] {
  if {[lindex $entry 1] - [lindex $cluster end 1] > $gap} {
    lappend groups $cluster
    set cluster {}
  }
  lappend cluster $entry
}
lappend groups $cluster
set branches 0
set repeaters 0
foreach cluster $groups {
  set count [expr {int(ceil([llength $cluster] / 8.0))}]
  set size [expr {int(ceil([llength $cluster] / double($count)))}]
  for {set first 0} {$first < [llength $cluster]} {incr first $size} {
    set group [lrange $cluster $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    # A group within reach of the fall buffer gets a buf_8 at its middle. A farther one hangs
    # on the last of buf_16 repeaters spaced evenly on the straight line towards it: a buf_8
    # at its middle after them added 0.24 ns, most of it the last stretch of wire.
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    set steps [expr {int(ceil($distance / $reach)) - 1}]
    set net $fall_net
    for {set step 1} {$step <= $steps} {incr step} {
      set f [expr {double($step) / ($steps + 1)}]
      set leaf [new_buffer sg13g2_buf_16 $net [expr {$mux_x + $f * ($x - $mux_x)}] [expr {$mux_y + $f * ($y - $mux_y)}]]
      set net [[$leaf findITerm X] getNet]
      incr repeaters
    }
    if {$steps == 0} {
      set leaf [new_buffer sg13g2_buf_8 $net $x $y]
    }
    foreach entry $group {
      set iterm [lindex $entry 0]
      lappend rerouted [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [[$leaf findITerm X] getNet]
    }
    incr branches
  }
}
puts "eco_sck: root and fall buffers beside the SCK multiplexer, [llength $taps] clock inverters on $branches branches, $repeaters repeaters"

# clock buffers left without a load go, with their output nets
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [[block] getInsts] {
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    if {[llength [$out getITerms]] == 1} {
      set in_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      if {$in_net ne "NULL"} {
        lappend rerouted [$in_net getName]
      }
      set removed 1
      incr dropped
    }
  }
}
puts "eco_sck: $dropped clock buffers left without a load taken out"

# Legalize only the new cells: the others are locked around the placement
set unchanged {}
foreach inst [[block] getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# the view before the route: new nets on placement estimates, the others extracted
estimate_parasitics -placement
read_spef $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE)_slow.spef
latency_report "after, new nets on placement estimates" $fall_pins
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(ECO_SCK_VIEW)] && $::env(ECO_SCK_VIEW)} {
  exit 0
}

# Take the wires off every net whose pins changed or moved, and route them again
set touched [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $rerouted {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_sck: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 20 -output_drc $::env(REPORTS_DIR_ABS)/eco_sck_drc.rpt -verbose 1

# diodes where the new routes put a gate pin over the antenna ratio, then their nets again
for {set repeat 1} {$repeat <= 2} {incr repeat} {
  set antenna_report $::env(REPORTS_DIR_ABS)/eco_sck_antenna_after$repeat.rpt
  check_antennas -verbose -report_file $antenna_report
  set over [antenna_pins $antenna_report 1.0]
  puts "eco_sck: [dict size $over] gate pins over the antenna ratio after the route ($repeat)"
  if {[dict size $over] == 0} break
  global_route -start_incremental -allow_congestion
  set diodes {}
  dict for {name ratio} $over {
    set iterm [antenna_iterm $name]
    lappend diodes [add_diode [$iterm getNet] [pin_corner $iterm] antenna_diode]
  }
  global_connect
  set locked [lmap inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $diodes} continue
    set inst
  }]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach diode $diodes {
    set wire [[[$diode findITerm A] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 20 -output_drc $::env(REPORTS_DIR_ABS)/eco_sck_drc_antenna$repeat.rpt -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $::env(REPORTS_DIR_ABS)/eco_sck_antenna.rpt

save_stage $::env(OUTPUT_STAGE)
write_def $::env(FLOW_DIR_ABS)/$::env(OUTPUT_STAGE).def
