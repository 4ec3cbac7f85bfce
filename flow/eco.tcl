# Botley timing ECO on the routed database, in one mode

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] antenna.tcl]

# Split a leaf clock net whose sinks lie in groups far apart: each group but the one nearest
# the driver gets a buf_16 of its own. The tree builder put 4 sinks 1.1 mm apart on one
# leaf of group 0's west region (367 fF of wire), and their clock slew was 241.6 ps at the
# typical corner against 150 ps (run S2). Groups are cut where sinks along the longer axis
# lie more than gap um apart. Returns the number of buffers.
# The branch buffer stands beside the driver, so that the wire to the far group hangs on the
# branch buffer and not on the leaf. Put at the far group's middle, it left that wire on the
# leaf: in run F13 eco_clock_far20 stood 257 um from its driver, and two sinks that stayed on
# the leaf, channel 16's count[2] and count[7], came to 152.4 and 151.2 ps at the typical
# corner against 150 ps (sign-off S13).
proc split_far_clock_net {net prefix gap} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![is_sink_iterm $iterm]} {
      return 0
    }
    lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lsort -real [lmap entry $loads {lindex $entry 1}]]
  set ys [lsort -real [lmap entry $loads {lindex $entry 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set groups {}
  set group [list [lindex $loads 0]]
  foreach entry [lrange $loads 1 end] {
    if {[lindex $entry $axis] - [lindex $group end $axis] > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    return 0
  }
  lassign [inst_center [$driver getInst]] dx dy
  set nearest -1
  set best 1e12
  set index 0
  set centres {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    lappend centres [list $x $y]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set count 0
  set index 0
  foreach group $groups centre $centres {
    if {$index != $nearest} {
      # 10 um from the driver towards the group's middle; legalization finds the site
      lassign $centre x y
      set distance [expr {max(abs($x - $dx) + abs($y - $dy), 1.0)}]
      set f [expr {min(10.0 / $distance, 1.0)}]
      clock_branch $net $prefix $group [expr {$dx + $f * ($x - $dx)}] [expr {$dy + $f * ($y - $dy)}]
      incr count
    }
    incr index
  }
  return $count
}

# A round repairs in one mode (MODE) at the corners that CORNERS names: "slow fast" or
# "slow". The first round (ROUND=1) also splits and balances the clock trees. A test mode is
# repaired at one corner alone: with two corners in one session, the stagger gates'
# generated clocks take their latency from both (see flow/cts_repair.tcl).
set mode $::env(MODE)
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
# A closing round (CLOSING=1) makes only the repairs judged on the extracted view: no clock
# balancing, repair_design or repair_timing, whose placement estimates read the nets that they
# change up to 1.3 ns better than the route made them (run F14, round 6).
set closing [expr {[info exists ::env(CLOSING)] && $::env(CLOSING)}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
read_db $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE).odb
if {$corners eq "slow fast"} {
  read_corner_liberty
} elseif {$corners eq "slow"} {
  read_slow_liberty
} else {
  error "eco: CORNERS is \"slow fast\" or \"slow\", not \"$corners\""
}
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# parasitics that flow/extract.tcl wrote for each corner
proc read_corner_spefs {} {
  if {$::corners eq "slow"} {
    read_spef $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE)_slow.spef
  } else {
    foreach corner $::corners {
      read_spef -corner $corner $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE)_$corner.spef
    }
  }
}

# timing before the ECO
read_corner_spefs
puts "eco: round $round in $mode at [join $corners { and }], before"
report_worst_slack -max
report_worst_slack -min
report_tns

# The route stage's guides, kept in the database, give the incremental router the other nets'
# routes. They are loaded before any cell changes: after the clock split, grt::have_routes
# loaded none in a trial on run D3's database.
if {![grt::have_routes]} {
  error "eco: the routed database has no global routes"
}

# Note where every cell stands, so that the nets of new and moved cells can be found
remove_fillers
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Start the incremental router with the route stage's layer adjustments, ahead of the clock
# splits, so that it takes their new nets as changed ones. Split before it, two leaf clock
# nets were left in 3 pieces (sign-off's LVS of run F3). The overflow that the route stage
# left must not stop it.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental -allow_congestion

if {$round == 1} {
# Split clock nets over the Liberty fanout limit of 8. The tree stage splits only the nets
# it marks as clock nets, and the buffer that placement repair put after the FCLK pad, on a
# net of signal type, drove 13 loads in run D2.
set clock_splits 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK" || [is_clock_net $net]} {
    incr clock_splits [split_clock_net $net eco_clock_split]
  }
}
puts "eco: $clock_splits buffers split clock nets over 8 loads"
set far_splits 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK" || [is_clock_net $net]} {
    incr far_splits [split_far_clock_net $net eco_clock_far 200.0]
  }
}
puts "eco: $far_splits buffers split leaf clock nets whose sinks lie over 200 um apart"
}

# Put a diode beside every gate pin over the antenna ratio on the routed wires. The route
# stage puts its diodes in by the global routes, and the detailed routes differ: run F8 kept
# 100 nets over the ratio after its route. The round routes their nets again.
set antenna_report $::env(REPORTS_DIR_ABS)/eco_${round}_${mode}_antenna_before.rpt
check_antennas -verbose -report_file $antenna_report
set over [antenna_pins $antenna_report 1.0]
dict for {name ratio} $over {
  set iterm [antenna_iterm $name]
  add_diode [$iterm getNet] [pin_corner $iterm] antenna_diode
}
puts "eco: [dict size $over] gate pins over the antenna ratio get a diode"

# Balance the FCLK tree again on the extracted parasitics, in every round in func. The tree
# stage balanced it on placement estimates, which put the long trunks' wire delay too high,
# so that after routing the north strip's port registers were the earliest sinks, 0.727 ns
# before the latest at the slow corner (run E1). The same passes on E1's database took that
# to 0.521 ns with 30 cells. A round balances its new clock nets without wire, and after one
# round the earliest sink (2.017 ns, a channel 0 counter) was 0.639 ns before the latest at
# the slow corner in func and 0.792 ns in the test modes (run F4), so the last round
# balances again on the wires of the rounds before.
if {$mode eq "func" && !$closing} {
set ::root [pad_core_net [port_pad FCLK]]
array unset ::spans
lassign [span $::root] earliest latest
set ::floor [expr {$latest - 0.30}]
set ::rounding floor
set ::delay_cells 0
foreach {pass step_cell step margin} {1 sg13g2_dlygate4sd1_1 0.305 0.15 2 sg13g2_buf_2 0.1 0.0} {
  set ::step_cell $step_cell
  set ::step $step
  set ::margin $margin
  array unset ::spans
  lassign [span $::root] earliest ::latest
  balance $::root 0.0
}
array unset ::spans
lassign [span $::root] earliest latest
puts [format "eco: %d delay cells, FCLK sinks from %.3f to %.3f ns (new nets without wire)" $::delay_cells $earliest $latest]
}

# Nets whose pins change without an instance moving, to be routed again
set rerouted {}

# Take a buffer out of its net: its loads move to its input net
proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend ::rerouted [$in_net getName]
}

# Trim the SCK tree in the test modes. There the SCK flip-flops ride on group 3 behind the
# SCK multiplexer and two trunk buffers, and the falling-edge ones count from the FCLK pad's
# fall, 0.7 ns slower than its rise at the slow corner: shift_out[12] came to 3.565 ns in run
# F11, against 3.5. The multiplexer gets the mux2_2 (48 ps less), and a flip-flop still over
# insertion_trim loses the func balancing delay cells on its own path, nearest the flip-flop
# first. The SCK skew in func has no limit.
set insertion_trim [expr {$clock_insertion_limit - 0.1}]
if {$mode ne "func"} {
  set mux [[block] findInst u_core/u_spi/u_sck_mux/u_cell]
  if {[[$mux getMaster] getName] eq "sg13g2_mux2_1"} {
    replace_cell [get_cells u_core/u_spi/u_sck_mux/u_cell] sg13g2_mux2_2
    puts "eco: SCK multiplexer resized to sg13g2_mux2_2"
  }
  set late {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst] && [string match u_core/u_spi/* [$inst getName]]} {
      set latency [lindex [sink_latency [$inst getName]/CLK $mode] 0]
      if {$latency > $insertion_trim} {
        lappend late [list $inst $latency]
      }
    }
  }
  set trimmed 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry inst latency
    set excess [expr {[lindex [sink_latency [$inst getName]/CLK $mode] 0] - $insertion_trim}]
    set iterm [$inst findITerm CLK]
    while {$excess > 0} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || [$driver getInst] eq $mux} break
      set cell [$driver getInst]
      if {[string match *clock_delay* [$cell getName]]} {
        set name [$cell getName]
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        bypass_buffer $cell
        set excess [expr {$excess - $delay}]
        incr trimmed
        continue
      }
      set iterm [$cell findITerm A]
    }
  }
  puts "eco: [llength $late] SCK flip-flops over $insertion_trim ns in $mode, $trimmed delay cells taken out"

  # A flip-flop still over insertion_trim hangs, with its own clock inverter where it has one,
  # on a buf_16 from the net after the SCK tree's first buffer. In run F13 the 8 latest
  # (shift_out[3] to [8], [11] and [19], 3.506 to 3.527 ns) stood 70 um from the multiplexer
  # but reached it through four buffers by way of x = 1470 um, one of them a long-wire buffer
  # with 209 fF; the other falling-edge flip-flops were at 3.307 ns at most.
  set still {}
  foreach entry $late {
    set inst [lindex $entry 0]
    if {[lindex [sink_latency [$inst getName]/CLK $mode] 0] > $insertion_trim} {
      lappend still $inst
    }
  }
  set retapped 0
  if {[llength $still] > 0} {
    set first [[$mux findITerm X] getNet]
    set first_loads [lsearch -all -inline -not [lmap iterm [$first getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $first_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $first_loads 0] getInst] getMaster] getName]]} {
      error "eco: the SCK multiplexer's output does not drive one buffer"
    }
    set root_net [[[[lindex $first_loads 0] getInst] findITerm X] getNet]
    set taps {}
    foreach inst $still {
      set iterm [$inst findITerm CLK]
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
          && [llength [[$iterm getNet] getITerms]] == 2} {
        set iterm [[$driver getInst] findITerm A]
      }
      lappend taps [list $iterm {*}[inst_center [$iterm getInst]]]
    }
    set room [expr {8 - [llength [lsearch -all -inline -not [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]]}]
    set taps [lsort -real -index 1 $taps]
    for {set start 0} {$start < [llength $taps] && $room > 0} {incr start 8} {
      set group [lrange $taps $start [expr {$start + 7}]]
      foreach entry $group {
        lappend ::rerouted [[[lindex $entry 0] getNet] getName]
      }
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      clock_branch $root_net sck_late_tap $group $x $y
      incr retapped [llength $group]
      incr room -1
    }
    # clock buffers left without a load go, with their output nets
    set removed 1
    while {$removed} {
      set removed 0
      foreach inst [[block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
        if {[llength [$out getITerms]] == 1} {
          set in_net [[$inst findITerm A] getNet]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $out
          if {$in_net ne "NULL"} {
            lappend ::rerouted [$in_net getName]
          }
          set removed 1
        }
      }
    }
  }
  puts "eco: [llength $still] SCK flip-flops still over $insertion_trim ns in $mode, $retapped clock pins moved to the tree's first net"
}

# Speed up the slow stages of the setup paths within 1 ns of failing in func. The limit
# loop closes in one cycle, and in run F11 its OR tree ran at transitions up to 2.29 ns
# (channel 20's limit_flag into an sg13g2_nor4_2 with 175 fF) and its placement buffers at
# 0.95 ns. A driver whose load pins on such a path see more than 0.6 ns is made a buf_8
# or inv_8 where it is a smaller buffer or inverter, and gets a buf_8 after it otherwise.
if {$mode eq "func"} {
  set slow_pins {}
  foreach end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 1.0] {
    foreach point [get_property $end points] {
      lappend slow_pins [get_full_name [get_property $point pin]]
    }
  }
  set drivers [dict create]
  foreach name [lsort -unique $slow_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 0.6} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [is_clock_net $net]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(IOPad|tie)} $master] || $master eq $sram_master} continue
    dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] $master
  }
  set resized 0
  set buffered 0
  dict for {name master} $drivers {
    set inst [file dirname $name]
    if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
      replace_cell [get_cells $inst] sg13g2_buf_8
      incr resized
    } elseif {[regexp {^sg13g2_inv_(1|2|4)$} $master]} {
      replace_cell [get_cells $inst] sg13g2_inv_8
      incr resized
    } elseif {![regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $name]] \
        -location [inst_center [$iterm getInst]] -buffer_name stage_buffer -net_name stage_net
      incr buffered
    }
  }
  puts "eco: [dict size $drivers] slow drivers on setup paths within 1 ns, $resized resized, $buffered buffered"
}

# Mend hold on the extracted view. repair_timing judges the nets from placement estimates
# and read the SPI_MOSI path to u_spi/is_read at +0.166 ns without a change, where the
# extracted view and sign-off read -0.273 ns (run F11, shift). Every endpoint under the
# margin whose setup slack can take it gets a delay cell at its pin, up to three passes.
set hold_margin 0.05
set hold_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set short {}
  foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin] {
    if {[$end check_role] eq "hold" && ![[$end pin] is_top_level_port]} {
      lappend short [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
    }
  }
  if {[llength $short] == 0} break
  foreach entry $short {
    lassign $entry name slack
    set need [expr {$hold_margin - $slack}]
    set cell [expr {$need > 0.2 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < 1.5} {
      puts [format "eco: hold %.3f ns at %s left, setup slack %.3f ns" $slack $name $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [pin_corner $iterm] \
      -buffer_name hold_eco -net_name hold_eco_net
    incr hold_cells
  }
  puts "eco: hold pass $pass, [llength $short] endpoints under $hold_margin ns"
}
puts "eco: $hold_cells delay cells for hold on the extracted view"

# Nets that the resizer changes lose their extracted parasitics. With no estimate behind
# them they fell back to wire-load models (EST-0027), which read a detour of 632 fF round the
# SRAM block as no wire at all: run E2 saw -0.28 ns where sign-off read -3.53. Placement
# estimates now stand behind the extracted values, which are read again. The balancing above
# runs before: insert_buffer stops on that mixed state (EST-0104). Global-route parasitics
# cannot serve: the guides kept in the database do not reach every pin, and the resizer
# stopped on the first buffered net (RSZ-0074).
estimate_parasitics -placement
read_corner_spefs
puts "eco: $mode after the clock work"
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffer every driver whose extracted load is over its limit. repair_design judges these
# nets on placement estimates and leaves them: in the last round of run F7 it found 205
# capacitance misses and mended none, and sign-off found 190 pins over at the slow corner,
# 181 of them SRAM outputs (limit 64 fF) on their way to the read multiplexer. The buffer
# stands at the driver's pin and takes over every load. Output pads are left out: their
# load is the board's, set in the SDC.
set report_file $::env(REPORTS_DIR_ABS)/eco_${round}_${mode}_capacitance.rpt
report_check_types -max_capacitance -violators -digits 4 > $report_file
set report [open $report_file]
set buffered 0
while {[gets $report line] >= 0} {
  if {[regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} continue
  if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> name load]} {
    error "eco: unread line in $report_file: $line"
  }
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]
      || [[$iterm getNet] getSigType] eq "CLOCK"} continue
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell [expr {$load < 1.0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] \
    -net [get_nets -of_objects $pin] -location [list $x $y] \
    -buffer_name capacitance_buffer -net_name capacitance_net
  incr buffered
}
close $report
puts "eco: $buffered drivers over their capacitance limit buffered"

# Mend every pin whose extracted slew is over its limit. A driver over its own limit gets a
# buf_8 at its pin, which takes over the net's wire; in run F12 an sg13g2_nor2_1 drove 1 mm
# (3.6 ns against 2.5 ns), and buffers at its far load only grew a chain. A load pin over a
# tighter limit than its driver's, such as bank 2's A_DIN[6] (0.6175 against 0.5952 ns in run
# F11), gets a buf_4 beside it.
set report_file $::env(REPORTS_DIR_ABS)/eco_${round}_${mode}_slew.rpt
report_check_types -max_slew -violators -digits 4 > $report_file
set report [open $report_file]
set slew_pins {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
    error "eco: unread line in $report_file: $line"
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  if {$iterm eq "NULL" || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]
      || [[$iterm getNet] getSigType] eq "CLOCK"} continue
  lappend slew_pins $iterm
}
close $report
set slow_drivers {}
foreach iterm $slew_pins {
  if {[$iterm isOutputSignal]} {
    lappend slow_drivers $iterm
  }
}
set slow_nets [lmap iterm $slow_drivers {$iterm getNet}]
set slow_loads {}
foreach iterm $slew_pins {
  if {[$iterm isInputSignal] && [$iterm getNet] ni $slow_nets} {
    lappend slow_loads $iterm
  }
}
foreach iterm $slow_drivers {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $name]] \
    -location [pin_corner $iterm] -buffer_name slew_buffer -net_name slew_net
}
foreach iterm $slow_loads {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [pin_corner $iterm] -buffer_name slew_buffer -net_name slew_net
}
puts "eco: slew over the limit at [llength $slow_drivers] drivers and [llength $slow_loads] load pins, each buffered"

if {!$closing} {
# Slew, capacitance and fanout first: the nets led round the SRAM block broke them after
# the route (410 slew and 135 capacitance misses at the slow corner in run S2)
repair_design

# Repair hold at the corners loaded, then setup at the slow corner without breaking hold
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
# Setup is repaired to 0.3 ns in the round's own view: the nets that it changes are timed on
# placement estimates, which read the limit loop 0.31 ns better than sign-off did after
# their route (run F8: +0.03 against -0.28 ns).
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 5
}
puts "eco: round $round in $mode after the repairs (new nets on placement estimates)"
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize only the new and resized cells: the others are locked around the placement
proc legalize_around {locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# A resized cell that the tree stage made FIRM, such as the SCK multiplexer, is freed first:
# in run F12 the wider mux2_2 kept its place and overlapped a diode (sign-off's placement check).
set unchanged {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set resized [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]}]
  if {$resized && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  } elseif {[dict exists $before $name] && !$resized && [$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
legalize_around $unchanged

# Take the wires off every net whose pins changed or moved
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Route the changed nets
detailed_route -droute_end_iter 20 -output_drc $::env(REPORTS_DIR_ABS)/eco_${round}_${mode}_drc.rpt -verbose 1

# Diodes where the new routes put a gate pin over the antenna ratio, then route their nets
# again. In run F11 the last round's diode went in on net21410 and its route put net21413
# over the ratio (497.77 against 200), which no round saw.
for {set repeat 1} {$repeat <= 2} {incr repeat} {
  set antenna_report $::env(REPORTS_DIR_ABS)/eco_${round}_${mode}_antenna_after$repeat.rpt
  check_antennas -verbose -report_file $antenna_report
  set over [antenna_pins $antenna_report 1.0]
  puts "eco: [dict size $over] gate pins over the antenna ratio after the route ($repeat)"
  if {[dict size $over] == 0} break
  global_route -start_incremental -allow_congestion
  set diodes {}
  dict for {name ratio} $over {
    set iterm [antenna_iterm $name]
    lappend diodes [add_diode [$iterm getNet] [pin_corner $iterm] antenna_diode]
  }
  global_connect
  legalize_around [lmap inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $diodes} continue
    set inst
  }]
  foreach diode $diodes {
    set wire [[[$diode findITerm A] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 20 -output_drc $::env(REPORTS_DIR_ABS)/eco_${round}_${mode}_drc_antenna$repeat.rpt -verbose 1
}

# Fill and reconnect the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
# Report the nets over the antenna ratio. Two repairs were tried on this die and dropped.
# Repair after the detailed route (repair_antennas, 634 diodes, 49 cells moved) left the router
# with 1887 markers after 6 passes of 6 to 9 minutes (run F1). A diode beside each of the 366
# gates over the ratio, put in with the timing changes, took 611 nets through the incremental
# route, which left 325 markers, 298 of them shorts on Metal4 and Metal5 (run F3).
check_antennas -report_file $::env(REPORTS_DIR_ABS)/eco_${round}_${mode}_antenna.rpt

save_stage $::env(OUTPUT_STAGE)
write_def $::env(FLOW_DIR_ABS)/$::env(OUTPUT_STAGE).def
