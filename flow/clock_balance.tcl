# Botley clock balancing

# Split a clock net's loads among buf_16 cells of up to 8 loads each, the Liberty fanout
# limit, taken in order along the net's longer side. Returns the number of buffers.
proc split_clock_net {net prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= 8} {
    return 0
  }
  set xs [lsort -real [lmap entry $loads {lindex $entry 1}]]
  set ys [lsort -real [lmap entry $loads {lindex $entry 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    clock_branch $net $prefix $group $x $y
    incr count
  }
  return $count
}

# Put a buf_16 at x y in um on a clock net and move a group of its loads, each an entry
# that begins with the load pin, to the buffer's output
proc clock_branch {net prefix group x y} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  while {[[block] findInst $prefix$::split_index] ne "NULL"} {
    incr ::split_index
  }
  set buffer [odb::dbInst_create [block] $master $prefix$::split_index]
  set branch [odb::dbNet_create [block] ${prefix}${::split_index}_net]
  $branch setSigType CLOCK
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach entry $group {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $branch
  }
  return $buffer
}
set split_index 0

# Balance the sinks of a clock tree. Delay cells go in at the highest point where a
# whole subtree is early, before the driver of its net, and never push a sink past the
# latest one. The registers of the FCLK root (phase counter, scan-enable register, reset
# synchronizer), which sit before the stagger gates, are sinks like the others and get delay
# cells of their own. Two passes of dlygate4sd1_1 (0.3 ns) and two of buf_2 (0.1 ns).
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_sink_iterm {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([is_flop $inst] && $pin eq "CLK") || ($master eq $::sram_master && $pin eq "A_CLK")}]
}

# clock tree below a net: {sinks {pin arrival ...} children {{input_pin net} ...}}
proc tree_node {net} {
  set sinks {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_sink_iterm $iterm]} {
      # a falling-edge SCK register sees its rising clock half an SCK period late
      set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      if {$arrival > 20.0} {
        set arrival [expr {$arrival - 40.0}]
      }
      lappend sinks [list [pin_name $iterm] $arrival]
    } elseif {[regexp {^sg13g2_(buf|dlygate|s?lgcp|inv)} $master]} {
      set out [expr {[string match *gcp* $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
      set child [[$inst findITerm $out] getNet]
      if {$child ne "NULL"} {
        lappend children [list [pin_name $iterm] $child]
      }
    }
  }
  return [list $sinks $children]
}

# earliest and latest sink arrival below a net
proc span {net} {
  if {[info exists ::spans($net)]} {
    return $::spans($net)
  }
  lassign [tree_node $net] sinks children
  set low 1e9
  set high -1e9
  foreach sink $sinks {
    set low [expr {min($low, [lindex $sink 1])}]
    set high [expr {max($high, [lindex $sink 1])}]
  }
  foreach child $children {
    lassign [span [lindex $child 1]] child_low child_high
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
  }
  set ::spans($net) [list $low $high]
  return $::spans($net)
}

# Insert at the highest point where a whole subtree is early: before the driver of a child
# net, or before a sink pin that shares its net with other loads.
proc balance {net added} {
  lassign [tree_node $net] sinks children
  foreach sink $sinks {
    lassign $sink pin arrival
    set count [cells_for [expr {$arrival + $added}] [expr {$arrival + $added}]]
    if {$count} {
      insert_delay $pin $count
    }
  }
  foreach child $children {
    lassign $child input child_net
    lassign [span $child_net] low high
    # nothing goes in ahead of the whole tree: the pad's net has the FCLK root buffer alone
    set count 0
    if {$net ne $::root} {
      set count [cells_for [expr {$low + $added}] [expr {$high + $added}]]
    }
    if {$count} {
      insert_delay $input $count
    }
    balance $child_net [expr {$added + $count * $::step}]
  }
}

proc cells_for {low high} {
  set need [expr {$::floor - $::margin - $low}]
  set room [expr {$::latest - $high - 0.5 * $::step}]
  set delay [expr {min($need, $room)}]
  if {$delay < 0.5 * $::step} {
    return 0
  }
  if {$::rounding eq "floor"} {
    return [expr {int(floor($delay / $::step))}]
  }
  return [expr {int(round($delay / $::step))}]
}

proc insert_delay {pin count} {
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::step_cell -load_pins [get_pins $pin] -buffer_name clock_delay -net_name clock_delay_net
  }
  incr ::delay_cells $count
}

# Delay cells vary with their load, and a chain of them, inserted at one point, is spread
# by legalization: a first trial that legalized only before its last pass found the root
# registers' chains of 13 cells 0.5 ns slower than estimated. Each pass is therefore
# legalized and measured again, the first ones stop short of the floor, and counts are
# rounded down.
# On a routed database the caller legalizes once, with the other cells locked, so the
# passes there leave the new cells where they were inserted.
proc balance_tree {name root_net spread {legalize 1}} {
  set ::root $root_net
  array unset ::spans
  lassign [span $root_net] earliest latest
  set ::floor [expr {$latest - $spread}]
  set ::rounding floor
  set ::delay_cells 0
  puts [format "balance: %s sinks from %.3f to %.3f ns before balancing" $name $earliest $latest]
  foreach {pass step_cell step margin} {1 sg13g2_dlygate4sd1_1 0.305 0.5 2 sg13g2_dlygate4sd1_1 0.305 0.2
                                        3 sg13g2_buf_2 0.1 0.0 4 sg13g2_buf_2 0.1 0.0} {
    set ::step_cell $step_cell
    set ::step $step
    set ::margin $margin
    array unset ::spans
    lassign [span $root_net] earliest ::latest
    balance $root_net 0.0
    if {$legalize} {
      detailed_placement
      estimate_parasitics -placement
    }
    array unset ::spans
    lassign [span $root_net] earliest highest
    puts [format "balance: %s pass %d, %d cells, sinks from %.3f to %.3f ns" $name $pass $::delay_cells $earliest $highest]
  }
}
