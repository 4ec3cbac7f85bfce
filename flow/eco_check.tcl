# Botley timing of the final database in one mode and corner

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $::env(FLOW_DIR_ABS)/$stage.odb

# The ECO's own view, for the correlation record: func at the slow and fast corners in one
# session, a test mode at the slow corner, and the FCLK sinks' span as the balancer sees it
if {[info exists ::env(VIEW)] && $::env(VIEW) eq "eco"} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  set corners [expr {$mode eq "func" ? {slow fast} : {slow}}]
  if {$mode eq "func"} {
    read_corner_liberty
  } else {
    read_slow_liberty
  }
  set ::clock_tree_built 1
  read_sdc $flow_root/constraints/botley_$mode.sdc
  foreach view_corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $view_corner $::env(FLOW_DIR_ABS)/${stage}_$view_corner.spef
    } else {
      read_spef $::env(FLOW_DIR_ABS)/${stage}_$view_corner.spef
    }
  }
  foreach view_corner $corners {
    foreach side {max min} {
      set scenes [expr {[llength $corners] > 1 ? [list -scenes $view_corner] : {}}]
      set worst 1e9
      foreach end [find_timing_paths -path_delay $side {*}$scenes -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
      }
      puts [format "eco view: %s %s worst %s slack %.3f" $mode $view_corner $side $worst]
    }
  }
  if {$mode eq "func"} {
    lassign [span [pad_core_net [port_pad FCLK]]] earliest latest
    puts [format "eco view: %s balancer span of the FCLK sinks %.3f to %.3f ns" $mode $earliest $latest]
  }
  exit 0
}

foreach file $corner_liberty($corner) {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_$mode.sdc
read_spef $::env(FLOW_DIR_ABS)/${stage}_$corner.spef

# worst slack in ns of the paths from some pins to others, or "none"
proc worst_between {from to side} {
  set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

# Slack summary, the limit loop and the SRAM inputs' slew margin
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set limit_flags {}
set loop_ends {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match *limit_flag* $name] && [is_flop $inst]} {
    lappend limit_flags [get_pins $name/Q]
    lappend loop_ends [get_pins $name/D]
  } elseif {[string match *u_entry_gate* $name] && [$inst findITerm GATE] ne "NULL"} {
    lappend loop_ends [get_pins $name/GATE]
  }
}
set loop [worst_between $limit_flags $loop_ends max]

# the SRAM Liberty's max_transition of each input pin or bus at this corner
set sram_limits [dict create]
set lib [open [lsearch -inline [set corner_liberty($corner)] *$sram_master*]]
set name ""
while {[gets $lib line] >= 0} {
  if {[regexp {^\s*(pin|bus)\s*\(\s*"?([A-Za-z_0-9]+)} $line -> kind group]} {
    set name $group
  } elseif {$name ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
    dict set sram_limits $name $value
  }
}
close $lib

set margins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin_name [[$iterm getMTerm] getName]
    regsub {\[.*} $pin_name {} group
    if {![dict exists $sram_limits $group]} {
      error "eco_check: no max_transition for SRAM pin $pin_name"
    }
    set slew [get_property [get_pins [$inst getName]/$pin_name] slew_max]
    set limit [dict get $sram_limits $group]
    lappend margins [list [expr {$limit - $slew}] [$inst getName]/$pin_name $slew $limit]
  }
}
set margins [lsort -real -index 0 $margins]

# The slowest clock-pin transition among the register and SRAM clock pins, as a figure for
# the run's record; sign-off judges it. The ECO's rounds time the slow and fast corners only,
# and run F13's final database reached sign-off with two clock pins over at the typical corner.
set clock_slew 0.0
set clock_slew_pin none
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_flop $inst]} {
    set pin CLK
  } elseif {$master eq $sram_master} {
    set pin A_CLK
  } else {
    continue
  }
  if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} continue
  set slew [get_property [get_pins [$inst getName]/$pin] slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [$inst getName]/$pin
  }
}

set out [open $::env(REPORTS_DIR_ABS)/eco_check_${mode}_$corner.txt w]
puts $out [format "%-8s %-8s setup %8.3f  tns %8.3f  hold %8.3f  loop %s" $mode $corner $setup $tns $hold $loop]
puts $out [format "  clock pin slew at most %.1f ps at %s" [expr {$clock_slew * 1000.0}] $clock_slew_pin]
foreach entry [lrange $margins 0 9] {
  lassign $entry margin name slew limit
  puts $out [format "  slew margin %7.4f ns at %s (%.4f against %.4f ns)" $margin $name $slew $limit]
}
close $out
puts [exec cat $::env(REPORTS_DIR_ABS)/eco_check_${mode}_$corner.txt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR_ABS)/eco_check_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR_ABS)/eco_check_${mode}_${corner}_hold.rpt
if {$setup < 0 || $hold < 0} {
  puts "eco_check: $mode at $corner misses (setup $setup, hold $hold ns)"
  exit 1
}
