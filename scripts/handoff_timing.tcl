# Botley port timing for the hand-off check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach variable {DATABASE CORNER SPEF PORTS LOAD OUT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(DATABASE) $::env(SPEF)] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
set corner $::env(CORNER)
if {![info exists ::corner_liberty($corner)]} {
  fail "no corner $corner"
}

# one corner in the session
read_db $::env(DATABASE)
foreach file $::corner_liberty($corner) {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_func.sdc
read_spef $::env(SPEF)

# The Liberty model is written without the constraints' derate and without clock
# uncertainty, so the database is timed the same way here.
unset_timing_derate

set clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} continue
  lassign [$clock waveform] rise fall
  lappend clocks [list $clock [get_full_name $sources] [expr {$rise * 1e9}] [expr {$fall * 1e9}]]
}
puts "timing: corner $corner, clocks on ports: [join [lmap entry $clocks {lindex $entry 1}] {, }]"

set out [open $::env(OUT) w]
puts $out "# port kind clock_pin timing_type transition value_ns endpoints"
proc emit {port kind clock_pin type transition value endpoints} {
  puts $::out [format "%s %s %s %s %s %.5f %d" $port $kind $clock_pin $type $transition $value $endpoints]
  puts [format "timing: %-12s %-6s %-4s %-13s %-4s %8.4f ns over %d endpoints" $port $kind $clock_pin $type \
    $transition $value $endpoints]
}

foreach port $::env(PORTS) {
  set pin [get_ports -quiet $port]
  if {$pin eq ""} {
    fail "port $port not found"
  }
  set found 0

  # Launch the input at time 0 from each port clock in turn. The model launches it unclocked,
  # so only checks on the launching clock are kept here, where no FCLK and SCK crossing
  # exception applies, and each capturing clock gets its own turn.
  if {[get_property $pin direction] eq "input"} {
    foreach entry $clocks {
      lassign $entry clock clock_pin
      set_input_delay 0.0 -clock $clock $pin
      foreach transition {rise fall} {
        set worst [dict create]
        set count [dict create]
        set ends [find_timing_paths -${transition}_from $pin -path_delay min_max -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          if {![$end is_check] || [$end target_clk] ne $clock} continue
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          if {[$end min_max] eq "max"} {
            set role setup
            set value [expr {($arrival - $latency + $margin) * 1e9}]
          } else {
            set role hold
            set value [expr {($latency - $arrival + $margin) * 1e9}]
          }
          set type ${role}_[expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          dict incr count $type
          if {![dict exists $worst $type] || $value > [dict get $worst $type]} {
            dict set worst $type $value
          }
        }
        dict for {type value} $worst {
          emit $port input $clock_pin $type $transition $value [dict get $count $type]
          incr found
        }
      }
    }
  } else {

    # outputs at the stated board load, from each edge of each port clock
    set_load $::env(LOAD) $pin
    foreach entry $clocks {
      lassign $entry clock clock_pin rise_time fall_time
      foreach edge {rise fall} type {rising_edge falling_edge} edge_time [list $rise_time $fall_time] {
        foreach transition {rise fall} {
          set latest ""
          set ends [find_timing_paths -${edge}_from $clock -${transition}_to $pin -path_delay max -group_path_count 1000]
          foreach end $ends {
            if {![$end is_output_delay]} continue
            set value [expr {[$end data_arrival_time] * 1e9 - $edge_time}]
            if {$latest eq "" || $value > $latest} {
              set latest $value
            }
          }
          if {$latest ne ""} {
            emit $port output $clock_pin $type $transition $latest 1
            incr found
          }
        }
      }
    }
  }
  if {$found == 0} {
    fail "no timed path at port $port"
  }
}
close $out
puts "timing: done"
