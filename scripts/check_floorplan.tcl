# Botley floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/check_common.tcl
source $root/scripts/pad_ring.tcl

set database $::env(DATABASE)
set scan_database [expr {[info exists ::env(SCAN_DATABASE)] ? $::env(SCAN_DATABASE) : "$::env(FLOW_DIR_ABS)/scan.odb"}]
foreach file [list $database $scan_database] {
  if {![file exists $file]} {
    puts "FAIL input: $file does not exist"
    exit 1
  }
}
read_db $database
set pin_list $root/doc/pins.rst

apply_case

set core [[block] getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die [[block] getDieArea]

run_check utilization {
  set scan [odb::dbDatabase_create]
  odb::read_db $scan $scan_database
  set area 0.0
  foreach inst [[[$scan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  lassign $core_box x0 y0 x1 y1
  set value [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
  report utilization [expr {abs($value - $utilization) <= $utilization_tolerance}] \
    [format "%.2f%% on the scan netlist that placement starts from, planned %.0f%% +- %.0f" [expr {100 * $value}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
  set square [expr {[$die dx] == [$die dy] && abs(($x1 - $x0) - ($y1 - $y0)) < 0.01}]
  report square $square [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

run_check macros {
  set banks [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      dict set banks $bank $inst
    }
  }
  report macro_count [expr {[dict size $banks] == 8}] "[dict size $banks] SRAMs found by master"
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set row_bottoms {}
  set row 0
  foreach plan $sram_rows {
    lassign $plan low high orient
    set low_inst [dict get $banks $low]
    set high_inst [dict get $banks $high]
    foreach bank [list $low $high] inst [list $low_inst $high_inst] {
      set box [$inst getBBox]
      set ok [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
      set ok [expr {$ok && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
      set ok [expr {$ok && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
      report macro_bank$bank $ok [format "row %d %s %s at (%.2f, %.2f)" [expr {$row + 1}] [$inst getOrient] [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]]]
    }
    set low_box [$low_inst getBBox]
    set high_box [$high_inst getBBox]
    report macro_row[expr {$row + 1}]_columns [expr {[$low_box yMin] == [$high_box yMin] && [$low_box xMax] <= [$high_box xMin]}] \
      "bank $low west of bank $high on one row"
    lappend row_bottoms [um [$low_box yMin]]
    incr row
  }
  set height [um [[[ord::get_db] findMaster $sram_master] getHeight]]
  set channel_a [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0] - $height}]
  set back [expr {[lindex $row_bottoms 2] - [lindex $row_bottoms 1] - $height}]
  set channel_b [expr {[lindex $row_bottoms 3] - [lindex $row_bottoms 2] - $height}]
  set strip [expr {[lindex $core_box 3] - [lindex $row_bottoms 3] - $height}]
  report channel_a [expr {$channel_a >= $sram_channel && $channel_a < $sram_channel + 10}] [format "%.2f um between rows 1 and 2" $channel_a]
  report back_to_back [expr {$back >= 0 && $back < 2 * $sram_back_gap + 4}] [format "%.2f um between rows 2 and 3" $back]
  report channel_b [expr {$channel_b >= $sram_channel && $channel_b < $sram_channel + 10}] [format "%.2f um between rows 3 and 4" $channel_b]
  report north_strip [expr {$strip >= $sram_north_strip && $strip < $sram_north_strip + 10}] [format "%.2f um of rows above the block" $strip]
  set overlaps 0
  set macros [dict values $banks]
  foreach a $macros {
    foreach b $macros {
      if {$a eq $b} continue
      set u [$a getBBox]
      set v [$b getBBox]
      if {[$u xMin] < [$v xMax] && [$v xMin] < [$u xMax] && [$u yMin] < [$v yMax] && [$v yMin] < [$u yMax]} { incr overlaps }
    }
  }
  report macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"
}

run_check keepouts {
  set halo [dbu $sram_halo]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set covered 0
    foreach blockage [[block] getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= max($x0, [$core xMin]) && [$area yMin] <= max($y0, [$core yMin]) && [$area xMax] >= min($x1, [$core xMax]) && [$area yMax] >= min($y1, [$core yMax])} {
        set covered 1
      }
    }
    set rows 0
    foreach row [[block] getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
        incr rows
      }
    }
    report keepout [expr {$covered && $rows == 0}] "[$inst getName]: blockage [expr {$covered ? "present" : "missing"}], $rows rows inside the halo"
  }
}

run_check pads {
  foreach edge $pad_order {
    set positions {}
    set names {}
    set wrong {}
    foreach entry $pad_plan($edge) {
      set name [lindex $entry 1]
      if {$name in {vdd vss iovdd iovss}} continue
      set inst [port_pad $name]
      set box [$inst getBBox]
      if {[pad_edge $inst] ne $edge} {
        lappend wrong "$name on [pad_edge $inst]"
      }
      lappend positions [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}]
      lappend names $name
    }
    set ordered [expr {$positions eq [lsort -integer -increasing $positions]}]
    report pads_$edge [expr {$ordered && ![llength $wrong]}] \
      "[llength $names] signal pads [expr {$ordered ? "in planned order" : "out of order"}][expr {[llength $wrong] ? ", wrong edge: [join $wrong {, }]" : ""}]"
    set kinds {}
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind] && [pad_edge $inst] eq $edge} {
        dict incr kinds $kind
      }
    }
    set supplied [expr {[dict exists $kinds Vdd] && [dict exists $kinds Vss] && [dict exists $kinds IOVdd] && [dict exists $kinds IOVss]}]
    report supplies_$edge $supplied "supply pads: $kinds"
  }
}

# The pin list is written from the final database, and every field in it is fixed at the
# floorplan, so it must match the placed databases as well.
run_check pin_list {
  if {![file exists $pin_list]} {
    error "$pin_list does not exist"
  }
  set listed [read_pin_list $pin_list]
  set ring [pad_ring]
  set numbers {}
  foreach row $listed {
    lappend numbers [lindex $row 0]
  }
  set expected {}
  for {set index 1} {$index <= [llength $ring]} {incr index} {
    lappend expected $index
  }
  report pin_list_pads [expr {$numbers eq $expected}] \
    "[llength $listed] pads listed, [llength $ring] in the database[expr {$numbers eq $expected ? "" : ", pads not numbered 1 to [llength $ring] in turn"}]"

  # compare pad by pad
  set wrong [dict create order {} cells {} positions {} ports {}]
  foreach row $listed pad $ring {
    if {$row eq "" || $pad eq ""} continue
    lassign $row number edge net cell direction x y use
    lassign $pad found_edge found_net found_cell found_direction found_x found_y found_use
    if {$edge ne $found_edge || $net ne $found_net} {
      dict lappend wrong order "pad $number $net on the $edge edge, $found_net on the $found_edge edge in the database"
    }
    if {$cell ne $found_cell} {
      dict lappend wrong cells "pad $number $cell, $found_cell in the database"
    }
    if {abs($x - $found_x) > 0.005 || abs($y - $found_y) > 0.005} {
      dict lappend wrong positions [format "pad %d at (%s, %s), (%.2f, %.2f) in the database" $number $x $y $found_x $found_y]
    }
    if {$direction ne $found_direction || $use ne $found_use} {
      dict lappend wrong ports "pad $number $direction '$use', $found_direction '$found_use' in the database"
    }
  }
  foreach {name label} {order "net and edge" cells cell positions "bond pad position" ports "direction and test use"} {
    set differing [dict get $wrong $name]
    report pin_list_$name [expr {![llength $differing]}] \
      [expr {[llength $differing] ? "[llength $differing] [expr {[llength $differing] == 1 ? "pad differs" : "pads differ"}] in $label: [join [lrange $differing 0 4] {; }]" : "every pad agrees in $label"}]
  }

  # The text must be what the generator writes now, so that the counts and notes are current.
  set channel [open $pin_list]
  set text [read $channel]
  close $channel
  set current [expr {$text eq [pin_list_text $ring]}]
  report pin_list_text $current "[file tail $pin_list] [expr {$current ? "is" : "is not"}] as scripts/pin_list.tcl writes it from this database"
}

run_check port_registers {
  set far {}
  set worst 0.0
  set count 0
  foreach entry [port_registers] {
    lassign $entry port pad inst
    set box [$pad getBBox]
    lassign [inst_center $inst] x y
    set px [um [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]]
    set py [um [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $port_register_distance} {
      lappend far [format "%s %.0f um" $port $distance]
    }
    incr count
  }
  report port_registers [expr {$count > 0 && ![llength $far]}] \
    [format "%d registers, farthest %.0f um from its pad (limit %.0f)%s" $count $worst $port_register_distance \
      [expr {[llength $far] ? ": [join [lrange $far 0 9] {, }]" : ""}]]
}

run_check scan_chains {
  # next scan element on a net, through buffers
  proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[is_buffer [$inst getMaster]] && ![string match sg13g2_inv* $master]} {
        set out [$inst findITerm X]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      } elseif {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup* [$inst getName]]) || ($pin eq "A1" && $inst in $::scan_muxes)} {
        lappend found $iterm
      }
    }
    return $found
  }
  set scan_enable [scan_enable_net]
  set scan_muxes {}
  for {set group 0} {$group < 4} {incr group} {
    lappend scan_muxes [scan_output_mux $group]
  }
  set total 0
  foreach inst [[block] getInsts] {
    set sce [$inst findITerm SCE]
    if {[is_flop $inst] && $sce ne "NULL" && [$sce getNet] ne "NULL"} { incr total }
  }
  set counts {}
  for {set group 0} {$group < 4} {incr group} {
    set end [scan_output_mux $group]
    set net [scan_in_net $group]
    set flops 0
    set foreign 0
    set problem ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set problem "[llength $loads] scan loads after $flops flip-flops"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {$inst eq $end} break
      if {[is_flop $inst]} {
        incr flops
        set source [clock_source [$inst findITerm CLK]]
        if {[lindex $source 0] ne "group" || [lindex $source 1] != $group} {
          incr foreign
        }
      }
      set q [$inst findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        set problem "[$inst getName] has no Q net"
        break
      }
      set net [$q getNet]
      if {$flops > $total} {
        set problem "chain loops"
        break
      }
    }
    report chain$group [expr {$problem eq "" && $foreign == 0 && $flops > 0}] \
      "[lindex $scan_ports $group] to [lindex $scan_outputs $group]: $flops flip-flops, $foreign outside group $group[expr {$problem ne "" ? ", $problem" : ""}]"
    lappend counts $flops
  }
  set stitched [tcl::mathop::+ {*}$counts]
  report chains_cover [expr {$stitched == $total}] "$stitched of $total scan flip-flops on the chains"
  set smallest [tcl::mathfunc::min {*}$counts]
  set largest [tcl::mathfunc::max {*}$counts]
  set spread [expr {$smallest > 0 ? double($largest - $smallest) / $smallest : 1.0}]
  report group_balance [expr {$spread <= $group_tolerance}] \
    [format "group flop counts %s, spread %.1f%% (limit %.0f%%)" $counts [expr {100 * $spread}] [expr {100 * $group_tolerance}]]
}

run_check routing_layers {
  report signal_layers [expr {$signal_layers eq {Metal2 Metal5}}] "signal routing on [join $signal_layers -]"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
