# Botley clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

read_db $::env(FLOW_DIR_ABS)/place.odb
read_corner_liberty
read_sdc $flow_root/constraints/botley_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# The SRAM block splits the core into bands that no wire crosses: the SRAMs' obstructions
# cover Metal1 to Metal3 and their supply pins fill Metal4. A tree built over the whole core
# (run C1) had its root inside the block and branches that global routing took round the
# block's west end, 2 ns later than the tree builder had assumed. Here every group clock
# instead runs on buffered trunks along the paths that routing can take: from the stagger
# gates west of the block, north beside it and then east along a pin channel or the north
# strip. Each trunk ends in a region buffer, and the tree builder builds only the local tree
# below each region buffer.
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set block_x0 1e9
set block_x1 -1e9
set rows {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set block_x0 [expr {min($block_x0, [um [$box xMin]] - $sram_halo)}]
  set block_x1 [expr {max($block_x1, [um [$box xMax]] + $sram_halo)}]
  lappend rows [list [um [$box yMin]] [um [$box yMax]]]
}
set rows [lsort -unique -real -index 0 $rows]
if {[llength $rows] != 4} {
  fail "expected four SRAM rows, found [llength $rows]"
}
lassign [lindex $rows 0] row0_y0 row0_y1
lassign [lindex $rows 1] row1_y0 row1_y1
lassign [lindex $rows 2] row2_y0 row2_y1
lassign [lindex $rows 3] row3_y0 row3_y1

# region of a point: W west of the block, S south of it, E the strip east of it, A and B
# the pin channels, N the north strip
proc region_of {x y} {
  if {$y < $::row0_y0} { return S }
  if {$x < $::block_x0} { return W }
  if {$x > $::block_x1} { return E }
  if {$y <= $::row1_y0 + 1.0 && $y >= $::row0_y1 - 1.0} { return A }
  if {$y <= $::row3_y0 + 1.0 && $y >= $::row2_y1 - 1.0} { return B }
  if {$y >= $::row3_y1 - 1.0} { return N }
  return X
}

# location of a clock load: the pin for an SRAM, whose clock pin lies on its channel edge
proc load_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::sram_master} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [inst_center $inst]
}

# The stagger gates and the registers of the FCLK root sit in the corner of the logic's L,
# on every monotone path from the southwest FCLK pad to the far sinks: the north strip's
# port registers, the east-edge output registers and the SRAM clock pins. The gates' enable
# logic, synthesized cells named _N_, goes with them: left where global placement put it,
# in pin channel A, its nets were led round the SRAM block twice, and the enable path from
# phase[0] to gate 1 missed setup by 2.06 ns in the test modes (run S2).
set centre_x [expr {round(($core_x0 + $block_x0) / 2.0)}]
set centre_y [expr {round(($core_y0 + $row0_y0) / 2.0)}]
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match u_core/u_clock/* $name] && ![is_sync_flop $inst]
      && ([is_flop $inst] || [[$inst getMaster] getName] eq "sg13g2_lgcp_1"
          || [regexp {^u_core/u_clock/_[0-9]+_$} $name])} {
    $inst setLocation [dbu $centre_x] [dbu $centre_y]
    incr moved
  }
}
puts "cts: $moved root cells moved to ($centre_x, $centre_y); block west edge $block_x0, rows $rows"
detailed_placement

# Take the SCK multiplexer's test input off group 3 while the tree is built. It is joined
# again to a trunk of its own from group 3's gate below, so that the SCK flip-flops, behind
# the multiplexer and a tree of their own, arrive with the rest of group 3 in the test modes.
set sck_mux [[block] findInst u_core/u_spi/u_sck_mux/u_cell]
set test_clock_pin [$sck_mux findITerm A1]
$test_clock_pin disconnect

# Put the SCK multiplexer at the middle of the SPI target's flip-flops and fix it there.
# Global placement left it by the SCK pad, 1 mm east of the target's middle, and the
# tree builder then moved it after its test trunk had been laid to the pad.
set xs {}
set ys {}
foreach inst [[block] getInsts] {
  if {[string match u_core/u_spi/* [$inst getName]] && [is_flop $inst]} {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
$sck_mux setLocation [dbu [lindex $xs [expr {[llength $xs] / 2}]]] [dbu [lindex $ys [expr {[llength $ys] / 2}]]]
detailed_placement
$sck_mux setPlacementStatus FIRM
puts "cts: SCK multiplexer at ([join [inst_center $sck_mux] {, }])"

# Give each register on an inverted clock its own inverter, so that the tree is built to
# the inverters' inputs. One inv_1 took 0.6 ns into the SPI target's falling-edge tree.
repair_clock_inverters

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
# Trunk buffers 700 um apart: at 800 um legalization stretched some segments past the
# 800 um that repair_clock_nets allows, and it added a buffer to each of those.
set trunk_step 700.0
set trunk_count 0

proc new_clock_buffer {name x y} {
  set inst [odb::dbInst_create [block] $::buffer_master $name]
  $inst setLocation [dbu [expr {$x - 3.0}]] [dbu [expr {$y - 1.9}]]
  $inst setPlacementStatus PLACED
  return $inst
}

# A trunk from a driver net to a point: buf_16 cells every trunk_step along the path, first
# north (or south) at the start's x and then east (or west), or the other way round when
# the path starts eastwards. Returns the net that reaches the point.
proc build_trunk {name net x0 y0 x1 y1 order} {
  if {$order eq "north"} {
    set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  } else {
    set corners [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  set points {}
  set travelled 0.0
  set next 0.0
  for {set i 0} {$i < 2} {incr i} {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr {$i + 1}]] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    while {$next <= $travelled + $length - 1e-6} {
      set f [expr {$length > 0 ? ($next - $travelled) / $length : 0.0}]
      lappend points [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
      set next [expr {$next + $::trunk_step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  set k 0
  foreach point $points {
    lassign $point x y
    set buffer [new_clock_buffer ${name}_trunk$k $x $y]
    set out [odb::dbNet_create [block] ${name}_trunk${k}_clk]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set net $out
    incr k
    incr ::trunk_count
  }
  return $net
}

# Split each group's loads by region and give every region a trunk and a region buffer at
# the middle of its loads.
set tree_nets {}
for {set group 0} {$group < 4} {incr group} {
  set gate [[block] findInst "u_core/u_clock/gen_stagger\\\[$group\\\].u_gate/gen_plain.u_cell"]
  # A buf_16 beside the gate drives the trunks: the gate cell alone took 0.45 ns into the
  # trunks' first buffers.
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_pins [$gate getName]/GCLK]] \
    -location [inst_center $gate] -buffer_name group_root$group -net_name group_root${group}_net
  set group_buffer [[lindex [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]] 0] getInst]
  set group_buffers($group) $group_buffer
  set gate_net [[$group_buffer findITerm X] getNet]
  set loads [dict create]
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [load_point $iterm] x y
    set region [region_of $x $y]
    if {$region eq "X"} {
      fail "clock load [[$iterm getInst] getName] at ($x, $y) lies inside the SRAM block"
    }
    dict lappend loads $region [list $iterm $x $y]
  }
  lassign [inst_center $gate] gate_x gate_y
  dict for {region entries} $loads {
    set xs [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set ys [lsort -real [lmap entry $entries {lindex $entry 2}]]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    set name clock_g${group}_$region
    set order [expr {$region in {S E} ? "east" : "north"}]
    set trunk_net [build_trunk $name $gate_net $gate_x $gate_y $x $y $order]
    set root [new_clock_buffer ${name}_root $x $y]
    set root_net [odb::dbNet_create [block] ${name}_clk]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $trunk_net
    [$root findITerm X] connect $root_net
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $root_net
    }
    lappend tree_nets ${name}_clk
    puts [format "cts: group %d region %s, %d loads, region buffer at (%.0f, %.0f)" $group $region \
      [llength $entries] $x $y]
  }
}

# SCK test trunk: from group 3's gate to the multiplexer's test input
set gate [[block] findInst "u_core/u_clock/gen_stagger\\\[3\\\].u_gate/gen_plain.u_cell"]
lassign [inst_center $gate] gate_x gate_y
lassign [inst_center $sck_mux] mux_x mux_y
set tap_net [build_trunk sck_test [[$group_buffers(3) findITerm X] getNet] $gate_x $gate_y $mux_x $mux_y east]
$test_clock_pin connect $tap_net

# Trees below the region buffers, the functional clock gates and the SCK multiplexer.
# Leaves take 8 sinks at most, the Liberty fanout limit.
# The tree builder finds -clk_nets by name and misses names with escaped brackets, so those
# nets are renamed first.
set gated 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net rename clock_gated$gated
      lappend tree_nets clock_gated$gated
      incr gated
    }
  }
}
[[$sck_mux findITerm X] getNet] rename sck_tree_clk
lappend tree_nets sck_tree_clk
puts "cts: $trunk_count trunk buffers; trees on [llength $tree_nets] nets"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 800 -balance_levels -dont_use_dummy_load -apply_ndr none

# Buffer every clock wire over 800 um that the trees left: shorter segments (400 um) added
# 0.5 ns in run C1.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 800

# Split every clock net over the fanout limit of 8 (flow/clock_balance.tcl). Short branches
# of the H-tree get no buffer of their own.
set split 0
while {1} {
  set before $split
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr split [split_clock_net $net clock_split]
    }
  }
  if {$split == $before} break
}
puts "cts: $split buffers split the clock nets over 8 loads"

# Legalize the tree before it is balanced: buffers that the tree builder and the split put
# on top of other cells moved up to 0.3 ns of clock arrival when they were legalized after
# the balancing (first trial of the trunks).
detailed_placement
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_func.sdc
estimate_parasitics -placement

# Balance the FCLK sinks at the slow corner (flow/clock_balance.tcl)

# A spread of 0.4 ns here left 0.57 ns at the check after repair, against the limit of
# 0.6 ns, so the target is 0.3 ns.
balance_tree FCLK [pad_core_net [port_pad FCLK]] 0.30

# The SCK tree in func, from the multiplexer's output: the falling-edge registers' own
# inverters and the target's spread over 1.5 mm left its sinks 1.06 ns apart.
balance_tree SCK [[[[block] findInst u_core/u_spi/u_sck_mux/u_cell] findITerm X] getNet] 0.40

# Align the SCK flip-flops with group 3 in the test modes: delay cells go in front of the
# multiplexer's test input until the median SCK flip-flop is within 0.15 ns of group 3's
# median. The func SDC disables that input, so the shift SDC is read for the measurement.
proc median_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
unset_disable_timing -from A1 -to X [get_cells u_core/u_spi/u_sck_mux/u_cell]
read_sdc $flow_root/constraints/botley_shift.sdc
estimate_parasitics -placement
set group3_pins {}
set sck_pins {}
foreach entry [dict get [group_flops] 3] {
  lassign $entry inst inverted
  if {$inverted} continue
  if {[string match u_core/u_spi/* [$inst getName]]} {
    lappend sck_pins [$inst getName]/CLK
  } else {
    lappend group3_pins [$inst getName]/CLK
  }
}
set target [median_arrival $group3_pins]
set sck_delay 0
while {[median_arrival $sck_pins] < $target - 0.15 && $sck_delay < 30} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins u_core/u_spi/u_sck_mux/u_cell/A1] \
    -buffer_name sck_test_delay -net_name sck_test_delay_net
  estimate_parasitics -placement
  incr sck_delay
}
puts [format "cts: shift mode, group 3 median %.3f ns, SCK flip-flops median %.3f ns after %d delay cells" \
  $target [median_arrival $sck_pins] $sck_delay]
read_sdc $flow_root/constraints/botley_func.sdc

detailed_placement
estimate_parasitics -placement

puts "cts: SCK multiplexer left at ([join [inst_center $sck_mux] {, }])"
report_clock_latency
report_check_types -max_fanout -violators
save_stage cts_tree
